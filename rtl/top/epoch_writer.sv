module epoch_writer (
  input  logic        clk,
  input  logic        rst,

  input  logic        request,
  input  logic [15:0] cause,
  input  logic [31:0] lost_events,
  output logic        done,
  output logic [31:0] epoch,
  output logic [31:0] markers_lost,

  output logic        prod_req,
  output logic [23:0] prod_req_words,
  input  logic        prod_grant,
  input  logic        prod_refuse,
  output logic        prod_valid,
  output logic [31:0] prod_data,
  input  logic        prod_ready,
  output logic        prod_abort
);

  localparam logic [7:0] MARKER = 8'h02;

  logic [31:0] words [4];
  logic [1:0]  index;
  logic        sending;

  assign prod_req_words = 24'd4;
  assign prod_abort     = 1'b0;
  assign prod_data      = words[index];

  always_ff @(posedge clk)
    if (rst) begin
      epoch        <= '0;
      markers_lost <= '0;
      prod_req     <= 1'b0;
      prod_valid   <= 1'b0;
      sending      <= 1'b0;
      index        <= '0;
      done         <= 1'b0;
      for (int i = 0; i < 4; i++)
        words[i] <= '0;
    end else begin
      done <= 1'b0;

      // every request opens an epoch, written or not
      if (request && !prod_req && !sending) begin
        prod_req <= 1'b1;
        words[0] <= {MARKER, 24'd4};
        words[1] <= epoch;
        words[2] <= {cause, 16'h0};
        words[3] <= lost_events;
        epoch    <= epoch + 1'b1;
      end

      if (prod_req && prod_grant) begin
        prod_req   <= 1'b0;
        sending    <= 1'b1;
        prod_valid <= 1'b1;
        index      <= '0;
      end

      if (prod_req && prod_refuse) begin
        prod_req <= 1'b0;
        done     <= 1'b1;
        if (markers_lost != 32'hFFFF_FFFF)
          markers_lost <= markers_lost + 1'b1;
      end

      if (sending && prod_valid && prod_ready) begin
        index <= index + 1'b1;
        if (index == 2'd3) begin
          sending    <= 1'b0;
          prod_valid <= 1'b0;
          done       <= 1'b1;
        end
      end
    end

endmodule
