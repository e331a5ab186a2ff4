module supervisor #(
  parameter int STABLE_CYCLES  = 100_000,
  parameter int RELEASE_CYCLES = 64,
  parameter int ALIGN_RETRY    = 1 << 24
) (
  input  logic        sys_clk,
  input  logic        sys_rst,

  // clocks
  input  logic        sample_lock,
  input  logic        proc_good,
  input  logic        cap_l_good,
  input  logic        cap_r_good,

  // capture status
  input  logic        frame_error_l,
  input  logic        frame_error_r,
  input  logic        fifo_error_l,
  input  logic        fifo_error_r,
  input  logic        capture_ready,

  // soft resets
  input  logic        proc_soft,
  input  logic        capture_soft,

  // domain holds and alignment
  output logic        hold_capture,
  output logic        hold_proc,
  output logic        abort,
  output logic        align_request,

  // arming and epoch markers
  input  logic        arm,
  input  logic        core_drained,
  output logic        armed,
  output logic        marker_request,
  output logic [15:0] marker_cause,
  input  logic        marker_done,

  // status
  input  logic [15:0] flags_clear,
  output logic [3:0]  state,
  output logic        running,
  output logic        stable,
  output logic [15:0] loss_flags,
  output logic [15:0] last_cause,
  output logic [31:0] loss_count
);

  localparam logic [3:0] HOLD = 4'd0, WAIT_STABLE = 4'd1, RELEASE_CAPTURE = 4'd2,
                         RELEASE_PROC = 4'd3, ALIGN = 4'd4, RUNNING = 4'd5;

  // causes, numbered as in the epoch marker
  logic        lock_seen;
  logic [15:0] clock_cause;
  logic [15:0] stream_cause;
  logic [15:0] cause;
  logic [15:0] cause_seen;
  logic [15:0] cause_new;
  logic        clocks_ok;
  logic        clocks_good;

  sync_bit lock_sync (.clk(sys_clk), .d(sample_lock), .q(lock_seen));

  always_comb begin
    clock_cause     = '0;
    clock_cause[1]  = !lock_seen;
    clock_cause[2]  = !proc_good;
    clock_cause[3]  = !cap_l_good;
    clock_cause[4]  = !cap_r_good;
    clock_cause[9]  = proc_soft;
    clock_cause[10] = capture_soft;
    stream_cause    = '0;
    stream_cause[5] = frame_error_l;
    stream_cause[6] = frame_error_r;
    stream_cause[7] = fifo_error_l;
    stream_cause[8] = fifo_error_r;
  end

  assign cause       = clock_cause | (state == RUNNING ? stream_cause : 16'h0);
  assign cause_new   = cause & ~cause_seen;
  assign clocks_ok   = clock_cause == '0;
  assign clocks_good = clock_cause[4:1] == '0;
  assign running     = state == RUNNING;

  // sequence
  logic [$clog2(STABLE_CYCLES+1)-1:0] stable_timer;
  logic [$clog2(STABLE_CYCLES+1)-1:0] wait_timer;
  logic                               waited;
  logic [$clog2(ALIGN_RETRY)-1:0]     timer;
  logic [15:0]                        pending;
  logic                               arm_seen;
  logic                               arm_new;
  logic                               marker_busy;
  logic                               marker_current;
  logic                               lost;

  assign stable = stable_timer == ($bits(stable_timer))'(STABLE_CYCLES);
  assign waited = wait_timer == ($bits(wait_timer))'(STABLE_CYCLES);
  assign lost   = state >= RELEASE_CAPTURE && cause != '0;

  always_ff @(posedge sys_clk)
    if (sys_rst) begin
      state          <= WAIT_STABLE;
      stable_timer   <= '0;
      wait_timer     <= '0;
      cause_seen     <= '1;
      timer          <= '0;
      hold_capture   <= 1'b1;
      hold_proc      <= 1'b1;
      abort          <= 1'b1;
      align_request  <= 1'b0;
      pending        <= '0;
      loss_flags     <= '0;
      last_cause     <= '0;
      loss_count     <= '0;
      arm_seen       <= 1'b0;
      arm_new        <= 1'b0;
      armed          <= 1'b0;
      marker_request <= 1'b0;
      marker_cause   <= '0;
      marker_busy    <= 1'b0;
      marker_current <= 1'b0;
    end else begin
      align_request  <= 1'b0;
      marker_request <= 1'b0;
      loss_flags     <= loss_flags & ~flags_clear;
      cause_seen     <= cause;

      // stable tells the clocks alone, while the wait also covers the soft resets
      if (!clocks_good)
        stable_timer <= '0;
      else if (!stable)
        stable_timer <= stable_timer + 1'b1;

      if (clocks_ok && state == WAIT_STABLE) begin
        if (!waited)
          wait_timer <= wait_timer + 1'b1;
      end else begin
        wait_timer <= '0;
      end

      // a rising arm opens a new epoch
      arm_seen <= arm;
      if (arm && !arm_seen)
        arm_new <= 1'b1;
      if (!arm)
        armed <= 1'b0;
      if (marker_done)
        marker_busy <= 1'b0;

      if (lost) begin
        state        <= HOLD;
        hold_capture <= 1'b1;
        hold_proc    <= 1'b1;
        abort        <= 1'b1;
        armed          <= 1'b0;
        marker_current <= 1'b0;
        pending        <= pending | cause;
        loss_flags   <= (loss_flags & ~flags_clear) | cause;
        last_cause   <= cause;
        if (loss_count != 32'hFFFF_FFFF)
          loss_count <= loss_count + 1'b1;
      end else begin
        // a cause that appears during the hold or the wait joins the loss in progress
        if (state < RELEASE_CAPTURE && cause_new != '0) begin
          pending    <= pending | cause;
          loss_flags <= (loss_flags & ~flags_clear) | cause;
          last_cause <= last_cause | cause;
        end

        case (state)
          HOLD: state <= WAIT_STABLE;

          WAIT_STABLE: begin
            if (waited) begin
              state        <= RELEASE_CAPTURE;
              hold_capture <= 1'b0;
              timer        <= '0;
            end
          end

          RELEASE_CAPTURE: begin
            timer <= timer + 1'b1;
            if (timer == ($bits(timer))'(RELEASE_CYCLES - 1)) begin
              state     <= RELEASE_PROC;
              hold_proc <= 1'b0;
              abort     <= 1'b0;
              timer     <= '0;
            end
          end

          RELEASE_PROC: begin
            timer <= timer + 1'b1;
            if (timer == ($bits(timer))'(RELEASE_CYCLES - 1)) begin
              state         <= ALIGN;
              align_request <= 1'b1;
              timer         <= '0;
            end
          end

          // capture_ready may still show the previous alignment for a few cycles
          ALIGN: begin
            timer <= timer + 1'b1;
            if (capture_ready && timer >= ($bits(timer))'(RELEASE_CYCLES)) begin
              state <= RUNNING;
            end else if (timer == '1) begin
              align_request <= 1'b1;
            end
          end

          RUNNING: begin
            // The marker of a new epoch is written before the core sees armed
            // and after the core has written every event of the last one.
            if (arm && !armed && core_drained && !marker_busy && !marker_request) begin
              marker_request <= 1'b1;
              marker_cause   <= pending | {15'h0, arm_new | !arm_seen};
              marker_busy    <= 1'b1;
              marker_current <= 1'b1;
              pending        <= '0;
              arm_new        <= 1'b0;
            end
            if (marker_current && marker_done) begin
              armed          <= arm;
              marker_current <= 1'b0;
            end
            if (!capture_ready) begin
              state          <= ALIGN;
              align_request  <= 1'b1;
              timer          <= '0;
              armed          <= 1'b0;
              marker_current <= 1'b0;
            end
          end

          default: state <= WAIT_STABLE;
        endcase
      end
    end

endmodule
