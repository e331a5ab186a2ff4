Timing closure of the waveform image
====================================

Every run below is ``make synth pnr VARIANT=waveform`` on a copy of the committed tree exported with ``git archive``, on the LFE5U-85F-8BG381 with router2, the static placer and seed 1 from ``constraints/seed``. The runs of this record also passed ``--detailed-timing-report`` to nextpnr (``PNR_OPTIONS`` on the make command line), which adds the arrival time at every net sink to the report and changes nothing else. The failing endpoints were grouped by their module from those arrival times. Clock figures are the routed maximum frequencies in MHz.

Starting point
--------------

Two runs of earlier trees gave the picture that every unit closes alone, and the full image loses its margin to the distance between units:

.. table:: Runs before the closure work

   ========= ========= ========= ========= ========= ========== ========== =========================================
   Tree      sys_clk   proc_clk  cap_l_clk cap_r_clk eth_rx_clk eth_tx_clk worst paths
   ========= ========= ========= ========= ========= ========== ========== =========================================
   79205a5   64.1      71.1      139.8     148.6     171.3      154.9      window setting to channel 15, bridge replay decision, capture reset
   b9965d8   73.9      68.3      128.5     162.2     144.3      171.1      page decode shared between pages, processing reset, capture reset
   ========= ========= ========= ========= ========= ========== ========== =========================================

The b9965d8 run had about 1,100 failing endpoints. Its worst paths were these::

   proc_clk  8.59 ns  acquisition.proc_rst_TRELLIS_FF_Q -> core.waveform.core.channel[0].unit.tracking[1]_LUT4_C_D_LUT4_Z
   cap_l_clk 4.69 ns  cap_l_reset.rst_out_TRELLIS_FF_Q -> capture_left.trainer.tries_LUT4_D_Z_LUT4_Z
   sys_clk   13.54 ns pg_addr[6] -> capture_left.control.accept ... network.regs.access ... capture_right.control.accept
             ... core.waveform.core.registers.local_access ... clock_registers.pg_rdata

The first two are single routes from a domain reset flop into the logic of a unit at the far side of the die. The sys_clk path runs through the decode logic of five pages. Every page took ``pg_addr`` from one register in the decoder (the variant copy of the address was merged into it), so the synthesis shared decode terms between pages and the access crossed the die several times in one cycle.

Reset copies and the window setting (d36dbc5)
---------------------------------------------

The first closure tree gave each channel its own register for the coincidence window, one cycle behind the global copy (the setting is quasi-static and ``settings_copy`` leaves its latency free), gave the lane trainer of each side a local reset register, and read the waveform status through a registered 8:1 select per side (``status_bridge`` takes the far data one cycle later, ``FAR_LATENCY`` 2). Both capture clocks closed. The processing and system clocks moved to the coincidence admission and to the register writes of the waveform page::

   proc_clk 3.84 ns core.waveform.core.coincidence.set2_TRELLIS_FF_Q -> ...fifo_room... -> admit_LUT4_Z
            2.86 ns admit_LUT4_Z -> core.waveform.core.coincidence.control[13].take_LUT4_Z
   sys_clk  6.59 ns acquisition.settings.transfer.src_hold_TRELLIS_FF_Q -> recovery.abort_LUT4_C -> ... builder.unread

The grouped endpoints showed about 1,000 failing sys_clk register enables in ``wave_registers`` (threshold 244, zero suppression 240, pretrigger 208, hold-off 192, record length 185), whose write decode reached the settings of all 16 channels in one cycle, and 116 failing coincidence control states behind the admission.

Page copies and processing reset copies (e061bee)
-------------------------------------------------

The decoder now registers one copy of the access for each shell page (``page_write``, ``page_addr``, ``page_wdata``, with ``keep`` so that the copies are not merged), and every waveform channel and the coincidence take a copy of ``proc_rst`` that asserts with it and releases one cycle later. The trainer's reset copy was changed to the same form. proc_clk closed at 82.1 MHz. sys_clk was then limited by the system reset itself::

   sys_clk 6.38 ns acquisition.settings.src_rst_TRELLIS_FF_Q -> sdram.rcd_count ... -> event_buffer.wr_req_LUT4_Z
           -> event_buffer.write_fifo ... memory.0.0_DOA17 (13.62 ns in all)

