module adc_spi #(
  parameter int HALF_PERIOD = 4
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic        read,
  input  logic [1:0]  chips,
  input  logic [12:0] address,
  input  logic [7:0]  data,
  output logic        busy,
  output logic        finished,
  output logic [7:0]  result,

  output logic        sclk,
  output logic        sdio_out,
  output logic        sdio_oe,
  input  logic        sdio_in,
  output logic [1:0]  csb
);

  // A transfer is a 16-bit instruction (read flag, two length bits of zero for
  // one byte, 13 address bits) and one data byte, msb first. The converter
  // samples on the rising edge and drives read data after the falling edge.

  typedef enum logic [2:0] {IDLE, SETUP, HIGH, LOW, DONE} state_t;

  state_t      state;
  logic [23:0] shift;
  logic [4:0]  bits;
  logic [7:0]  count;
  logic        reading;

  assign busy = state != IDLE;

  always_ff @(posedge clk)
    if (rst) begin
      state    <= IDLE;
      shift    <= '0;
      bits     <= '0;
      count    <= '0;
      reading  <= 1'b0;
      finished <= 1'b0;
      result   <= '0;
      sclk     <= 1'b0;
      sdio_out <= 1'b0;
      sdio_oe  <= 1'b0;
      csb      <= 2'b11;
    end else begin
      finished <= 1'b0;
      count    <= count + 1'b1;
      unique case (state)
        IDLE:
          if (start) begin
            shift    <= {read, 2'b00, address, data};
            reading  <= read;
            bits     <= '0;
            count    <= '0;
            csb      <= ~chips;
            sdio_out <= read;
            sdio_oe  <= 1'b1;
            state    <= SETUP;
          end

        SETUP:
          if (count == 8'(HALF_PERIOD - 1)) begin
            count <= '0;
            sclk  <= 1'b1;
            state <= HIGH;
          end

        HIGH:
          if (count == 8'(HALF_PERIOD - 1)) begin
            count <= '0;
            sclk  <= 1'b0;
            shift <= {shift[22:0], sdio_in};
            bits  <= bits + 1'b1;
            if (bits == 5'd23) begin
              state <= DONE;
            end else begin
              sdio_out <= shift[22];
              if (reading && bits == 5'd15) sdio_oe <= 1'b0;
              state <= LOW;
            end
          end

        LOW:
          if (count == 8'(HALF_PERIOD - 1)) begin
            count <= '0;
            sclk  <= 1'b1;
            state <= HIGH;
          end

        DONE:
          if (count == 8'(HALF_PERIOD - 1)) begin
            count    <= '0;
            csb      <= 2'b11;
            sdio_oe  <= 1'b0;
            result   <= shift[7:0];
            finished <= 1'b1;
            state    <= IDLE;
          end

        default: state <= IDLE;
      endcase
    end

endmodule
