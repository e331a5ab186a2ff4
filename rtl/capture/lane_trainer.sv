module lane_trainer #(
  parameter int LANES = 17,
  parameter int OBSERVE_WORDS = 32,
  parameter int SCAN_STEP = 2,
  parameter int SETTLE_CYCLES = 16,
  parameter int MIN_EYE = 8,
  parameter int RETRAINS = 2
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
  output logic [LANES-1:0]     delay_direction,
  output logic                 view_claim,
  output logic [4:0]           view_lane,
  input  logic [9:0]           view_fields,
  output logic [LANES*3-1:0]   slips,
  output logic                 gear_slip,

  output logic                 done,
  output logic                 aligned,
  output logic [LANES-1:0]     lane_ok,
  output logic [LANES*7-1:0]   taps
);

  import capture_pkg::*;

  localparam int FRAME = LANES - 1;
  localparam int STEP_LOG2 = $clog2(SCAN_STEP);
  localparam logic [6:0] LAST_STEP = 7'(128 - SCAN_STEP);

  // Lanes are trained one at a time. The delay is swept and set to the centre
  // of the widest eye, then the bitslip is found. The frame lane goes first
  // and sets the gearbox phase. At the end every lane is checked at once, and
  // a failed check trains the side again, because a lane trained earlier can
  // have moved since.

  typedef enum logic [3:0] {
    IDLE, START, LOAD, SETTLE, OBSERVE, SCAN_RUN, SCAN_BEST, MOVE_HIGH, MOVE_LOW,
    CENTER, PLACE, SEARCH, NEXT, CHECK, CHECKED, FINISH
  } state_t;

  (* fsm_encoding = "one-hot" *) state_t state;
  logic       scanning;
  logic       overriding;
  logic [4:0] lane;
  logic [LANES-1:0] selected;
  logic [4:0] wait_count;
  logic [7:0] word_count;
  logic [6:0] step;
  logic [6:0] remaining;
  logic       placed;
  logic [2:0] tries;
  logic [1:0] retries;
  logic [LANES-1:0] failing;
  logic             failed_check;
  logic             downward;

  // commands are registered, they come from the transfer with long routes
  logic       start_train;
  logic       start_override;
  logic [4:0] command_lane_q;
  logic [6:0] command_delay_q;
  logic [2:0] command_slip_q;

  always_ff @(posedge clk)
    if (rst) begin
      start_train    <= 1'b0;
      start_override <= 1'b0;
    end else begin
      start_train    <= command_valid & ~command_override;
      start_override <= command_valid & command_override;
    end

  always_ff @(posedge clk)
    if (command_valid) begin
      command_lane_q  <= command_lane;
      command_delay_q <= command_delay;
      command_slip_q  <= command_slip;
    end

  // selected lane, two register stages of multiplexer
  logic [6:0] group_word [5];
  logic [6:0] group_expected [5];
  logic [4:0] group_strobe;
  logic [6:0] lane_word;
  logic [6:0] lane_expected;
  logic       lane_strobe;

  always_ff @(posedge clk) begin
    for (int g = 0; g < 5; g++) begin
      group_word[g]     <= '0;
      group_expected[g] <= '0;
      for (int j = 0; j < 4; j++)
        if (4 * g + j < LANES && lane[1:0] == 2'(j)) begin
          group_word[g]     <= words[7*(4*g+j) +: 7];
          group_expected[g] <= expected[7*(4*g+j) +: 7];
        end
    end
    group_strobe <= {5{strobe}};
    lane_word     <= group_word[lane[4:2]];
    lane_expected <= group_expected[lane[4:2]];
    lane_strobe   <= group_strobe[lane[4:2]];
  end

  // every lane against its expected word, for the final check
  logic [LANES-1:0] lane_right;
  logic             check_strobe;

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++)
      lane_right[i] <= words[7*i +: 7] == expected[7*i +: 7];
    check_strobe <= strobe;
  end

  // eye tracking
  logic [6:0] reference;
  logic [6:0] previous;
  logic       first;
  logic       stable;
  logic       match;
  logic       previous_pass;
  logic [6:0] run_length;
  logic [6:0] best_length;
  logic [6:0] best_end;

  logic [6:0] target [LANES];
  logic [2:0] lane_slip [LANES];
  logic [6:0] center;
  logic       write_target;
  logic [6:0] target_value;
  logic       write_slip;
  logic [2:0] slip_value;
  logic       clear_slips;

  // lane settings have a single registered write port each, and are cleared
  // one cycle after the reset to keep the reset net out of their paths
  logic clear_all;
  logic all_ok;

  // The present delay and slip of the overridden lane come from the report
  // multiplexer of the control unit, which the trainer claims from START until
  // the override is done. They arrive three cycles later and their distance to
  // the override one cycle after that, inside the wait of LOAD.
  logic [6:0] present_delay;
  logic [2:0] present_slip;
  logic [6:0] distance_up;
  logic [6:0] distance_down;
  logic       going_down;
  logic       same_delay;
  logic       same_slip;

  assign view_claim = overriding && state != IDLE;
  assign view_lane  = lane;
  assign {present_delay, present_slip} = view_fields;

  always_ff @(posedge clk) begin
    distance_up   <= target_value - present_delay;
    distance_down <= present_delay - target_value;
    going_down    <= target_value < present_delay;
    same_delay    <= target_value == present_delay;
    same_slip     <= slip_value == present_slip;
  end

  always_ff @(posedge clk) begin
    clear_all <= rst;
    all_ok    <= &lane_ok;
    center    <= best_length == '0 ? '0 : best_end - (((best_length - 7'd1) << STEP_LOG2) >> 1);
  end

  always_ff @(posedge clk)
    for (int i = 0; i < LANES; i++) begin
      if (clear_all)
        target[i] <= '0;
      else if (write_target && selected[i])
        target[i] <= target_value;
      if (clear_all || clear_slips)
        lane_slip[i] <= i == FRAME ? FRAME_SLIP : 3'd0;
      else if (write_slip && selected[i])
        lane_slip[i] <= slip_value;
    end

  always_ff @(posedge clk)
    if (rst) begin
      state         <= IDLE;
      scanning      <= 1'b0;
      overriding    <= 1'b0;
      lane          <= '0;
      selected      <= '0;
      wait_count    <= '0;
      word_count    <= '0;
      step          <= '0;
      remaining     <= '0;
      placed        <= 1'b1;
      tries         <= '0;
      retries       <= '0;
      failing       <= '0;
      failed_check  <= 1'b0;
      downward      <= 1'b0;
      reference     <= '0;
      previous      <= '0;
      first         <= 1'b0;
      stable        <= 1'b0;
      match         <= 1'b0;
      previous_pass <= 1'b0;
      run_length    <= '0;
      best_length   <= '0;
      best_end      <= '0;
      done          <= 1'b0;
      aligned       <= 1'b0;
      lane_ok       <= '0;
      write_target  <= 1'b0;
      target_value  <= '0;
      write_slip    <= 1'b0;
      slip_value    <= '0;
      clear_slips   <= 1'b0;
    end else begin
      write_target <= 1'b0;
      write_slip   <= 1'b0;
      clear_slips  <= 1'b0;
      for (int i = 0; i < LANES; i++)
        selected[i] <= lane == 5'(i);

      // A training command restarts from any state, an override waits for idle.
      // An override keeps done, so the side stays aligned and captures on.
      if (start_train) begin
        done        <= 1'b0;
        retries     <= '0;
        overriding  <= 1'b0;
        scanning    <= 1'b1;
        downward    <= 1'b0;
        lane        <= 5'(FRAME);
        state       <= START;
      end else begin
        unique case (state)
          IDLE:
            if (start_override) begin
              overriding <= 1'b1;
              scanning   <= 1'b0;
              lane       <= command_lane_q;
              state      <= START;
            end

          START: begin
            wait_count <= '0;
            if (overriding) begin
              target_value <= command_delay_q;
              slip_value   <= command_slip_q;
            end else begin
              clear_slips <= 1'b1;
              aligned     <= 1'b0;
              lane_ok     <= '0;
            end
            state <= LOAD;
          end

          // A training loads the delay of the lane back to zero taps. An override
          // steps it from its present value instead, because the side is running.
          LOAD: begin
            wait_count  <= wait_count + 1'b1;
            step        <= '0;
            run_length  <= '0;
            best_length <= '0;
            best_end    <= '0;
            previous_pass <= 1'b0;
            if (wait_count == 5'd4) begin
              wait_count <= '0;
              if (overriding) begin
                downward     <= going_down;
                remaining    <= going_down ? distance_down : distance_up;
                placed       <= same_delay;
                write_target <= !same_delay;
                write_slip   <= !same_slip;
              end else begin
                remaining <= target_value;
                placed    <= target_value == '0;
              end
              if (scanning) state <= SETTLE;
              else          state <= PLACE;
            end
          end

          SETTLE: begin
            wait_count <= wait_count + 1'b1;
            if (wait_count == 5'(SETTLE_CYCLES - 1)) begin
              wait_count <= '0;
              word_count <= '0;
              first      <= 1'b1;
              stable     <= 1'b1;
              match      <= 1'b1;
              state      <= OBSERVE;
            end
          end

          OBSERVE:
            if (lane_strobe) begin
              word_count <= word_count + 1'b1;
              first      <= 1'b0;
              if (first)
                reference <= lane_word;
              else if (lane_word != reference)
                stable <= 1'b0;
              if (lane_word != lane_expected)
                match <= 1'b0;
              if (word_count == 8'(OBSERVE_WORDS - 1)) begin
                if (scanning) state <= SCAN_RUN;
                else          state <= SEARCH;
              end
            end

          // an eye is a run of taps that all give the same steady word
          SCAN_RUN: begin
            if (!stable)
              run_length <= '0;
            else if (previous_pass && reference == previous)
              run_length <= run_length + 7'(run_length != 7'd127);
            else
              run_length <= 7'd1;
            previous      <= reference;
            previous_pass <= stable;
            state         <= SCAN_BEST;
          end

          SCAN_BEST: begin
            if (run_length > best_length) begin
              best_length <= run_length;
              best_end    <= step;
            end
            if (step == LAST_STEP) state <= CENTER;
            else                   state <= MOVE_HIGH;
          end

          MOVE_HIGH: begin
            wait_count <= wait_count + 1'b1;
            if (wait_count == 5'd1) begin
              wait_count <= '0;
              state      <= MOVE_LOW;
            end
          end

          MOVE_LOW: begin
            wait_count <= wait_count + 1'b1;
            if (wait_count == 5'd1) begin
              wait_count <= '0;
              step       <= step + 1'b1;
              remaining  <= remaining - 7'(remaining != '0);
              placed     <= remaining <= 7'd1;
              if (!scanning)
                state <= PLACE;
              else if (step % 7'(SCAN_STEP) != 7'(SCAN_STEP - 1))
                state <= MOVE_HIGH;
              else
                state <= SETTLE;
            end
          end

          CENTER: begin
            write_target  <= 1'b1;
            target_value  <= center;
            lane_ok[lane] <= best_length >= 7'(MIN_EYE / SCAN_STEP);
            scanning      <= 1'b0;
            wait_count    <= '0;
            state         <= LOAD;
          end

          PLACE:
            if (placed) begin
              tries <= '0;
              if (overriding) state <= FINISH;
              else            state <= SETTLE;
            end else
              state <= MOVE_HIGH;

          // bitslip, of the gearbox for the frame lane and of the lane otherwise
          SEARCH:
            if (match) begin
              state <= NEXT;
            end else if (tries == 3'd6) begin
              lane_ok[lane] <= 1'b0;
              state         <= NEXT;
            end else begin
              tries <= tries + 1'b1;
              if (lane != 5'(FRAME)) begin
                write_slip <= 1'b1;
                slip_value <= tries + 1'b1;
              end
              state <= SETTLE;
            end

          NEXT: begin
            wait_count <= '0;
            scanning   <= 1'b1;
            lane       <= lane == 5'(FRAME) ? 5'd0 : lane + 1'b1;
            word_count   <= '0;
            failing      <= '0;
            failed_check <= 1'b0;
            if (lane == 5'(FRAME - 1)) state <= CHECK;
            else                       state <= LOAD;
          end

          // every lane shows its word over one observation after a settling wait
          CHECK:
            if (wait_count != 5'(SETTLE_CYCLES - 1)) begin
              wait_count <= wait_count + 1'b1;
            end else if (check_strobe) begin
              word_count   <= word_count + 1'b1;
              failing      <= failing | ~lane_right;
              failed_check <= failed_check | lane_right != '1;
              if (word_count == 8'(OBSERVE_WORDS - 1))
                state <= CHECKED;
            end

          CHECKED: begin
            wait_count <= '0;
            if (!failed_check) begin
              state <= FINISH;
            end else if (retries != 2'(RETRAINS)) begin
              retries <= retries + 1'b1;
              lane    <= 5'(FRAME);
              state   <= START;
            end else begin
              lane_ok <= lane_ok & ~failing;
              state   <= FINISH;
            end
          end

          // all_ok follows lane_ok one cycle late
          FINISH: begin
            wait_count <= wait_count + 1'b1;
            if (overriding && wait_count == '0)
              lane_ok <= lane_ok | selected;
            if (wait_count == 5'd2) begin
              aligned <= all_ok;
              done    <= 1'b1;
              state   <= IDLE;
            end
          end

          default: state <= IDLE;
        endcase
      end
    end

  // The delay controls and the gearbox slip are formed from the state as plain
  // gates and registered without a reset or an enable, so that no register of
  // them has a control set of its own, which the placer put far from the trainer.
  // The lane select is applied behind these registers, which the lanes register
  // again beside their input cells.
  logic stepping;
  logic moving;
  logic loading;
  logic slipping;
  logic moving_q;
  logic loading_q;
  logic downward_q;
  logic [LANES-1:0] selected_q;

  assign stepping = !rst && !start_train;
  assign moving   = stepping && state == MOVE_HIGH;
  assign loading  = stepping && state == LOAD && wait_count != '0 && wait_count != 5'd4 && !overriding;
  assign slipping = stepping && state == SEARCH && !match && tries != 3'd6 && lane == 5'(FRAME);

  always_ff @(posedge clk) begin
    moving_q   <= moving;
    loading_q  <= loading;
    downward_q <= downward;
    selected_q <= selected;
    gear_slip  <= slipping;
  end

  assign delay_move      = {LANES{moving_q}} & selected_q;
  assign delay_direction = {LANES{downward_q}} & selected_q;
  assign delay_loadn     = ~({LANES{loading_q}} & selected_q);

  always_comb
    for (int i = 0; i < LANES; i++) begin
      slips[3*i +: 3] = lane_slip[i];
      taps[7*i +: 7]  = target[i];
    end

endmodule