``event_dma`` gates its outputs with ``sys_rst`` combinationally, so the one reset flop of the domain, placed near the middle of the die, was on data paths of the DMA at the lower right.

Register write stage (c4804ae)
------------------------------

Waveform register writes now pass through one registered stage, with the channel and the field decoded one-hot and the limited values formed there, so the enables and data of the 16 channels' settings come from flops. A write takes effect one cycle later, which no access can see, because the next access reaches the page at least three cycles after the answer. The builder and the system end of each channel take copies of the channel reset, and the coincidence status counters and their clear follow the admission one cycle later.

The failing register enables disappeared (six left at 13.0 ns against about 1,000), and sys_clk rose to 75.2 MHz. The remaining sys_clk paths start at the system reset flop as before. proc_clk fell to 63.0 MHz and cap_l_clk to 134.0 MHz, on paths that these changes did not touch::

   proc_clk  5.73 ns core.waveform.core.coincidence.set2_TRELLIS_FF_Q_10 -> ...fifo_room... -> admit_LUT4_Z
             4.67 ns admit_LUT4_Z -> core.waveform.core.coincidence.events.write_LUT4_Z (15.87 ns in all)
   cap_l_clk 4.51 ns capture_left.trainer_rst_TRELLIS_FF_Q -> capture_left.trainer.tries_LUT4_D_Z_LUT4_Z

The admission is decided from 16 per-channel states and goes back to 16 channel command registers, which the placer pulls towards their channels, and to the write enable of the event queue in distributed RAM. The same logic gave 82.1 MHz in the previous run, so the placement of this loop varies by about 20 % from one netlist to the next. The trainer reset copy is a single register, and the trainer of one side spreads over up to half the die width.

System reset copies (7307ae5)
-----------------------------

The event buffer, the SDRAM controller, the marker writer and the variant core each take a copy of ``sys_rst`` that asserts with it and releases one cycle later. The path from the reset flop into the DMA disappeared, and sys_clk rose to 79.2 MHz, with both capture clocks above 165 MHz. The worst paths are now the variant page's answer to the decoder and, again, the admission::

   sys_clk  3.67 ns decoder.vpg_addr_TRELLIS_FF_Q_3 -> core.waveform.core.registers.write_channel ... status.req_valid
            ... status.abandoned ... decoder.active_LUT4_B -> decoder.rb_rdata_TRELLIS_FF_Q_3 (12.63 ns in all)
   proc_clk 4.25 ns core.waveform.core.coincidence.set2_TRELLIS_FF_Q_7 -> ...fifo_room... -> admit_LUT4_Z
            3.32 ns admit_LUT4_Z -> count_loss ... -> core.waveform.core.channel[6].unit.cmd_lost_TRELLIS_FF_Q

A status read of the waveform page decides in the same cycle, from the address, whether the access goes to the status bridge, and the bridge's ready answers that request combinationally (a read of a domain in reset ends at once). The decoder takes the page's ready into its own state, so the decode, the bridge and the decoder form one path across the die. The page copies of the shell pages do not cover this path, since the variant region keeps the decoder's own ``vpg_*`` registers.

Settled flags (8f22ab0)
-----------------------

The admission now reduces one registered flag per channel, ``settled``, which is registered from the next values of the channel's readiness and of the readout set and so always equals ``ready | ~set2``. One gate level leaves the admission path. In this run no admission path failed, and a single proc_clk endpoint inside channel 1 (the crossing age search, 3.59 ns of its route) set 73.1 MHz. sys_clk stayed at 73.4 MHz on the variant page's status decode into the decoder (519 failing endpoints, 64 of them ``rb_rdata``). cap_l_clk fell to 144.3 MHz. The spread between this run and the previous one, with one small change in the coincidence, is again placement.

