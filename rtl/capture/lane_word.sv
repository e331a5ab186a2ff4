module lane_word (
  input  logic       clk,
  input  logic [3:0] nibble,
  input  logic [2:0] slip,
  input  logic [3:0] take,
  output logic [6:0] word
);

  // bit 3 of every nibble is the oldest bit, words are sent msb first

  // slip window
  logic [9:0]  history;
  logic [3:0]  delayed;
  logic [2:0]  slip_setting;

  // The slip comes from the trainer across the side, so it is taken into a
  // register of the lane first and acts one cycle later.
  always_ff @(posedge clk) begin
    slip_setting <= slip;
    history <= {history[5:0], nibble};
    case (slip_setting)
      3'd0:    delayed <= history[3:0];
      3'd1:    delayed <= history[4:1];
      3'd2:    delayed <= history[5:2];
      3'd3:    delayed <= history[6:3];
      3'd4:    delayed <= history[7:4];
      3'd5:    delayed <= history[8:5];
      default: delayed <= history[9:6];
    endcase
  end

  // gearbox, take is one-hot and names the end of the word
  logic [5:0] carry;
  logic [9:0] bits;

  assign bits = {carry, delayed};

  always_ff @(posedge clk) begin
    carry <= bits[5:0];
    unique case (1'b1)
      take[0]: word <= bits[6:0];
      take[1]: word <= bits[7:1];
      take[2]: word <= bits[8:2];
      take[3]: word <= bits[9:3];
      default: ;
    endcase
  end

endmodule
