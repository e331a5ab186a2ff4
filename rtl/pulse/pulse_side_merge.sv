module pulse_side_merge #(
  parameter bit SIDE = 1'b0
) (
  input  logic            clk,
  input  logic            rst,
  input  logic [7:0]      enable,

  input  logic [7:0]      offer,
  output logic [7:0]      take,
  input  logic [7:0]      word_valid,
  input  logic [7:0][31:0] word,

  input  logic            full,
  output logic            out_valid,
  output logic [31:0]     out_word
);

  // ends of the channel links
  logic [7:0]  offered;
  logic        arrived;
  logic [31:0] arrived_word;
  (* keep *) logic full_seen;

  always_ff @(posedge clk)
    if (rst) begin
      offered   <= '0;
      arrived   <= 1'b0;
      full_seen <= 1'b1;
    end else begin
      offered   <= offer;
      arrived   <= word_valid != '0;
      full_seen <= full;
    end

  // A channel drives its word lines to zero between events, so the words of
  // the side meet in an OR.
  always_ff @(posedge clk) begin
    logic [31:0] merged;
    merged = '0;
    for (int c = 0; c < 8; c++)
      merged = merged | word[c];
    arrived_word <= merged;
  end

  // Round robin from the channel after the last one taken. A take waits for
  // the four words of the event before it, by which time the offers seen
  // here are those of the channels after their take.
  logic [7:0] last;
  logic [7:0] after;
  logic [7:0] upper;
  logic [7:0] next;
  logic [7:0] request;
  logic       busy;
  logic [1:0] count;
  logic [2:0] index;
  logic       kept;

  assign request = offered;
  assign after   = ~((last << 1) - 8'd1);
  assign upper   = request & after;

  always_comb
    if (upper != '0) next = upper & (~upper + 1'b1);
    else             next = request & (~request + 1'b1);

  always_ff @(posedge clk)
    if (rst) begin
      take  <= '0;
      last  <= 8'h80;
      busy  <= 1'b0;
      count <= '0;
      index <= '0;
      kept  <= 1'b0;
    end else begin
      take <= '0;
      if (!busy && !full_seen && next != '0) begin
        take  <= next;
        last  <= next;
        busy  <= 1'b1;
        kept  <= (enable & next) != '0;
        for (int c = 0; c < 8; c++)
          if (next[c])
            index <= 3'(c);
      end
      if (arrived) begin
        count <= count + 1'b1;
        if (count == 2'd3)
          busy <= 1'b0;
      end
    end

`ifndef SYNTHESIS
  // a take that no channel answers would hold the side for good
  int waited;

  always_ff @(posedge clk)
    if (rst || !busy || arrived) begin
      waited <= 0;
    end else begin
      waited <= waited + 1;
      if (waited == 8)
        $error("pulse_side_merge: side %0d took an event and no word arrived", SIDE);
    end
`endif

  // Events of a channel with list mode off are taken and dropped here. The
  // first word gets the record type and the channel number.
  always_ff @(posedge clk)
    if (rst) out_valid <= 1'b0;
    else     out_valid <= arrived && kept;

  always_ff @(posedge clk)
    out_word <= arrived_word | (count == '0 ? {8'h20, SIDE, index, 20'd0} : 32'd0);

endmodule
