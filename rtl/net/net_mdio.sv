module net_mdio #(
  parameter int HALF_PERIOD = 20
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [26:0] command,
  output logic        busy,
  output logic [15:0] data,
  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_enable,
  input  logic        mdio_in
);

  // 32 preamble bits, start, opcode, addresses, turnaround and 16 data bits
  logic [63:0] frame;
  logic [5:0]  bit_count;
  logic [5:0]  phase;
  logic        read;
  logic        rising;
  logic        falling;

  assign rising  = phase == 6'(HALF_PERIOD - 1);
  assign falling = phase == 6'(2 * HALF_PERIOD - 1);

  // the command register holds still while a frame is in progress
  assign frame = {32'hFFFFFFFF, 2'b01, read ? 2'b10 : 2'b01, command[25:21], command[20:16],
                  read ? 2'b11 : 2'b10, read ? 16'h0000 : command[15:0]};

  always_ff @(posedge clk)
    if (rst) begin
      busy        <= 1'b0;
      mdc         <= 1'b0;
      mdio_out    <= 1'b1;
      mdio_enable <= 1'b0;
      data        <= '0;
      phase       <= '0;
    end else if (!busy) begin
      mdc   <= 1'b0;
      phase <= '0;
      if (start) begin
        busy        <= 1'b1;
        read        <= command[26];
        bit_count   <= '0;
        mdio_enable <= 1'b1;
        mdio_out    <= 1'b1;
      end
    end else begin
      phase <= falling ? '0 : phase + 1'b1;
      if (phase == '0) begin
        mdio_out    <= frame[6'd63 - bit_count];
        mdio_enable <= !(read && bit_count >= 6'd46);
      end

      // the PHY drives each read bit after the rising edge before, so D15 is
      // taken at the rising edge of bit 48 and D0 at that of bit 63
      if (rising) begin
        mdc <= 1'b1;
        if (read && bit_count >= 6'd48)
          data <= {data[14:0], mdio_in};
      end
      if (falling) begin
        mdc       <= 1'b0;
        bit_count <= bit_count + 1'b1;
        if (bit_count == 6'd63) begin
          busy        <= 1'b0;
          mdio_enable <= 1'b0;
        end
      end
    end

endmodule
