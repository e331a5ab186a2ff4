module pulse_delay #(
  parameter int WIDTH = 1,
  parameter int DELAY = 2,
  parameter bit CLEAR = 1'b0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [3:0]       slot,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // up to sixteen cycles in distributed RAM, the rest in registers
  localparam int RING  = DELAY - 1 > 16 ? 16 : DELAY - 1;
  localparam int STAGES = DELAY - RING;

  logic [WIDTH-1:0] ring [16];
  logic [WIDTH-1:0] stages [STAGES];
  logic             primed;

  always_ff @(posedge clk)
    ring[slot] <= d;

  // With CLEAR the output is zero until the ring holds only words written
  // after the reset, because a short reset leaves older words in it.
  if (CLEAR) begin : clear
    logic [4:0] filled;

    assign primed = filled >= 5'(RING);

    always_ff @(posedge clk)
      if (rst)
        filled <= '0;
      else if (!primed)
        filled <= filled + 1'b1;
  end else begin : keep
    assign primed = 1'b1;
  end

  always_ff @(posedge clk)
    if (rst && CLEAR) begin
      for (int i = 0; i < STAGES; i++)
        stages[i] <= '0;
    end else begin
      stages[0] <= primed ? ring[4'(slot - 4'(RING))] : '0;
      for (int i = 1; i < STAGES; i++)
        stages[i] <= stages[i-1];
    end

  assign q = stages[STAGES-1];

endmodule
