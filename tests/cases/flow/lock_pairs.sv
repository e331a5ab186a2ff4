module lock_core #(parameter int VARIANT = 0) (
  input  logic       clk,
  input  logic [7:0] shell_mix,
  output logic [7:0] core_mix,
  output logic [7:0] core_sum,
  output logic       core_flag
);
  logic [7:0] held;

  always_ff @(posedge clk)
    held <= shell_mix;

  assign core_mix = held ^ {held[6:0], held[7]};

  // a carry chain that ends in a shell register joins a cluster across the boundary
  if (VARIANT == 1) begin : chain
    assign core_sum = held + 8'd1;
  end else begin : plain
    assign core_sum = held;
  end

  // a constant output gives a shell register a constant input in this variant only
  if (VARIANT == 2) begin : constant
    assign core_flag = 1'b1;
  end else begin : registered
    assign core_flag = held[0];
  end
endmodule

module lock_pairs #(parameter int VARIANT = 0) (
  input  logic       clk25,
  input  logic       button,
  output logic [3:0] led
);
  logic [7:0] count;
  logic [7:0] core_mix;
  logic [7:0] core_sum;
  logic       core_flag;
  logic [7:0] captured;
  logic [7:0] summed;
  logic       relay;

  always_ff @(posedge clk25)
    if (button) count <= '0;
    else        count <= count + 1'b1;

  lock_core #(.VARIANT(VARIANT)) core (
    .clk       (clk25),
    .shell_mix (count ^ {count[0], count[7:1]}),
    .core_mix,
    .core_sum,
    .core_flag
  );

  always_ff @(posedge clk25) begin
    captured <= core_mix;
    summed   <= core_sum;
    relay    <= core_flag;
  end

  assign led = captured[3:0] ^ captured[7:4] ^ summed[3:0] ^ {3'b000, relay};
endmodule