Loss reports (867769d)
----------------------

The loss report to each channel (``cmd_lost``) only counts lost triggers in the channel's status, so it now comes one cycle after the admission from the registered loss and readout set. The admission no longer reaches any register beside a channel. proc_clk failed on 4 endpoints and sys_clk on 315::

   proc_clk 3.59 ns core.waveform.core.coincidence.pretrigger_b_TRELLIS_FF_Q_4 -> ...short_pretrigger... -> no_pretrigger ...
            3.99 ns ... -> core.waveform.core.coincidence.pretrigger_less_TRELLIS_FF_Q_138 (13.39 ns in all)
   sys_clk  2.64 ns event_buffer.read_fifo.rst_TRELLIS_FF_Q -> event_buffer.room_LUT4_A -> push -> abort
            ... -> event_buffer.skips_count (13.52 ns in all)

Results
-------

.. table:: Seed 1, routed maximum frequency in MHz, and sinks whose arrival exceeds the period

   ============ ======= ======== ========= ========= ========== ========== ================= ==================
   Tree         sys_clk proc_clk cap_l_clk cap_r_clk eth_rx_clk eth_tx_clk late sinks sys    late sinks proc
   ============ ======= ======== ========= ========= ========== ========== ================= ==================
   target       100     80       140       140       125        125
   b9965d8      73.9    68.3     128.5     162.2     144.3      171.1      not reported      not reported
   d36dbc5      72.2    73.2     159.1     190.3     148.0      171.7      2,350             166
   e061bee      73.4    82.1     156.6     180.9     164.7      167.9      1,714             0
   c4804ae      75.1    63.0     134.0     188.0     160.5      171.7      393               376
   7307ae5      79.2    75.1     175.3     183.5     167.9      159.7      267               68
   8f22ab0      73.4    73.1     144.3     168.1     155.5      162.5      519               1
   867769d      74.0    74.7     169.2     168.4     166.6      159.9      315               4
   ============ ======= ======== ========= ========= ========== ========== ================= ==================

No run had a hold violation, and every clock-domain pair stayed within its crossing bound (the largest was ``sys_clk`` to ``proc_clk`` at 8.92 of 10.00 ns in 7307ae5). The late-sink counts come from the arrival times of the detailed report without the setup time, so they are a measure of the spread and not nextpnr's own endpoint count.

Both capture clocks and both Ethernet clocks now pass on every run since 7307ae5. proc_clk passed once (e061bee, 82.1 MHz) and sys_clk never passed, so no run went on to ``make seeds``. The best figures are sys_clk 79.2 MHz (7307ae5) and proc_clk 82.1 MHz (e061bee).

Open causes
-----------

The figures move by up to 20 % between netlists that differ in one small unit, so the closure is limited by the placement of the waveform core rather than by single paths. The static placer spreads each waveform channel over up to 50 by 50 tiles and the coincidence unit over most of the upper half of the die (measured from the placed cells of the b9965d8 run). Channels of the left and right converters are not placed on their own halves.

The remaining sys_clk paths, each seen as the worst in at least one run:

* The variant page decides in the access's first cycle, from the address, whether the access is a status read, and the status bridge answers it combinationally, into the decoder's state (7307ae5, 8f22ab0). Registering the access inside the page needs a guard against a second access while the decoder's ``vpg_valid`` falls.
* The decoder takes every page's ready and read data into ``rb_rdata``, ``rb_status`` and ``bus_errors`` in the cycle the page answers (64 ``rb_rdata`` sinks in most runs).
* The DMA's registered statistics (``skips_count``) and FIFO levels, reached from the DMA's internal FIFO reset and the abort logic (867769d).

The remaining proc_clk paths are the record geometry of the coincidence (one channel per cycle into 16 places across the unit) and the crossing age search inside a channel.

What was not done: no run of seeds 2 to 4, no run of the pulse image, and no region constraints. nextpnr can constrain cells to regions from a Python script before placement, but whether the static placer of the flow honours them was not checked, and no floorplan of the two channel halves was tried.
