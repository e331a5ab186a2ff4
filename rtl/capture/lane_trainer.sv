module lane_trainer #(
  parameter int LANES = 17,
  parameter int OBSERVE_WORDS = 64,
  parameter int SETTLE_CYCLES = 16,
  parameter int MIN_EYE = 8
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic [LANES*7-1:0]   words,
  input  logic                 strobe,
  input  logic [LANES*7-1:0]   expected,

  input  logic                 command_valid,
  input  logic                 command_override,
  input  logic [4:0]           command_lane,
  input  logic [6:0]           command_delay,
  input  logic [2:0]           command_slip,

  output logic [LANES-1:0]     delay_loadn,
  output logic [LANES-1:0]     delay_move,
  output logic [LANES*3-1:0]   slips,
  output logic                 gear_slip,

  output logic                 done,
  output logic                 aligned,
  output logic [LANES-1:0]     lane_ok,
  output logic [LANES*7-1:0]   taps
);

  import capture_pkg::*;

  localparam int FRAME = LANES - 1;

  typedef enum logic [3:0] {
    IDLE, LOAD, SETTLE, OBSERVE, SCAN_RUN, SCAN_BEST, MOVE_HIGH, MOVE_LOW,
    CENTER, PLACE_MASK, FRAME_CHECK, DATA_CHECK, FINISH
  } state_t;

  typedef enum logic [1:0] {SCAN, PLACE, FRAME_SEARCH, DATA_SEARCH} stage_t;

  state_t         state;
  stage_t         stage;
  logic [4:0]     wait_count;
  logic [7:0]     word_count;
  logic [6:0]     step;
  logic [2:0]     tries;
  logic           overriding;
  logic [LANES-1:0] override_mask;
  logic [LANES-1:0] mask;

  // per lane observation and eye tracking
  logic [6:0]     reference  [LANES];
  logic [6:0]     previous   [LANES];
  logic [6:0]     lane_taps  [LANES];
  logic [6:0]     best_end   [LANES];
  logic [6:0]     target     [LANES];
  logic [7:0]     run_length [LANES];
  logic [7:0]     best_length [LANES];
  logic [2:0]     lane_slip  [LANES];
  logic [LANES-1:0] first;
  logic [LANES-1:0] stable;
  logic [LANES-1:0] match;
  logic [LANES-1:0] previous_pass;
  logic [LANES-1:0] eye_ok;
  logic [LANES-1:0] locked;

  always_ff @(posedge clk)
    if (rst) begin
      state       <= IDLE;
      stage       <= SCAN;
      wait_count  <= '0;
      word_count  <= '0;
      step        <= '0;
      tries       <= '0;
      overriding  <= 1'b0;
      override_mask <= '0;
      mask        <= '0;
      delay_loadn <= '1;
      delay_move  <= '0;
      gear_slip   <= 1'b0;
      done        <= 1'b0;
      aligned     <= 1'b0;
      lane_ok     <= '0;
      first       <= '0;
      stable      <= '0;
      match       <= '0;
      previous_pass <= '0;
      eye_ok      <= '0;
      locked      <= '0;
      for (int i = 0; i < LANES; i++) begin
        reference[i]   <= '0;
        previous[i]    <= '0;
        lane_taps[i]   <= '0;
        best_end[i]    <= '0;
        target[i]      <= '0;
        run_length[i]  <= '0;
        best_length[i] <= '0;
        lane_slip[i]   <= i == FRAME ? FRAME_SLIP : 3'd0;
      end
    end else begin
      gear_slip <= 1'b0;

      // a training command restarts from any state, an override waits for idle
      if (command_valid && (state == IDLE || !command_override)) begin
        done       <= 1'b0;
        wait_count <= '0;
        state      <= LOAD;
        if (command_override) begin
          overriding    <= 1'b1;
          stage         <= PLACE;
          mask          <= lane_mask(command_lane);
          override_mask <= lane_mask(command_lane);
          for (int i = 0; i < LANES; i++)
            if (command_lane == 5'(i)) begin
              target[i]    <= command_delay;
              lane_slip[i] <= command_slip;
            end
        end else begin
          overriding    <= 1'b0;
          override_mask <= '1;
          stage         <= SCAN;
          mask          <= '1;
          aligned       <= 1'b0;
          lane_ok       <= '0;
          previous_pass <= '0;
          locked        <= '0;
          delay_move    <= '0;
          delay_loadn   <= '1;
          for (int i = 0; i < LANES; i++) begin
            run_length[i]  <= '0;
            best_length[i] <= '0;
            best_end[i]    <= '0;
            lane_slip[i]   <= i == FRAME ? FRAME_SLIP : 3'd0;
          end
        end
      end else
      unique case (state)
        IDLE: ;

        // delay reload of the masked lanes
        LOAD: begin
          delay_loadn <= ~mask;
          wait_count  <= wait_count + 1'b1;
          step        <= '0;
          if (wait_count == 5'd3) begin
            delay_loadn <= '1;
            for (int i = 0; i < LANES; i++)
              if (mask[i]) lane_taps[i] <= '0;
            wait_count <= '0;
            if (stage == SCAN) state <= SETTLE;
            else               state <= PLACE_MASK;
          end
        end

        SETTLE: begin
          wait_count <= wait_count + 1'b1;
          if (wait_count == 5'(SETTLE_CYCLES - 1)) begin
            wait_count <= '0;
            word_count <= '0;
            first      <= '1;
            stable     <= '1;
            match      <= '1;
            state      <= OBSERVE;
          end
        end

        OBSERVE:
          if (strobe) begin
            word_count <= word_count + 1'b1;
            first      <= '0;
            for (int i = 0; i < LANES; i++) begin
              if (first[i])
                reference[i] <= words[7*i +: 7];
              else if (words[7*i +: 7] != reference[i])
                stable[i] <= 1'b0;
              if (words[7*i +: 7] != expected[7*i +: 7])
                match[i] <= 1'b0;
            end
            if (word_count == 8'(OBSERVE_WORDS - 1))
              unique case (stage)
                SCAN:         state <= SCAN_RUN;
                FRAME_SEARCH: state <= FRAME_CHECK;
                default:      state <= DATA_CHECK;
              endcase
          end

        // an eye is a run of taps that all give the same steady word
        SCAN_RUN: begin
          for (int i = 0; i < LANES; i++) begin
            if (!stable[i])
              run_length[i] <= '0;
            else if (previous_pass[i] && reference[i] == previous[i])
              run_length[i] <= run_length[i] + 1'b1;
            else
              run_length[i] <= 8'd1;
            previous[i] <= reference[i];
          end
          previous_pass <= stable;
          state <= SCAN_BEST;
        end

        SCAN_BEST: begin
          for (int i = 0; i < LANES; i++)
            if (run_length[i] > best_length[i]) begin
              best_length[i] <= run_length[i];
              best_end[i]    <= step;
            end
          if (step == 7'd127)
            state <= CENTER;
          else
            state <= MOVE_HIGH;
        end

        MOVE_HIGH: begin
          delay_move <= mask;
          wait_count <= wait_count + 1'b1;
          if (wait_count == 5'd1) begin
            wait_count <= '0;
            state      <= MOVE_LOW;
          end
        end

        MOVE_LOW: begin
          delay_move <= '0;
          wait_count <= wait_count + 1'b1;
          if (wait_count == 5'd0)
            for (int i = 0; i < LANES; i++)
              if (mask[i]) lane_taps[i] <= lane_taps[i] + 1'b1;
          if (wait_count == 5'd1) begin
            wait_count <= '0;
            step       <= step + 1'b1;
            if (stage == SCAN) state <= SETTLE;
            else               state <= PLACE_MASK;
          end
        end

        CENTER: begin
          for (int i = 0; i < LANES; i++) begin
            target[i] <= best_length[i] == '0 ? '0 : best_end[i] - 7'((best_length[i] - 8'd1) >> 1);
            eye_ok[i] <= best_length[i] >= 8'(MIN_EYE);
          end
          mask       <= '1;
          stage      <= PLACE;
          wait_count <= '0;
          state      <= LOAD;
        end

        PLACE_MASK: begin
          for (int i = 0; i < LANES; i++)
            mask[i] <= override_mask[i] && lane_taps[i] < target[i];
          if (wait_count == 5'd1) begin
            wait_count <= '0;
            if (mask == '0) begin
              tries <= '0;
              if (overriding) begin
                state <= FINISH;
              end else begin
                stage <= FRAME_SEARCH;
                state <= SETTLE;
              end
            end else
              state <= MOVE_HIGH;
          end else
            wait_count <= wait_count + 1'b1;
        end

        // frame word boundary by slipping the common gearbox
        FRAME_CHECK:
          if (match[FRAME]) begin
            stage <= DATA_SEARCH;
            step  <= '0;
            state <= SETTLE;
          end else if (tries == 3'd6) begin
            eye_ok[FRAME] <= 1'b0;
            state <= FINISH;
          end else begin
            tries     <= tries + 1'b1;
            gear_slip <= 1'b1;
            state     <= SETTLE;
          end

        DATA_CHECK: begin
          for (int i = 0; i < FRAME; i++)
            if (match[i])
              locked[i] <= 1'b1;
            else if (!locked[i])
              lane_slip[i] <= lane_slip[i] == 3'd6 ? 3'd0 : lane_slip[i] + 1'b1;
          locked[FRAME] <= 1'b1;
          step <= step + 1'b1;
          if (step == 7'd6 || &(match[FRAME-1:0] | locked[FRAME-1:0]))
            state <= FINISH;
          else
            state <= SETTLE;
        end

        FINISH: begin
          if (overriding) begin
            lane_ok <= lane_ok | override_mask;
            aligned <= &(lane_ok | override_mask);
          end else begin
            lane_ok <= eye_ok & locked;
            aligned <= &(eye_ok & locked);
          end
          done  <= 1'b1;
          state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end

  function automatic logic [LANES-1:0] lane_mask(input logic [4:0] lane);
    logic [LANES-1:0] result;
    result = '0;
    for (int i = 0; i < LANES; i++)
      if (lane == 5'(i)) result[i] = 1'b1;
    return result;
  endfunction

  always_comb
    for (int i = 0; i < LANES; i++) begin
      slips[3*i +: 3] = lane_slip[i];
      taps[7*i +: 7]  = lane_taps[i];
    end

endmodule
