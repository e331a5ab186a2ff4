Design review
=============

The architecture plan was reviewed before design work started, by readings that had only the requirements and the plan. Each reading worked concrete cases through the plan, recomputed its budgets and reported only faults that it could show with a failing case. A second review of the fixed plan added four cases. The plan was fixed for every finding. The table gives each failing case, its severity, the fix and the test or run that covers it, as the tests stand in tests/, model/tests/, model/murphi/ and tests/cases/.

The budgets that the review recomputed and that held are derived again in Specification, Sizes and margins.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 7 27 8 29 29

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Image select boots the golden copy. ``ecpmulti`` rewrites every boot address into one chain (0, golden, pulse), so a switch from the waveform image at 0 loads the golden waveform instead of the pulse image. The jump table lies in the last sector, outside the protected images, so erasing that sector removes the fallback.
     - critical
     - The flash is assembled by a project script from ``ecppack --bootaddr`` images (waveform and golden point at the pulse slot, pulse at 0) plus the jump table. The golden image sets a flag in the identifier. The flash window protects the jump-table sector with the two waveform images.
     - ``test_image_select_reboots_after_response`` and ``test_image_select_falls_back_to_golden`` (tests/top) run the top level with a flash model that follows the boot address on PROGRAMN, and a pulse image that fails to load falls back to the golden image. ``make flash`` assembles the flash with tools/flash_image.py and checks it: each slot read back with ``ecpunpack`` (device, boot address, multiboot), each slot equal to its own build packed at its boot address, the golden and waveform builds different, and the jump table to 0x200000. tests/tools/test_flash_image.py runs the script on a small design routed for the LFE5U-85F. The assembled flash passes, the flash that ``ecpmulti`` assembles from the same images fails on the waveform boot address 0x200000, and a golden slot holding the waveform image fails. On the full-size waveform and golden images (run record Flash assembly and boot-address check), ``make flash`` passes with compressed images, and ``ecpmulti`` cannot assemble them because it writes every image uncompressed. ``test_flash_window`` (tests/top) shows one refused erase in the waveform image. Refusals in the golden image and the jump-table sector, and the pulse slot left open, are not yet in a test.
   * - R2
     - Record and pretrigger at 4,096 samples. A trigger at sample 0 freezes buffer A, and a trigger at sample 1,000 freezes buffer B, which holds only 1,000 new samples, so its record carries 3,096 samples of B's previous record. About 4 % of events at 800 random triggers/s.
     - critical
     - A channel accepts a trigger only when its live buffer holds at least the pretrigger length of samples written since it went live. Otherwise the trigger is lost and counted.
     - Model: ``test_r2_no_stale_sample``, ``test_pretrigger_counts_only_samples_since_live`` and ``test_second_trigger_at_full_pretrigger_is_lost`` (model/tests). RTL: ``test_r2_pretrigger_needs_new_samples`` (tests/wave) runs ``variant_core`` against the model with two pulses 1,000 samples apart at full pretrigger, every sample compared, and triggers on either side of the limit.
   * - R3
     - A reset of one side of a crossing invents or loses transfers. The processing reset turns a buffer-ready toggle from 1 to 0, and ``sys_clk`` sees a record that does not exist. A register write that timed out leaves the toggle at odd parity and executes after the release with other data.
     - critical
     - Every crossing holds its far end in reset while its near end is in reset and releases both with equal toggles and empty pointers. The ``sys_clk`` side answers an error at once while the far end is in reset.
     - ``test_crossings_with_resets_and_drift`` (tests/common) runs ``toggle_xfer``, ``settings_copy``, ``status_bridge`` and both FIFOs under drifting clocks with resets of either side alone, against scoreboards. ``test_reset_mid_traffic_and_first_cycle_after_release`` and ``test_request_in_first_cycle_after_reset`` (tests/sdram) reset the event buffer in mid-traffic. At the top level, ``test_loss_aborts_the_event_and_resumes`` and ``test_settings_survive_the_loss`` (tests/top) stop the sample clock in mid-readout, check that the event in readout becomes a skip record followed by the new epoch marker and that the first read after recovery returns its own register, and ``test_soft_resets_alone_in_mid_traffic`` resets each domain of page 1 alone in mid-traffic.
   * - R4
     - A grant of 128 KiB is aborted after 40 KiB. The epoch marker is granted and committed next, and the commit pointer then covers the partial event.
     - critical
     - An aborted grant is committed as a skip record of the granted length, in order. Its header follows any queued words of the record through the write FIFO, and the commit pointer moves only when a record's last word is in the SDRAM.
     - ``make model``: ``dma`` holds (2,844,352 states) and ``dma_old`` fails with ``reader met a word never written``. ``test_r4_aborted_events_become_skip_records`` and ``test_protocol_case`` (tests/sdram) replay the directed cases ``dma_abort_then_commit``, ``dma_partial_event``, ``dma_skip_header_order`` and ``dma_commit_on_write`` through ``event_dma`` with an SDRAM model. ``test_abort_while_request_waits_behind_another_grant`` (tests/sdram) aborts a producer whose request waits behind another grant and finds its grant abandoned as a skip record. Both variants, the other record finished by its last word or by an abort, pass. At the top level, ``test_loss_aborts_the_event_and_resumes`` (tests/top) loses the sample clock in mid-event and parses only whole events.
   * - R5
     - Replay keyed on the last sequence number alone. A second client or a new run reuses number 1 and its write is answered from the cache without executing. A delayed copy of request 41 arriving after 42 runs again. A reset written by a register clears the sequence state, so every retry resets the unit again.
     - critical
     - Replay state per source (IP address and port) in serial-number arithmetic, a content match by CRC-32 for the cached response, stale status for older numbers, session tokens, replay state outside every reset, and a requested reset only after its response has left (Data formats, Sessions and replay).
     - ``make model``: ``bridge`` (one table entry) and ``bridge_equal`` (two) hold, ``bridge_old`` fails with ``request executed twice``. ``test_replay_rules_with_two_sources`` and ``test_protocol_case`` (tests/net) run the replay rules from two sources and every bridge case of tests/cases/protocol, ``bridge_reset_retry`` and ``bridge_reset_window`` among them, through the network unit. ``test_unit_reset_mid_traffic`` and ``test_unit_reset_retry_answered_from_cache`` (tests/top) reset the unit with a second source in flight and retry the reset write. ``test_requests_answered_after_a_unit_reset_with_a_second_source`` (tests/top) checks that every request is answered after a unit reset that dropped a second source's requests, and ``test_stale_frame_end_after_a_unit_reset`` (tests/net) places a stale frame end from before the reset right behind a new request. ``test_replay_rules_with_reordering_hosts`` (tests/top) sends duplicated, delayed and reordered requests of two source ports through the top level, the unit reset write with the other port's request right behind it and copies of the reset write among them, and checks every response against the replay rules applied in arrival order. ``test_receive_reset_request_is_answered_whole`` and ``test_receive_reset_stops_requests`` (tests/top) set the receive soft reset with operations behind the write, and find the request answered with every result and the next request unanswered.
   * - R6
     - Triggers on all 16 channels at 0, 0.30 and 0.60 ms. At 0.60 ms channels 11 to 15 still hold both buffers and event 3 is written with 11 records. A random run at 800/s gave 18 % partial events.
     - critical
     - An event is admitted only when every channel of its readout set can take a whole record, otherwise it is lost whole and counted. The builder reads one word of two samples per cycle and its writes go ahead of stream reads. Loss under random arrivals cannot reach zero with two buffers, so it is computed and recorded beside the periodic figure, which is zero.
     - Model: ``test_r6_whole_event_admission`` and ``test_periodic_triggers_lose_nothing_with_the_drain_estimate`` (model/tests). Reference model figures, waveform loss at 800 triggers/s: periodic 0 of 100,000, random 8.39 % at a drain of 470 us. RTL: ``test_r6_busy_channel_loses_the_whole_event`` (tests/wave) with a channel still taking post-trigger samples and with every buffer held by the event buffer. The long Verilator run with random coincident triggers that checks whole events and written plus lost equal to offered: not yet built.
   * - R7
     - Only the left and right banks have LVDS inputs, so the LVDS sample clock planned for a top bank cannot be placed, and nextpnr rejects a differential input there.
     - critical
     - The sample clock enters as a single-ended LVCMOS25 copy on ULC_GPLL1T_IN (A6), which leaves 60 side balls for the 56 SDRAM pins.
     - The pin plan checker (``make pins-check``, tests/flow/test_pinplan.py) refuses LVDS outside banks 2, 3, 6 and 7 and is seen to fail on broken plans. The whole waveform image with every pin of the pin plan has been placed and routed (run record First full-size place and route). Its clocks do not meet their targets yet.
   * - R8
     - Rise 1,023 with flat top 80 needs delay lines of 1,023 and 1,103 samples, but one DP16KD holds 1,024 x 18.
     - major
     - Rise plus flat top is limited to 1,024 samples (12.8 us). A write beyond it is refused, keeps both values and sets a sticky flag.
     - Model: ``test_r8_shaping_limit``, ``test_r8_longest_delay_lines`` and ``test_refused_write_keeps_the_previous_setting`` (model/tests). RTL: not yet built, the pulse channel is not built.
   * - R9
     - The plan counted only the FPGA and claimed 200 ns. With the ADC pipeline and the fast filter the total nears 500 ns. A measured offset between the sides that no circuit can measure was claimed, and the asynchronous FIFO start makes the latency L or L+1.
     - major
     - The budget starts at the ADC's analog input with the ADC latency marked as assumed, and the FPGA part is limited to 20 samples. It is 19 or 20 samples with the capture FIFO start at 3, because the landing registers of the samples and the crossings at the boundary of ``variant_core`` are the input register of the discriminator and a register whose masked OR drives the I/O register directly. Each capture FIFO starts at a fixed fill. The one-sample spread between the sides is a stated limit, with the sample PLL's phase shift as the remedy.
     - Budget: Specification, Timestamps and latencies (454 ns at most, assumed ADC pipeline). tests/wave/test_discriminator.py checks the 6-cycle latency from the channel input to ``crossing``, and tests/wave/test_wave_core.py the same 6 cycles from the ``samples`` port of ``variant_core``. The lane capture tests (tests/capture) check that the pins-to-samples latency stays within 11 sample periods and spreads by at most one period across realignments at different read clock phases. ``test_trigger_out_latency_over_realignments`` (tests/top) measures the waveform image from the converter model's sampling edge to the pin over three alignments at swept converter phases, against 500 ns and a spread of one sample, and ``test_trigger_out_once_per_tail_pulse`` checks the same limits on long tails. They measured 419.9 to 436.15 ns over 16 pulses on commit 8f34a10. ``make test-top-full`` runs the sweep over 20 realignments outside CI, and no result of that run is recorded yet. The same test on the pulse image: not yet built. The routed path from the sample PLL's output to the pin is 3.02 to 3.06 ns in both images of 9913906, seed 1, which leaves 46.94 ns of the 500 ns with the assumed ADC pipeline and the 19 or 20 samples of the present RTL (Timing budgets, Trigger-out).
   * - R10
     - The supervisor resets ``proc_clk`` after a lost sample clock, and thresholds and shaping settings held there return to their reset values when acquisition resumes.
     - major
     - Every setting lives in ``sys_clk`` and is copied into ``proc_clk`` continuously and again at every release of its reset.
     - RTL: ``test_r10_settings_survive_a_processing_reset`` (tests/wave) runs ``variant_core`` against the model before and after a processing reset with non-default settings. At the top level, ``test_settings_survive_the_loss`` (tests/top) writes a threshold while the sample clock is lost and compares the read-back and the events with the model after the resume.
   * - R11
     - Read capture without a phase-shifted clock: clock out 2.79 ns, tAC 5.4 ns, board 0.4 ns, input 1.2 ns, 9.78 of 10 ns.
     - major
     - The SDRAM clock is forwarded from a PLL output that leads ``sys_clk`` by 2.5 ns, and the interface has a budget (Timing budgets, SDRAM) with read setup 2.7 ns, read hold 2.9 ns and write hold 0.9 ns on assumed figures.
     - The SDRAM model checks tAC and tOH windows and every command timing (``test_model_read_timing_and_storage``, ``test_model_reports_each_broken_rule``, tests/sdram). ``test_read_capture_at_cas_latency`` (tests/sdram) and ``test_sdram_read_capture_at_part_timing`` (tests/top) run the SDRAM model at the part's latency, and the controller takes each read word at the edge that the budget uses. The routed I/O delays of seed 1 of both images of 9913906 are in the budget (``make io-budget``): read setup 2.85 ns, read hold 3.79 ns, write hold 1.95 ns, with every pip of the clock trees at nextpnr's default delay. Other seeds: not yet read.
   * - R12
     - A burst read of a 2 KiB page returns more than 1,472 bytes.
     - minor
     - A request whose results would exceed 364 words is refused whole with request status 2 and executes nothing.
     - Model: ``test_too_long_request`` (model/tests) at 363 and 364 burst words and at 183 and 182 reads. RTL: ``test_r12_oversized_requests_give_one_error`` (tests/net) sends a 512-word burst, a list of 182 reads behind a write and a 364-word burst, each answered once with status 2 and no write, and the largest requests that fit.
   * - R13
     - The relay rule of the links, applied to trigger-out, puts about five relays and a landing stage on the route from a right-side channel to the pin at the top left, and 16 assumed ADC samples plus 26 in the FPGA give 525 ns.
     - critical
     - Trigger-out is outside the relay rule. The crossings enter one OR register per side, which applies its own copy of the mask, and one LUT then drives the I/O register, so both sides and both images pass the same 8 registers from the channel input to the pin (Timing budgets, Trigger-out). The pin moves to the top centre if a routed run shows that the far side's route does not fit one ``proc_clk`` cycle.
     - ``test_trigger_out_latency_over_realignments`` (tests/top) and ``test_trigger_out_latency_of_both_images`` (tests/top_pulse) after the change, against 500 ns and a spread of one sample. The route of the far side in a routed image: not yet run.
   * - R14
     - A transmit reset during streaming empties the network's FIFO while the sender still counts its words as in use. A second reset with the FIFO full leaves no credits, and words still in the relays land as an event tail with no head.
     - critical
     - The event stream runs over a credit link that resets as a whole. Each end sends a flush through its relays while it is in reset and for one round trip after, the sender's credits restart at zero, and the receiver issues them again once both ends are up. A cut record is skipped to its end by the event buffer, and the packetizer drops the packet it was filling (Units and internal interfaces, Stream link).
     - ``tests/common/test_link_credit.py`` resets each end alone in mid-traffic with credits and words in flight, 300 pairs of resets in a row per case, at 0, 1 and 3 relays, and checks order, duplicates, invented words and the credit sum when idle. ``tests/top/test_top_link_resets.py`` resets the transmit domain twice in a row while streaming and checks every parsed event against the model and the packets' offsets and sequence numbers. ``tests/net/test_stream_cut.py`` and ``tests/sdram/test_record_skip.py`` cut each end alone.
   * - R15
     - The shell holds ``proc_clk`` logic, and with free stub registers its boundary registers are placed beside the shell and locked there, so the shell-alone run neither times ``proc_clk`` nor the real distances to the variant.
     - major
     - ``proc_clk`` at 92 MHz joins the shell-alone targets, the stub core's port registers are bound at the landing tiles of the site plan (``constraints/landing.csv``), and relays on links between shell and variant belong to the variant.
     - ``make shell-place`` reports every shell clock against its raised target (runs/shell_alone.rst, section Runs of the merged tree).
   * - R16
     - The right half has 72 MULT18X18D sites and the left half 81. With the network region around the DSP row at y 10 and shell regions on both sides of row 34, the right half keeps 43 multipliers outside the shell regions, in runs that hold six whole groups of six, against eight pulse channels.
     - major
     - Each half keeps at least eight whole channel groups (six MULT18X18D in one run of a row, and the channel's block RAM) outside the shell regions. The network region is drawn around the DSP row, and the site plan check refuses regions that leave fewer groups.
     - ``test_r16_regions_leave_the_right_half_six_pulse_groups`` (tests/flow) runs ``tools/site_plan.py check`` on the regions of commit 3973940 (``tests/cases/flow/site_regions_r16.csv``) and finds six pulse groups in the right half. On the committed regions, with the network region at x 30 to 95, the right half keeps eight groups and ``make site-plan-check`` passes (``test_committed_plans_and_landing_pass``).
   * - R17
     - A status read of a channel during a 45 us pause of the sample clock times out at 41 us, the decoder goes on to the next read of the request, and the answer that arrives at 45 us is taken as that read's datum, which the replay table then keeps.
     - major
     - Every access carries a tag, every answer returns the tag of its access, across the status bridges and the register port of the variant core too, and the decoder ends an access only on an answer with its own tag. Any other answer is dropped and counted in ``stale_answers`` (page 0). The request and the answer each pass a fixed number of registers (Units and internal interfaces, Register bus).
     - test: tests/top/test_top_late_answer.py. At the unit level, ``test_reset_requests_timeout_and_count`` (tests/top_units) runs the decoder with the group and page stages and a copy of the variant core's port. Pages answer after their timeout with the old tag, while a later access to another page or to the same page runs, and every later access returns its own datum with ``stale_answers`` counting each late answer. With the tag compare removed from the decoder, the test fails on the late answer's datum. ``test_crossings_with_resets_and_drift`` (tests/common) replaces and abandons status reads in flight and checks that every answer carries the tag of its own read.
   * - Case 1
     - A bit slip on one side, or a short dropout of its bit clock, moves the word boundary of the lanes. The frame clock was checked only during training, so the eight channels of that side would deliver wrong samples with no flag until the next realignment.
     - critical
     - Each side checks every frame word and its capture FIFO fill while running. A wrong frame word, an underflow or an overflow is handled as a clock loss. It is flagged, the event in progress is aborted, the lanes are realigned and a new epoch starts. A slip of one data lane alone leaves the frame word intact and is not detected, which is a stated limit.
     - ``test_bit_slips_are_flagged_and_realigned`` and ``test_lost_clocks_are_flagged_and_realigned`` (tests/capture) drive the converter model with bit slips and a stopped clock and check that each is flagged and the lanes realign. At the top level, ``test_frame_slip_is_flagged_and_realigned`` (tests/top) checks the flag and the realignment after a slip. Known miss: ``test_data_lane_slip_is_flagged_and_realigned`` fails as expected, since a slip of one data lane alone is not detected.
   * - Case 2
     - A copy of a session-open request, delayed in the network, arrives after the session's writes. Under the rule that an open resets the source's sequence state, the late copies of those writes look new and run a second time. An eviction that forgets a source allows the same.
     - critical
     - The unit hands out a token in answer to an open. An open with the entry's open number returns the same token and changes nothing, any other open starts a new token, only requests with the current token execute, and an evicted source gets status 3 and opens again.
     - ``make model``: ``bridge_old`` fails with ``request executed twice`` on the duplicated open, ``bridge`` holds with one table entry (eviction) and ``bridge_equal`` with two. ``test_protocol_case`` (tests/net) replays the directed cases ``bridge_duplicated_open``, ``bridge_open_retry`` and ``bridge_eviction_retry`` through the network unit.
   * - Case 3
     - During lane training the ADCs send a test pattern and the delays are swept, so the channels see pattern words and misaligned words. The discriminator reports crossings and trigger-out sends false pulses to chained units.
     - major
     - The channels run only after both sides are aligned, the ADCs send normal samples and both capture FIFOs are read. The first 1,024 samples of a run settle the baseline and report nothing, and trigger-out is held low while the channels do not run.
     - Model: ``test_nothing_is_reported_while_settling`` (model/tests). RTL: tests/wave/test_discriminator.py compares ``chan_discriminator`` with the model bit for bit, including large pulses during the 1,024 settling samples, none of which may be reported. ``test_nothing_before_the_baseline_settles`` (tests/wave) feeds training words with ``run`` low and large pulses inside the first 1,024 samples to ``variant_core`` and finds no event before sample 1,024. ``test_runs_start_on_normal_samples`` (tests/top and tests/top_pulse) holds every channel at code 0 through bring-up, a realignment and a recovery, with the converter model passing each test-mode change through its 16-sample pipeline, and finds every baseline of the waveform image at 0 and no trigger-out pulse in either image.
   * - Case 4
     - While the sample clock is lost, one rule said a status read of ``proc_clk`` times out after 4,096 cycles and counts as a bus timeout, and another said the ``sys_clk`` side answers an error at once while the peer is in reset. A host could not tell a lost clock from a hung page.
     - major
     - A status read of a domain held in reset ends at once with operation status 2 and is not counted. A setting write always succeeds and is copied at the release. Only accesses that no page ends count as bus timeouts.
     - ``test_unmapped_pages_time_out_and_peer_in_reset`` (tests/net) checks through the network unit that accesses no page ends time out and count once, and that a status read of a page whose far domain is in reset ends with status 2 and is not counted. At the top level, ``test_reads_while_the_clock_is_lost`` (tests/top) reads status while the sample clock is lost and finds status 2 at once with the timeout count unchanged.

Severity is critical when the case loses or corrupts data or makes the product unusable, major when a requirement is missed in a case that can be reached in operation, and minor when only an unusual request is affected and the host can avoid it.
