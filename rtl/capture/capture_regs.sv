module capture_regs #(
  parameter int SPI_HALF_PERIOD = 4,
  parameter int ALIGN_TIMEOUT_LOG2 = 21,
  parameter int PATTERN_WAIT = 1000
) (
  input  logic        sys_clk,
  input  logic        sys_rst,

  input  logic        pg_valid,
  input  logic        pg_write,
  input  logic [8:0]  pg_addr,
  input  logic [31:0] pg_wdata,
  output logic        pg_ready,
  output logic        pg_error,
  output logic [31:0] pg_rdata,

  output logic        adc_sclk,
  inout  wire         adc_sdio,
  output logic        adc_a_csb,
  output logic        adc_b_csb,
  output logic        adc_pdwn,

  input  logic        capture_hold,
  input  logic        align_request,
  output logic        capture_ready,
  output logic        left_align_start,
  output logic        right_align_start,
  input  logic        left_aligned,
  input  logic        right_aligned
);

  import capture_pkg::*;
  import regmap_pkg::*;

  // spi

  logic        spi_start;
  logic        spi_read;
  logic [1:0]  spi_chips;
  logic [12:0] spi_address;
  logic [7:0]  spi_data;
  logic        spi_busy;
  logic        spi_finished;
  logic [7:0]  spi_result;
  logic        sdio_out;
  logic        sdio_oe;
  logic [1:0]  csb;

  adc_spi #(.HALF_PERIOD(SPI_HALF_PERIOD)) spi (
    .clk(sys_clk), .rst(sys_rst),
    .start(spi_start), .read(spi_read), .chips(spi_chips), .address(spi_address), .data(spi_data),
    .busy(spi_busy), .finished(spi_finished), .result(spi_result),
    .sclk(adc_sclk), .sdio_out(sdio_out), .sdio_oe(sdio_oe), .sdio_in(adc_sdio), .csb(csb)
  );

  assign adc_sdio  = sdio_oe ? sdio_out : 1'bz;
  assign adc_a_csb = csb[0];
  assign adc_b_csb = csb[1];

  // aligned flags of the sides, landed beside the sequence
  logic left_done;
  logic right_done;

  (* keep *) always_ff @(posedge sys_clk)
    if (sys_rst) begin
      left_done  <= 1'b0;
      right_done <= 1'b0;
    end else begin
      left_done  <= left_aligned;
      right_done <= right_aligned;
    end

  // setup sequence

  typedef enum logic [2:0] {IDLE, WRITE, WAIT_WRITE, PAUSE, ALIGN, FLUSH, READY, FAILED} state_t;

  localparam int SETUP_STEPS = 8;
  localparam int STEPS = 10;
  localparam logic [15:0] PATTERN_WORD = {TRAIN_PATTERN, 2'b00};

  function automatic logic [20:0] step_write(input logic [3:0] step);
    unique case (step)
      4'd0:    return {13'h005, 8'h3F};
      4'd1:    return {13'h004, 8'h0F};
      4'd2:    return {13'h014, 8'h01};
      4'd3:    return {13'h021, 8'h30};
      4'd4:    return {13'h019, PATTERN_WORD[7:0]};
      4'd5:    return {13'h01A, PATTERN_WORD[15:8]};
      4'd6:    return {13'h00D, 8'h08};
      4'd7:    return {13'h0FF, 8'h01};
      4'd8:    return {13'h00D, 8'h00};
      default: return {13'h0FF, 8'h01};
    endcase
  endfunction

  state_t      state;
  logic [3:0]  step;
  logic [1:0]  attempt;
  logic [ALIGN_TIMEOUT_LOG2-1:0] timer;
  logic        failed;
  logic        realign;
  logic [15:0] done_count;
  logic [15:0] failed_count;
  logic        sequence_spi;
  logic        user_pending;
  logic        user_start;

  assign sequence_spi = state == WRITE || state == WAIT_WRITE;

  always_ff @(posedge sys_clk)
    if (sys_rst) begin
      state             <= IDLE;
      step              <= '0;
      attempt           <= '0;
      timer             <= '0;
      failed            <= 1'b0;
      done_count        <= '0;
      failed_count      <= '0;
      left_align_start  <= 1'b0;
      right_align_start <= 1'b0;
      capture_ready     <= 1'b0;
    end else begin
      left_align_start  <= 1'b0;
      right_align_start <= 1'b0;
      timer             <= timer + 1'b1;

      // A held capture domain ends the sequence and clears the ready flag at
      // once, because the sides report nothing while their clocks are stopped.
      if (capture_hold) begin
        capture_ready <= 1'b0;
        state         <= IDLE;
      end else if (align_request || realign) begin
        step          <= '0;
        attempt       <= '0;
        failed        <= 1'b0;
        capture_ready <= 1'b0;
        state         <= WRITE;
      end else begin
        unique case (state)
          IDLE, FAILED: ;

          WRITE:
            if (!spi_busy && !user_start)
              state <= WAIT_WRITE;

          WAIT_WRITE:
            if (spi_finished) begin
              timer <= '0;
              step  <= step + 1'b1;
              if (step == 4'(SETUP_STEPS - 1))
                state <= PAUSE;
              else if (step == 4'(STEPS - 1))
                state <= FLUSH;
              else
                state <= WRITE;
            end

          // the converter switches to the pattern at the next frame
          PAUSE:
            if (timer == ALIGN_TIMEOUT_LOG2'(PATTERN_WAIT)) begin
              left_align_start  <= 1'b1;
              right_align_start <= 1'b1;
              timer             <= '0;
              state             <= ALIGN;
            end

          ALIGN:
            if (timer > ALIGN_TIMEOUT_LOG2'(16) && left_done && right_done) begin
              state <= WRITE;
            end else if (&timer) begin
              if (attempt == 2'd2) begin
                failed       <= 1'b1;
                failed_count <= failed_count + 16'(failed_count != 16'hFFFF);
                state        <= FAILED;
              end else begin
                attempt <= attempt + 1'b1;
                step    <= '0;
                state   <= WRITE;
              end
            end

          // pattern words still in the converter, the gearbox and the fifo
          FLUSH:
            if (timer == ALIGN_TIMEOUT_LOG2'(PATTERN_WAIT)) begin
              if (left_done && right_done)
                done_count <= done_count + 16'(done_count != 16'hFFFF);
              state <= READY;
            end

          READY:
            capture_ready <= left_done & right_done;

          default: state <= IDLE;
        endcase
      end
    end

  // spi requests, the sequence goes first

  logic [31:0] adc_spi_reg;
  logic [7:0]  user_result;
  logic        user_running;
  logic [20:0] sequence_write;

  assign sequence_write = step_write(step);
  assign user_start     = user_pending && !spi_busy && !sequence_spi && !user_running;

  always_comb begin
    spi_start   = 1'b0;
    spi_read    = 1'b0;
    spi_chips   = 2'b11;
    spi_address = sequence_write[20:8];
    spi_data    = sequence_write[7:0];
    if (state == WRITE && !spi_busy && !user_start) begin
      spi_start = 1'b1;
    end else if (user_start) begin
      spi_start   = 1'b1;
      spi_read    = adc_spi_reg[CAPTURE_ADC_SPI_READ_LSB];
      spi_chips   = {adc_spi_reg[CAPTURE_ADC_SPI_CHIP_B_LSB], adc_spi_reg[CAPTURE_ADC_SPI_CHIP_A_LSB]};
      spi_address = adc_spi_reg[CAPTURE_ADC_SPI_ADDRESS_LSB +: 13];
      spi_data    = adc_spi_reg[CAPTURE_ADC_SPI_DATA_LSB +: 8];
    end
  end

  // own registers, the side windows from offset 0x100 reach their sides on the bus
  logic        accept;
  logic        power_down;
  logic        own_ready;
  logic        own_error;
  logic [31:0] own_rdata;

  assign pg_ready = own_ready;
  assign pg_error = own_error;
  assign pg_rdata = own_rdata;

  assign accept = pg_valid & ~own_ready;

  always_ff @(posedge sys_clk)
    if (sys_rst) begin
      adc_spi_reg  <= CAPTURE_ADC_SPI_RESET;
      user_pending <= 1'b0;
      user_running <= 1'b0;
      user_result  <= '0;
      power_down   <= 1'b0;
      realign      <= 1'b0;
      own_ready    <= 1'b0;
      own_error    <= 1'b0;
      own_rdata    <= '0;
    end else begin
      realign   <= 1'b0;
      own_ready <= 1'b0;
      own_error <= 1'b0;
      own_rdata <= '0;

      if (user_start) begin
        user_pending <= 1'b0;
        user_running <= 1'b1;
      end
      if (user_running && spi_finished) begin
        user_running <= 1'b0;
        user_result  <= spi_result;
      end

      if (accept) begin
        own_ready <= 1'b1;
        if (pg_write) begin
          if (pg_addr == CAPTURE_ADC_SPI) begin
            adc_spi_reg  <= pg_wdata;
            user_pending <= 1'b1;
          end
          if (pg_addr == CAPTURE_ADC_CONTROL)
            power_down <= pg_wdata[CAPTURE_ADC_CONTROL_POWER_DOWN_LSB];
          if (pg_addr == CAPTURE_ALIGN_CONTROL)
            realign <= pg_wdata[CAPTURE_ALIGN_CONTROL_REALIGN_LSB];
        end else begin
          unique case (pg_addr)
            CAPTURE_ADC_SPI:         own_rdata <= adc_spi_reg;
            CAPTURE_ADC_SPI_STATUS:  own_rdata <= {16'd0, user_result, 7'd0, user_pending | user_running};
            CAPTURE_ADC_CONTROL:     own_rdata <= {31'd0, power_down};
            CAPTURE_ALIGN_STATUS:
              own_rdata <= {22'd0, attempt, 3'd0, failed, right_done, left_done, capture_ready,
                           state != IDLE && state != READY && state != FAILED};
            CAPTURE_ALIGN_COUNT:     own_rdata <= {failed_count, done_count};
            default:                 own_rdata <= '0;
          endcase
        end
      end
    end

  assign adc_pdwn = power_down;

endmodule
