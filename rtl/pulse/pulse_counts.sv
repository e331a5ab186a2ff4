module pulse_counts #(
  parameter int CHANNELS = 4
) (
  input  logic                            clk,
  input  logic                            rst,
  input  logic [CHANNELS-1:0][3:0]        increments,
  input  logic [$clog2(4 * CHANNELS)-1:0] select,
  output logic [31:0]                     count
);

  localparam int COUNTS = 4 * CHANNELS;
  localparam int INDEX = $clog2(COUNTS);

  // Four saturating counts per channel in distributed RAM with one adder.
  // Every cycle adds the increments that one count has gathered to it, so each
  // count is visited once in COUNTS cycles. No increment comes more often than
  // every second cycle, so at most COUNTS / 2 wait. What a count has gathered
  // is taken into a register one cycle before its visit, which keeps the
  // select of the waiting numbers off the adder. A second copy of the counts
  // serves the reads, and a new selection is answered in the next cycle.
  //
  // A waiting number is kept as a twisted ring, which steps with one LUT per
  // bit, and only the taken one is decoded.
  localparam int RING = (COUNTS / 2 + 2) / 2;

  logic [INDEX-1:0]  which;
  logic [COUNTS-1:0] take;
  logic [31:0]       counts [COUNTS];
  logic [31:0]       copies [COUNTS];
  logic [RING-1:0]   pending [COUNTS];
  logic [COUNTS-1:0] increment_bits;

  // a flat copy, because Icarus Verilog takes no loop variable as the index of a packed row
  assign increment_bits = increments;
  logic [RING-1:0]   ring;
  logic [INDEX:0]    adding;
  logic [31:0]       current;
  logic [32:0]       sum;
  logic [31:0]       written;
  logic              clearing;

  // the ring fills with ones from the bottom, then empties from the bottom
  always_comb begin
    ring = '0;
    for (int i = 0; i < COUNTS; i++)
      ring = ring | (pending[i] & {RING{take[i]}});
  end

  always_ff @(posedge clk)
    if (rst) begin
      adding <= '0;
    end else begin
      adding <= '0;
      for (int v = 1; v < 2 * RING; v++)
        if (ring == (v <= RING ? RING'((1 << v) - 1) : ~RING'((1 << (v - RING)) - 1)))
          adding <= (INDEX + 1)'(v);
    end

  assign current = counts[which];
  assign sum     = {1'b0, current} + 33'(adding);
  assign written = clearing ? '0 : sum[32] ? '1 : sum[31:0];

  // After a reset every count is written with zero once. What a count gathered
  // before that would be lost, but a channel reports no pulse while it settles.
  always_ff @(posedge clk)
    if (rst) begin
      which    <= '0;
      take     <= COUNTS'(2);
      clearing <= 1'b1;
    end else begin
      which <= which + 1'b1;
      take  <= {take[COUNTS-2:0], take[COUNTS-1]};
      if (which == INDEX'(COUNTS - 1))
        clearing <= 1'b0;
    end

  always_ff @(posedge clk) begin
    counts[which] <= written;
    copies[which] <= written;
  end

  always_ff @(posedge clk)
    for (int i = 0; i < COUNTS; i++)
      if (rst || (take[i] && !increment_bits[i]))
        pending[i] <= '0;
      else if (take[i])
        pending[i] <= RING'(1);
      else if (increment_bits[i])
        pending[i] <= {pending[i][RING-2:0], !pending[i][RING-1]};

  // every count reads as zero until it has been written
  always_ff @(posedge clk)
    if (rst || clearing)
      count <= '0;
    else
      count <= copies[select];

endmodule
