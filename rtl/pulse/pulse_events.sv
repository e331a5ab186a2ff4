module pulse_events #(
  parameter logic [3:0] CHANNEL = 4'd0
) (
  input  logic               clk,
  input  logic               rst,

  input  logic [10:0]        peak,
  input  logic [10:0]        pileup,
  input  logic               hist_pileup,

  input  logic               armed,
  input  logic [47:0]        timestamp,
  input  logic               live6,
  input  logic               pcross6,
  input  logic               early6,
  input  logic [15:0]        energy23,
  input  logic               saturated23,
  input  logic               found27,
  input  logic [3:0]         offset27,
  input  logic signed [16:0] before27,
  input  logic signed [16:0] after27,

  output logic               event_valid,
  output logic [127:0]       event_data,
  input  logic               event_ready,

  output logic               hist_valid,
  output logic [10:0]        hist_bin,

  output logic               completed,
  output logic               completed_piled,
  output logic               lost
);

  localparam int DEPTH = 32;
  localparam int INDEX = $clog2(DEPTH);
  localparam int STAMP_LAG = 26;

  // pulse, arm and settling flags beside the timing result
  logic [27:7]  live_pipe;
  logic [27:7]  cross_pipe;
  logic [27:7]  early_pipe;
  logic [27:1]  armed_pipe;
  logic [15:0]  energy_pipe [24:27];
  logic [27:24] saturated_pipe;
  logic [47:0]  stamp_base;

  always_ff @(posedge clk)
    if (rst) begin
      live_pipe      <= '0;
      cross_pipe     <= '0;
      early_pipe     <= '1;
      armed_pipe     <= '0;
      saturated_pipe <= '0;
      stamp_base     <= '0;
      for (int i = 24; i <= 27; i++)
        energy_pipe[i] <= '0;
    end else begin
      live_pipe         <= {live_pipe[26:7], live6};
      cross_pipe        <= {cross_pipe[26:7], pcross6};
      early_pipe        <= {early_pipe[26:7], early6};
      armed_pipe        <= {armed_pipe[26:1], armed};
      energy_pipe[24]   <= energy23;
      saturated_pipe[24] <= saturated23;
      for (int i = 25; i <= 27; i++) begin
        energy_pipe[i]    <= energy_pipe[i-1];
        saturated_pipe[i] <= saturated_pipe[i-1];
      end
      stamp_base <= timestamp;
    end

  logic        live27;
  logic        cross27;
  logic        wanted27;
  logic [15:0] energy27;
  logic        saturated27;
  logic [47:0] stamp27;
  logic [5:0]  stamp_step;

  assign live27      = live_pipe[27];
  assign cross27     = live27 && cross_pipe[27];
  assign wanted27    = cross27 && armed_pipe[27] && !early_pipe[27];
  assign energy27    = energy_pipe[27];
  assign saturated27 = saturated_pipe[27];
  assign stamp_step  = (found27 ? {2'b00, offset27} : 6'd0) - 6'(STAMP_LAG);
  assign stamp27     = stamp_base + {{42{stamp_step[5]}}, stamp_step};

  // distance from the previous pulse
  logic [11:0] gap;
  logic        seen;
  logic        close27;

  assign close27 = seen && gap < 12'(pileup);

  always_ff @(posedge clk)
    if (rst || !live27) begin
      gap  <= '0;
      seen <= 1'b0;
    end else if (cross27) begin
      gap  <= 12'd1;
      seen <= 1'b1;
    end else if (gap != '1) begin
      gap  <= gap + 1'b1;
    end

  // energy and completion samples
  logic [11:0] now;
  logic [11:0] finish;
  logic [10:0] pileup_last;

  assign pileup_last = pileup == '0 ? '0 : pileup - 1'b1;

  always_ff @(posedge clk) begin
    if (peak >= pileup_last && peak >= 11'd16)
      finish <= 12'(peak) + 1'b1;
    else if (pileup_last >= 11'd16)
      finish <= 12'(pileup_last) + 1'b1;
    else
      finish <= 12'd17;
  end

  always_ff @(posedge clk)
    if (rst)
      now <= '0;
    else
      now <= now + 1'b1;

  // queue of pulses, from push through energy and completion to the output
  logic [INDEX:0] write_pointer;
  logic [INDEX:0] energy_pointer;
  logic [INDEX:0] done_pointer;
  logic [INDEX:0] read_pointer;
  logic [INDEX:0] occupancy;
  logic        full;
  logic        push;
  logic        take_energy;
  logic        complete;
  logic        last_pushed;

  logic [82:0] entries [DEPTH];
  logic [11:0] energy_due [DEPTH];
  logic [11:0] done_due [DEPTH];
  logic [16:0] energies [DEPTH];
  logic [10:0] energy_bins [DEPTH];
  logic [DEPTH-1:0] close_before;
  logic [DEPTH-1:0] close_after;

  assign occupancy   = write_pointer - read_pointer;
  assign full        = occupancy[INDEX];
  assign push        = wanted27 && !full;
  assign take_energy = energy_pointer != write_pointer ? energy_due[energy_pointer[INDEX-1:0]] == now
                                                       : push && peak == '0;
  assign complete    = done_pointer != energy_pointer && done_due[done_pointer[INDEX-1:0]] == now;

  always_ff @(posedge clk)
    if (push) begin
      entries[write_pointer[INDEX-1:0]]    <= {stamp27, found27, before27, after27};
      energy_due[write_pointer[INDEX-1:0]] <= now + 12'(peak);
      done_due[write_pointer[INDEX-1:0]]   <= now + finish;
    end

  always_ff @(posedge clk)
    if (take_energy) begin
      energies[energy_pointer[INDEX-1:0]] <= {energy27, saturated27};
      energy_bins[energy_pointer[INDEX-1:0]]     <= energy27[15:5];
    end

  // a pulse that ends before it reaches the queue's end is dropped with the run
  always_ff @(posedge clk)
    if (rst) begin
      write_pointer  <= '0;
      energy_pointer <= '0;
      done_pointer   <= '0;
      last_pushed    <= 1'b0;
      close_before   <= '0;
      close_after    <= '0;
    end else if (!live27) begin
      write_pointer  <= done_pointer;
      energy_pointer <= done_pointer;
      last_pushed    <= 1'b0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (take_energy)
        energy_pointer <= energy_pointer + 1'b1;
      if (complete)
        done_pointer <= done_pointer + 1'b1;
      if (cross27)
        last_pushed <= push;
      if (cross27 && close27 && last_pushed)
        close_after[INDEX'(write_pointer - 1'b1)] <= 1'b1;
      if (push) begin
        close_before[write_pointer[INDEX-1:0]] <= close27;
        close_after[write_pointer[INDEX-1:0]]  <= 1'b0;
      end
    end

  // histogram and counts at completion
  logic piled;

  assign piled = close_before[done_pointer[INDEX-1:0]] || close_after[done_pointer[INDEX-1:0]];

  always_ff @(posedge clk)
    if (rst) begin
      hist_valid      <= 1'b0;
      hist_bin        <= '0;
      completed       <= 1'b0;
      completed_piled <= 1'b0;
      lost            <= 1'b0;
    end else begin
      hist_valid      <= complete && (!piled || hist_pileup);
      hist_bin        <= energy_bins[done_pointer[INDEX-1:0]];
      completed       <= complete;
      completed_piled <= complete && piled;
      lost            <= wanted27 && full;
    end

  // cfd fraction, two quotient bits per cycle
  //
  // The quotient is taken to 12 bits, floor(before * 2048 / divisor), and
  // halved, so six double steps give the 11 bits of the fraction.
  logic               holding;
  logic [2:0]         steps;
  logic [16:0]        divisor;
  logic [17:0]        remainder;
  logic [11:0]        quotient;
  logic [47:0]        held_stamp;
  logic               held_found;
  logic               held_piled;
  logic               held_saturated;
  logic [15:0]        held_energy;
  logic               finish_held;
  logic               load;

  logic [47:0]        head_stamp;
  logic               head_found;
  logic signed [16:0] head_before;
  logic signed [16:0] head_after;

  logic               fits_first;
  logic [17:0]        remainder_first;
  logic               fits_second;
  logic [17:0]        remainder_second;

  assign {head_stamp, head_found, head_before, head_after} = entries[read_pointer[INDEX-1:0]];

  assign fits_first       = remainder >= {1'b0, divisor};
  assign remainder_first  = (fits_first ? remainder - {1'b0, divisor} : remainder) << 1;
  assign fits_second      = remainder_first >= {1'b0, divisor};
  assign remainder_second = (fits_second ? remainder_first - {1'b0, divisor} : remainder_first) << 1;

  assign finish_held = holding && steps == '0 && (!event_valid || event_ready);
  assign load        = (!holding || finish_held) && read_pointer != done_pointer;

  always_ff @(posedge clk)
    if (rst) begin
      holding        <= 1'b0;
      read_pointer   <= '0;
      steps          <= '0;
      divisor        <= '0;
      remainder      <= '0;
      quotient       <= '0;
      held_stamp     <= '0;
      held_found     <= 1'b0;
      held_piled     <= 1'b0;
      held_saturated <= 1'b0;
      held_energy    <= '0;
    end else begin
      if (load) begin
        holding        <= 1'b1;
        read_pointer   <= read_pointer + 1'b1;
        steps          <= head_found ? 3'd6 : 3'd0;
        divisor        <= 17'(head_before - head_after);
        remainder      <= 18'(head_before);
        quotient       <= '0;
        held_stamp     <= head_stamp;
        held_found     <= head_found;
        held_piled     <= close_before[read_pointer[INDEX-1:0]] || close_after[read_pointer[INDEX-1:0]];
        {held_energy, held_saturated} <= energies[read_pointer[INDEX-1:0]];
      end else if (finish_held) begin
        holding <= 1'b0;
      end else if (holding && steps != '0) begin
        steps     <= steps - 1'b1;
        quotient  <= {quotient[9:0], fits_first, fits_second};
        remainder <= remainder_second;
      end
    end

  // output register
  logic [9:0] fraction;

  assign fraction = quotient[11] ? 10'd1023 : quotient[10:1];

  always_ff @(posedge clk)
    if (rst) begin
      event_valid <= 1'b0;
      event_data  <= '0;
    end else if (finish_held) begin
      event_valid <= 1'b1;
      event_data  <= {8'h20, CHANNEL, held_piled, held_saturated, held_found, 1'b0, held_stamp[47:32],
                      held_stamp[31:0],
                      held_energy, held_found ? fraction : 10'd0, 6'd0,
                      32'd0};
    end else if (event_ready) begin
      event_valid <= 1'b0;
    end

endmodule
