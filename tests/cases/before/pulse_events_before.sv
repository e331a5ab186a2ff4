// pulse_events as of ddffc44, from git show with _before added to the changed modules' names
module pulse_events_before (
  input  logic               clk,
  input  logic               rst,

  input  logic [10:0]        peak,
  input  logic [10:0]        pileup,
  input  logic [10:0]        window,
  input  logic               hist_pileup,

  input  logic [47:0]        timestamp,
  input  logic               live26,
  input  logic               cross26,
  input  logic               wanted26,
  input  logic [15:0]        energy26,
  input  logic               saturated26,
  input  logic               found26,
  input  logic [3:0]         offset26,
  input  logic [15:0]        before26,
  input  logic [15:0]        after26,

  output logic               offer,
  input  logic               take,
  output logic               word_valid,
  output logic [31:0]        word,

  output logic               hist_valid,
  output logic [10:0]        hist_bin,

  output logic               completed,
  output logic               completed_piled,
  output logic               lost,
  output logic               empty
);

  localparam int DEPTH = 32;
  localparam int INDEX = $clog2(DEPTH);

  // Timestamp of the event, the input timestamp less 26 plus the CFD offset.
  // The offset is added to the low four bits only, and pulse_listmode adds
  // their carry and the lag of 26 once for all channels, so the event leaves
  // with the upper bits of the input timestamp and the carry in bit 32.
  logic [4:0] stamp_low;

  assign stamp_low = 5'(timestamp[3:0]) + 5'(found26 ? offset26 : 4'd0);

  // distance from the previous pulse, held once it is past every inspection
  // interval; a run starts as far from any pulse
  logic [11:0] gap;
  logic        close26;

  assign close26 = gap < 12'(pileup);

  always_ff @(posedge clk)
    if (rst || !live26)
      gap <= 12'd2048;
    else if (cross26)
      gap <= 12'd1;
    else if (!gap[11])
      gap <= gap + 1'b1;

  // energy and completion samples
  //
  // A pulse is complete at sample u + max(K, I - 1, 16), once its energy
  // sample has passed and max(I, 17) samples after it.
  logic [11:0] now;

  always_ff @(posedge clk)
    if (rst)
      now <= '0;
    else
      now <= now + 1'b1;

  // queue of pulses, from push through energy and completion to the output
  logic [INDEX:0]   write_pointer;
  logic [INDEX:0]   done_pointer;
  logic [INDEX:0]   read_pointer;
  logic [INDEX:0]   occupancy;
  logic             full;
  logic             push;
  logic             complete;
  logic [11:0]      waited;
  logic [11:0]      span;

  logic [50:0]      entry;
  logic [11:0]      due;
  logic [6:0]       due_round;
  logic [11:0]      energy_due [DEPTH];
  logic [11:0]      done_due [DEPTH];
  (* ram_style = "distributed" *) logic marks [DEPTH];
  logic             mark;

  assign occupancy   = write_pointer - read_pointer;
  assign full        = occupancy[INDEX];
  assign push        = wanted26 && !full;
  assign span        = peak >= window ? 12'(peak) : 12'(window);
  assign waited      = now - done_due[done_pointer[INDEX-1:0]];
  assign complete    = done_pointer != write_pointer && waited < 12'd2048;

  assign entry = {timestamp[47:4], stamp_low[3:0], stamp_low[4], found26, close26};

  // The energy sample is kept as the round of 32 cycles in which its place is
  // looked at, with its position in the ring.
  assign due       = now + 12'(peak);
  assign due_round = due[11:INDEX] + 7'(write_pointer[INDEX-1:0] < due[INDEX-1:0]);

  always_ff @(posedge clk)
    if (push) begin
      energy_due[write_pointer[INDEX-1:0]] <= {due_round, due[INDEX-1:0]};
      done_due[write_pointer[INDEX-1:0]]   <= now + span + 12'(peak >= window);
      marks[write_pointer[INDEX-1:0]]      <= mark;
    end

  // energy samples
  //
  // Pulses fall due in another order than the queue's when the peak delay is
  // lowered in mid-run, so the energy is not taken at the head. The last 32
  // energies are kept in a ring, and each place of the queue is looked at
  // once every 32 cycles, when now is its index. A place whose energy sample
  // lies 0 to 31 samples back copies it from the ring in the next cycle,
  // which finds every pulse once, also pulses that fall due together. A place
  // pushed in the cycle it is looked at is due at once only for K = 0. A
  // taken place copies no more, because an event held at the output for
  // 4,096 cycles would otherwise see its sample come round.
  //
  // A place is taken while its copied bit differs from its mark. The push
  // sets the mark to the copied bit and the copy sets the copied bit to the
  // inverse of the mark, so each has one write port and fits distributed RAM.
  // A copy into the place pushed in the same cycle is dropped, because the
  // push must win.
  logic [16:0]      recent [DEPTH];
  (* ram_style = "distributed" *) logic copied [DEPTH];
  logic [INDEX-1:0] look_place;
  logic [6:0]       look_round;
  logic [INDEX-1:0] look_index;
  logic             look_mark;
  logic             look_fresh;
  logic             look_taken;
  logic             copy;
  logic             copy_write;
  logic             copy_flag;
  logic [INDEX-1:0] copy_place;
  logic [INDEX-1:0] copy_index;
  logic             head_ready;

  assign look_place = now[INDEX-1:0];
  assign look_fresh = push && write_pointer[INDEX-1:0] == look_place;
  assign {look_round, look_index} = energy_due[look_place];
  assign look_mark  = marks[look_place];
  assign look_taken = look_mark != copied[look_place];
  assign mark       = copied[write_pointer[INDEX-1:0]];
  assign copy_write = copy && !(push && write_pointer[INDEX-1:0] == copy_place);

  always_ff @(posedge clk)
    recent[now[INDEX-1:0]] <= {energy26, saturated26};

  always_ff @(posedge clk)
    if (rst)
      copy <= 1'b0;
    else
      copy <= look_fresh ? peak == '0 : look_round == now[11:INDEX] && !look_taken;

  always_ff @(posedge clk) begin
    copy_place <= look_place;
    copy_index <= look_fresh ? look_place : look_index;
    copy_flag  <= !(look_fresh ? mark : look_mark);
  end

  always_ff @(posedge clk)
    if (copy_write)
      copied[copy_place] <= copy_flag;

  // block RAM of the queue
  //
  // The upper 36 bits of an entry fill one memory and its low 15 bits a
  // second one, both written by the push and read at the head's place, where
  // they are steady while the fraction is divided. The energy keeps its own
  // write port in distributed RAM, written by the copy from the ring with
  // the copied bit beside it.
  (* ram_style = "block", no_rw_check *) logic [35:0] stamps [DEPTH];
  (* ram_style = "block", no_rw_check *) logic [14:0] tails [DEPTH];
  logic [17:0]      energies [DEPTH];
  logic [35:0]      head_upper;
  logic [14:0]      head_lower;
  logic             head_mark;
  logic [16:0]      head_taken;
  logic             head_copied;

  always_ff @(posedge clk)
    if (push) begin
      stamps[write_pointer[INDEX-1:0]] <= entry[50:15];
      tails[write_pointer[INDEX-1:0]]  <= entry[14:0];
    end

  always_ff @(posedge clk)
    if (copy_write)
      energies[copy_place] <= {copy_flag, recent[copy_index]};

  always_ff @(posedge clk) begin
    head_upper                <= stamps[read_pointer[INDEX-1:0]];
    head_lower                <= tails[read_pointer[INDEX-1:0]];
    head_mark                 <= marks[read_pointer[INDEX-1:0]];
    {head_copied, head_taken} <= energies[read_pointer[INDEX-1:0]];
  end

  assign head_ready = head_mark != head_copied;

  // Every copy of the copied bit must start equal, so the RAMs that hold it
  // are given their configuration value.
  initial
    for (int i = 0; i < DEPTH; i++) begin
      copied[i]   = 1'b0;
      energies[i] = '0;
    end

  // The CFD values of a pulse are written a cycle after its push, which keeps
  // the search of the CFD window off the queue's write. They are read only
  // once the pulse is complete, at least 17 cycles later.
  logic             value_write;
  logic [INDEX-1:0] value_place;
  logic [31:0]      value_pair;

  always_ff @(posedge clk)
    if (rst) value_write <= 1'b0;
    else     value_write <= push;

  always_ff @(posedge clk) begin
    value_place <= write_pointer[INDEX-1:0];
    value_pair  <= {before26, after26};
  end

  (* ram_style = "block", no_rw_check *) logic [31:0] values [DEPTH];

  always_ff @(posedge clk)
    if (value_write)
      values[value_place] <= value_pair;

  // a pulse that is not complete when the run ends is dropped
  always_ff @(posedge clk)
    if (rst) begin
      write_pointer <= '0;
      done_pointer  <= '0;
    end else if (!live26) begin
      write_pointer <= done_pointer;
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (complete)
        done_pointer <= done_pointer + 1'b1;
    end

  // pile-up with the next pulse
  //
  // The next pulse after the newest queued one writes its flag. Until then
  // the flag of the newest pulse reads as clear, so it is never initialized.
  logic             after [DEPTH];
  logic [INDEX-1:0] newest;
  logic             after_open;

  always_ff @(posedge clk)
    if ((cross26 || !live26) && after_open)
      after[newest] <= live26 && close26;

  always_ff @(posedge clk)
    if (rst || !live26) begin
      after_open <= 1'b0;
    end else if (cross26) begin
      after_open <= push;
      if (push)
        newest <= write_pointer[INDEX-1:0];
    end

  // cfd fraction, two quotient bits per cycle
  //
  // The quotient is taken to 12 bits, floor(before * 2048 / divisor), and
  // halved, so six double steps give the 11 bits of the fraction. An event
  // keeps its place until it moves to the output register, and the next one
  // is loaded into the divider in that cycle, from the following place.
  logic               holding;
  logic [2:0]         steps;
  logic [16:0]        divisor;
  logic [17:0]        remainder;
  logic [11:0]        quotient;
  logic               finish_held;
  logic               free;
  logic [INDEX:0]     load_pointer;
  logic               load;
  logic [15:0]        load_before;
  logic [15:0]        load_after;

  logic [18:0]        trial_first;
  logic               fits_first;
  logic [17:0]        remainder_first;
  logic [18:0]        trial_second;
  logic               fits_second;
  logic [17:0]        remainder_second;

  assign trial_first      = {1'b0, remainder} - {2'b00, divisor};
  assign fits_first       = !trial_first[18];
  assign remainder_first  = (fits_first ? trial_first[17:0] : remainder) << 1;
  assign trial_second     = {1'b0, remainder_first} - {2'b00, divisor};
  assign fits_second      = !trial_second[18];
  assign remainder_second = (fits_second ? trial_second[17:0] : remainder_first) << 1;

  assign finish_held  = holding && steps == '0 && free && head_ready;
  assign load_pointer = finish_held ? read_pointer + 1'b1 : read_pointer;
  assign load         = (!holding || finish_held) && load_pointer != done_pointer;

  // The values are read a cycle ahead of the load. While an event is held the
  // next load can only take the place after it, otherwise the head's place.
  logic [INDEX-1:0] value_read_place;
  logic [31:0]      value_read;

  assign value_read_place = holding ? read_pointer[INDEX-1:0] + 1'b1 : read_pointer[INDEX-1:0];

  always_ff @(posedge clk)
    value_read <= values[value_read_place];

  // c[z] lies in -65,407 to 0, so its low 16 bits are zero only for 0
  assign {load_before, load_after} = value_read;

  always_ff @(posedge clk)
    if (rst) begin
      holding      <= 1'b0;
      read_pointer <= '0;
      steps        <= '0;
      divisor      <= '0;
      remainder    <= '0;
      quotient     <= '0;
    end else begin
      if (finish_held)
        read_pointer <= read_pointer + 1'b1;
      if (load) begin
        holding   <= 1'b1;
        steps     <= 3'd6;
        divisor   <= {1'b0, load_before} - {load_after != '0, load_after};
        remainder <= {2'b00, load_before};
        quotient  <= '0;
      end else if (finish_held) begin
        holding <= 1'b0;
      end else if (holding && steps != '0) begin
        steps     <= steps - 1'b1;
        quotient  <= {quotient[9:0], fits_first, fits_second};
        remainder <= remainder_second;
      end
    end

  // output register, histogram update and counts
  logic [47:0] head_stamp;
  logic        head_carry;
  logic        head_found;
  logic        head_close;
  logic        head_piled;
  logic [15:0] head_energy;
  logic        head_saturated;
  logic [9:0]  fraction;

  assign {head_stamp, head_carry, head_found, head_close} = {head_upper, head_lower};
  assign {head_energy, head_saturated}                   = head_taken;
  assign head_piled = head_close || (after[read_pointer[INDEX-1:0]]
                                     && !(after_open && read_pointer[INDEX-1:0] == newest));
  assign fraction   = quotient[11] ? 10'd1023 : quotient[10:1];

  // The held event leaves as four words after a take, the type and channel
  // added by the side merge and the fourth word zero. The carry of the
  // timestamp's low bits rides in bit 16 of the first word, which the format
  // keeps at zero, and the producer completes the timestamp with it.
  logic [95:0] held;
  logic        taking;
  logic [2:0]  phase;

  assign free = !offer && !taking && phase[1:0] == '0;

  always_ff @(posedge clk)
    if (finish_held)
      held <= {12'd0, head_piled, head_saturated, head_found, head_carry, head_stamp,
               head_energy, head_found ? fraction : 10'd0, 6'd0};

  always_ff @(posedge clk)
    if (rst) begin
      offer      <= 1'b0;
      taking     <= 1'b0;
      phase      <= '0;
      word_valid <= 1'b0;
      word       <= '0;
    end else begin
      taking     <= take && offer;
      phase      <= {phase[1:0], taking};
      word_valid <= taking || phase != '0;
      word       <= ({32{taking}} & held[95:64]) | ({32{phase[0]}} & held[63:32])
                    | ({32{phase[1]}} & held[31:0]);
      if (finish_held)
        offer <= 1'b1;
      else if (taking)
        offer <= 1'b0;
    end

  always_ff @(posedge clk)
    if (rst) begin
      hist_valid      <= 1'b0;
      hist_bin        <= '0;
      completed       <= 1'b0;
      completed_piled <= 1'b0;
      lost            <= 1'b0;
      empty           <= 1'b1;
    end else begin
      hist_valid      <= finish_held && (!head_piled || hist_pileup);
      hist_bin        <= head_energy[15:5];
      completed       <= finish_held;
      completed_piled <= finish_held && head_piled;
      lost            <= wanted26 && full;
      empty           <= occupancy == '0 && !offer && !taking && phase == '0;
    end

endmodule
