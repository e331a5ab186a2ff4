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

Registered boundary and unit fixes (fbd1b6a)
--------------------------------------------

The next tree carried the fixes at the cause of every path named above (Unit timing of the waveform image and the register path): the waveform page registers its access and answers from registers, the decoder registers each page's answer before one OR, the event buffer's push no longer includes the reset and its FIFO levels are registered, the coincidence forms its record geometry a cycle ahead, the crossing age is registered, and every channel reads its side's timestamp through a register of its own. The shell was synthesized once with the variant core as a black box and linked with the core (Shell netlist across images), every port of ``variant_core`` registered on both sides. The run was ``make synth pnr VARIANT=waveform`` on an export of fbd1b6a, without regions::

   cap_l_clk  121.95 MHz (FAIL at 140)   capture_left.trainer.lane_slip[6] -> lane[6].gearbox, 5.28 ns of route
   proc_clk    77.94 MHz (FAIL at 80)    channel[13].channel_rst -> channel[13].unit.tracking[0] (LSR), 6.12 and 4.49 ns of route
   sys_clk     73.53 MHz (FAIL at 100)   event_buffer.read_fifo.output_register.out_valid -> pop -> ram_pop
                                         -> read_address carry -> memory.0.0 (13.60 ns in 35 steps)

None of the paths fixed in the RTL came back. The worst paths are new routes of 3 to 7 ns between registers and logic of the same unit: a channel's reset register reaches logic across the die, the event buffer's read FIFO spreads its pop logic, and the lane trainer of the left side reaches its gearboxes. The linked netlist placed 57,696 LUT4 against 56,262 before, and its half-perimeter wirelength after the analytic placement was 361,000 against 328,000. Hold was met and every crossing stayed within its bound (largest ``proc_clk`` to ``sys_clk``, 8.35 of 10 ns).

.. table:: Seed 1, routed maximum frequency in MHz, trees of the boundary work

   ============ ======= ======== ========= ========= ========== ==========
   Tree         sys_clk proc_clk cap_l_clk cap_r_clk eth_rx_clk eth_tx_clk
   ============ ======= ======== ========= ========= ========== ==========
   target       100     80       140       140       125        125
   ae3c0cc      73.7    75.5     134.6     158.2     133.0      145.7
   fbd1b6a      73.5    77.9     122.0     164.3     156.7      145.1
   ============ ======= ======== ========= ========= ========== ==========

The ae3c0cc run (the tree of the previous record, flat synthesis) also failed two crossing bounds, both on reset synchronizer inputs: ``proc_clk`` to ``sys_clk`` at 10.93 of 10 ns (a channel's reset register to its record handshake) and ``sys_clk`` to ``cap_l_clk`` at 8.05 of 7.14 ns. They passed at fbd1b6a.

Placement regions and the lock
------------------------------

The floorplan's regions did not place on the full image with any placer (Placement regions and the shell lock): the static placer's legaliser ran 87 minutes without finishing, and the heap placer did not finish its first iteration in 40 minutes. A run of abf71f0 with the regions through the flow's hook (``--pre-place``, static placer) was stopped after 33 minutes in the legaliser. A heap run with the regions on the fbd1b6a netlist stopped after about 75 minutes::

   ERROR: Unable to find legal placement for cell '$nextpnr_CCU2C_565$CCU2_COMB0' of type 'TRELLIS_COMB'
          after 238489012 attempts, check constraints and utilisation.

A shell lock was written from the routed fbd1b6a run with ``tools/shell_lock.py write`` (26,624 shell cells, I/O cells included) and applied to the same netlist on seed 2, so that the placement check could compare the shell of two routed images whose variant cores were placed differently. The pulse image of a7af934 has the same shell netlist (one hash, 23,091 cells), so the lock applies to it unchanged. Each full run of a lock stopped nextpnr 0.11.1 with an assertion:

.. table:: Shell lock on the full waveform image, static placer, seed 2

   ============================================= ============================= ==================================================
   Lock applied by                               Cells bound before placement  Result
   ============================================= ============================= ==================================================
   ``ctx.bindBel`` on every shell cell (ae3c0cc) 25,958, 245 placed by the LPF ``slot == nullptr`` (arch.h:585) in the SA refinement
   ``BEL`` attribute (``cell.setAttr``)          26,379, 245 placed by the LPF placed, then ``bel != BelId()`` (arch.cc:282) while
                                                                               routing the edge clocks
   ``ctx.bindBel``, carry chains and distributed 20,406                        ``slot == nullptr`` (arch.h:585) in the SA
   RAM left free                                                               refinement
   ============================================= ============================= ==================================================

The first row is the run of Placement regions and the shell lock; the other two were made on the fbd1b6a netlist with fragments edited from the one that ``shell_lock.py fragment`` writes. The same fragments bind a small design without fault, so the failures depend on the size or the cell mix of the full image and were not isolated further. A locked pulse run of a7af934 with the ``BEL`` attribute was stopped after 30 minutes in the legaliser. No lock file is committed, and the placement check has not passed on two routed full images.

Reset fan-out, read FIFO and lane slip (0f03902)
------------------------------------------------

The three worst paths of fbd1b6a were fixed at their cause. Every block of a waveform channel takes its own kept copy of the channel reset, and data registers lose the reset, so the reset net of a channel drives 9 sinks instead of 207 (69c7f3b). The event buffer's read FIFO reads ahead into a register queue of three words from a registered read address (7e6c591). Each capture lane takes its slip setting from the trainer into a register next to its gearbox (0f03902). The run was ``make synth`` and ``make seeds VARIANT=waveform`` on an export of 0f03902, the four seeds side by side, without regions and without a lock. Each seed took 23 to 27 minutes of wall time.

.. table:: Routed maximum frequency in MHz, 0f03902

   ============ ======= ======== ========= ========= ========== ========== ====
   Seed         sys_clk proc_clk cap_l_clk cap_r_clk eth_rx_clk eth_tx_clk Hold
   ============ ======= ======== ========= ========= ========== ========== ====
   target       100     80       140       140       125        125
   1            81.7    74.6     129.0     168.2     155.3      173.2      0
   2            89.7    77.3     146.0     171.1     143.9      168.5      0
   3            91.4    83.0     143.1     173.0     136.8      170.8      0
   4            93.8    74.3     111.5     164.8     112.1      166.5      0
   fbd1b6a, 1   73.5    77.9     122.0     164.3     156.7      145.1      0
   ============ ======= ======== ========= ========= ========== ========== ====

No seed met every clock. Seed 3 missed only ``sys_clk``. Every crossing of constraints/crossings.csv stayed within its bound on every seed, the largest being ``sys_clk`` to ``proc_clk`` at 8.14 of 10 ns (seed 2). The placed design took 59,623 logic cells and 44,694 flip-flops. The worst paths are again routes of 3 to 5 ns between units, not deep logic::

   sys_clk,  seeds 1 and 2   network.stream.count -> event_buffer.read_fifo.pop -> event_buffer.stream_pop
                             (5.01 ns from (122,19) to (105,91)) -> read_reserved carry chain
   sys_clk,  seeds 3 and 4   decoder.copy[4].addr -> write decode -> network.regs.pg_rdata (9.1 ns of route)
   proc_clk, seeds 1 and 2   coincidence.fire2 -> fifo_room -> admit (5.24 ns) -> control[14].take
                             -> ready_taken (3.61 ns) -> control[14].chosen -> state
   proc_clk, seed 4          channel[13].settings.transfer.arrived -> dst_data clock enables (12.88 ns of route)
   cap_l_clk, seed 1         capture_left.fifo.wr_hold (61,3) -> write (47,33) -> memory WRE (52,60)

The event buffer's pop has to cross the die, because the network unit sits at the top and the SDRAM at the bottom, so the count of reserved FIFO words must take it from a register. The left capture FIFO was placed in the middle of the die, 50 columns from its pins, which only a placement region prevents.

The next two rounds of fixes at the ends of these routes, and their four-seed runs on 142fe59 and abb19ff, are in Routed paths of the waveform image. The runs with the shell lock are in Shell placement lock on the full images.

.. table:: Best routed figure per clock in MHz, trees after fbd1b6a

   ========= ======= ======== ========= ========= ========== ==========
   Tree      sys_clk proc_clk cap_l_clk cap_r_clk eth_rx_clk eth_tx_clk
   ========= ======= ======== ========= ========= ========== ==========
   target    100     80       140       140       125        125
   0f03902   93.8    84.2     149.4     173.0     157.0      175.0
   142fe59   99.1    78.9     145.8     171.9     154.2      170.6
   abb19ff   91.0    76.6     169.4     170.5     168.4      158.1
   ========= ======= ======== ========= ========= ========== ==========

Each figure is the best of the runs of its tree, the four seeds and, for 0f03902 and abb19ff, the locked runs of Shell placement lock on the full images, so one row does not describe one run.

Both images with the links and the site plan (458ffa9)
------------------------------------------------------

The tree of 458ffa9 carries the links of the plan (the event stream over a credit link, the tagged register bus with fixed stages, reset copies per unit, settings crossed once per group of four channels, timestamps through group registers, one trigger-out OR register per side, the two-level list-mode merge), the discriminator's restructured baseline loop, and the site plan of both images. No shell-alone run of its shell legalised (Shell placed alone, section Runs of the merged tree), so both images were placed without the shell lock: ``make pnr SHELL_LOCK=`` on seeds 1 to 4, static placer, router2, the site plan applied, eight runs side by side. Every block was on its planned site after routing.

.. table:: Routed maximum frequency in MHz, 458ffa9

   ================= ======= ======== ========= ========= ========== ========== ====
   Image, seed       sys_clk proc_clk cap_l_clk cap_r_clk eth_rx_clk eth_tx_clk Hold
   ================= ======= ======== ========= ========= ========== ========== ====
   target            100     80       140       140       125        125
   waveform, 1       94.8    83.7     176.9     169.6     163.2      170.7      0
   waveform, 2       95.7    80.1     147.0     162.0     166.9      160.5      0
   waveform, 3       91.3    82.6     141.9     173.0     183.0      153.2      0
   waveform, 4       90.3    81.3     154.3     173.3     170.9      159.5      0
   pulse, 1          91.5    84.7     164.4     152.9     165.6      169.1      0
   pulse, 2          92.3    79.3     159.8     164.3     187.7      148.9      0
   pulse, 3          84.9    85.4     137.1     164.4     178.6      169.8      0
   pulse, 4          81.1    88.0     145.4     167.5     159.3      164.9      0
   ================= ======= ======== ========= ========= ========== ========== ====

Every crossing of constraints/crossings.csv stayed within its bound in all eight runs, the largest being ``proc_clk`` to ``sys_clk`` at 6.46 of 10 ns (waveform, seed 3). Against the locked waveform runs of a8e3b5e (``sys_clk`` 77.3 to 86.3, ``proc_clk`` 79.8 to 83.9 MHz) ``sys_clk`` gained 4 to 13 MHz and ``proc_clk`` is met on every seed. The pulse image, which had routed only twice before (``proc_clk`` 64.9 and 67.0 MHz, Site plan), routed on all four seeds and met ``proc_clk`` on three.

Only ``sys_clk`` fails on every run, and ``cap_l_clk`` on pulse seed 3 and ``proc_clk`` on pulse seed 2. The worst ``sys_clk`` paths are all in the shell, and each starts at a shell register that the unlocked placer put far from the logic it drives::

   waveform, 1  sdram_reset.rst_out (56,27) -> sdram_rst (3.97 ns) -> SDRAM burst logic (72,64) -> (64,83)
   waveform, 2  buffer_reset.rst_out (86,19) -> buffer_rst (4.43 ns) -> variant_producer entries (60,62)
                -> event_buffer abort and close_record -> event_buffer.granted enable
   waveform, 4  buffer_reset.rst_out (108,29) -> buffer_rst (4.28 ns) -> event_buffer.abort (72,68)
                -> skip_pending (63,16) (3.45 ns)
   waveform, 3  core.waveform.core.registers.write_data[1] (58,42) -> (33,24), 10.56 ns of route
   pulse, 1     capture_right.control.select_to_cap (73,41) -> aligned logic (103,41) -> (68,40)
                -> override_valid reset (90,29)
   pulse, 4     capture_right.control.select_to_cap (73,43) -> (99,42) -> (67,41) -> reg_error reset (113,86)

The reset copies of the event buffer and the SDRAM controller, and the right capture side's control, belong to shell regions that only the shell-alone placement applies; placed freely they lie 40 to 90 tiles from the logic that reads them synchronously. The waveform page's write data of seed 3 is the one variant path. The next step is therefore the shell lock of the plan, which needs a shell-alone run of this shell that legalises, and the reset copies used as synchronous resets in logic (``buffer_rst`` into the producer boundary's queue read, ``sdram_rst`` into the burst logic) taken out of that logic.

A lock was first written from waveform seed 1 of this tree (d8cce71) so that ``make pnr`` would run with the present shell. After the capture regions were widened, the shell placed alone legalised (Shell placed alone, runs 27 and 28), and the committed lock comes from that run instead (f2d1c6f). The site plans and landing tiles were written again around its block RAMs, so they differ from the plans of the runs above; those runs used the plans of 458ffa9.

With the lock of the shell placed alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both images of f2d1c6f were then placed with that lock and the site plan (``make synth pnr``, seed 1 of each, and seed 2 of the waveform image). Every shell cell was bound, and the shell placement check found the two routed images identical::

   placement_compare: 28859 and 28859 shell cells, 28859 on the same BEL, 0 moved, 0 only in the first,
   0 only in the second

.. table:: Routed maximum frequency in MHz, f2d1c6f with the lock of the shell placed alone

   ================= ======= ======== ========= ========= ========== ========== ====
   Image, seed       sys_clk proc_clk cap_l_clk cap_r_clk eth_rx_clk eth_tx_clk Hold
   ================= ======= ======== ========= ========= ========== ========== ====
   target            100     80       140       140       125        125
   waveform, 1       89.9    81.4     165.2     182.1     166.4      160.2      0
   waveform, 2       104.4   79.1     171.4     178.1     179.0      142.8      0
   pulse, 1          85.8    80.1     175.9     156.7     170.7      124.7      0
   ================= ======= ======== ========= ========= ========== ========== ====

Every crossing stayed within its bound in the three runs, the largest ``proc_clk`` to ``sys_clk`` at 7.11 of 10 ns (waveform, seed 2). Each image placed and routed in about 14 minutes, against 25 to 60 minutes without the lock. Waveform seed 2 is the first run of any tree to meet ``sys_clk`` (104.4 MHz); it missed ``proc_clk`` by 0.9 MHz on the coincidence's admission, from channel 14's control at (91, 25) through ``settled_next[14]`` to the central admission at (47, 50), 4.82 ns of route in one hop (the path that keeps ``wave_core`` below its third of margin alone). ``proc_clk`` is met on seed 1 of both images; ``eth_tx_clk`` of the pulse image missed by 0.3 MHz. The worst ``sys_clk`` path of each image now lies in the variant core, not the shell: in the waveform image one bit of the waveform page's write data at (61, 50) reaches the coincidence's multiplicity register at (30, 9) over 10.73 ns of route, and in the pulse image the variant port's request at (74, 48) reaches the pulse page's read select and its copies of the refusal counts (9.83 ns of route in five hops). Both are settings or status registers that the static placer put far from the page that writes or reads them, which the settings tree of the plan (one register stage per group) does not yet cover for the global page registers.

What was not run: seeds 2 to 4 of the pulse image and seeds 3 and 4 of the waveform image with the lock. A second commit moved ``build`` before they could start, and their synthesis was stopped.

Both images after the port-level mends (7449ab4)
------------------------------------------------

The mends of the receive buffer, the MDIO read, the recovery causes, the stable flag, the power-up reset, the start of a run, the status after a loss, the lane override, the edge-clock restart, the marker's wait, the cut record, the deferred ``fast_length`` and ``shaping`` and the pulse energies in any queue order changed the shell and both variant cores. The shell was placed alone again and locked (Placement of the shell alone, runs 30 and 31), the site plans were found unchanged (``make site-plan-current``), and both images were placed and routed with the lock and the site plan on seeds 1 and 2 with ``make seeds``, the golden image on seed 1 with ``make synth pnr VARIANT=waveform GOLDEN=1``. Each run took 40 to 50 minutes, most of it in the static placer's legaliser, with nine other jobs on the machine.

.. table:: Routed maximum frequency of 7449ab4 in MHz, with the lock and the site plan

   ============ ==== ======= ======== ========= ========= ========== ==========
   Image        Seed sys_clk proc_clk cap_l_clk cap_r_clk eth_rx_clk eth_tx_clk
   ============ ==== ======= ======== ========= ========= ========== ==========
   target            100     80       140       140       125        125
   waveform     1    85.2    68.7     180.1     142.8     165.6      144.9
   waveform     2    86.6    78.7     183.0     172.1     160.6      141.0
   golden       1    85.2    68.7     180.1     142.8     165.6      144.9
   pulse        1    80.1    77.0     173.3     170.3     141.7      143.4
   pulse        2    82.5    71.2     176.1     170.6     161.9      141.5
   ============ ==== ======= ======== ========= ========= ========== ==========

Hold had 0 violations in all five runs, every crossing stayed within its bound (largest ``sys_clk`` to ``proc_clk``, 6.61 of 10 ns, pulse seed 2), every planned block was on its site, and the 28,917 shell cells sat on the same BEL in the waveform and pulse images of seed 1 (``tools/placement_compare.py``). The golden image routed to the same figures as the waveform image of seed 1.

Every worst path is in a variant core and is made of one or two long routes:

* waveform seed 1, ``proc_clk``: the coincidence's status select drives one LUT of channel 4 that the synthesis shares across the channels' status read data, and its output travels 10.76 ns to channel 3 (14.55 ns in all, 13.80 in routes);
* waveform, ``sys_clk``: the waveform page's write data to a setting register, 11.35 ns of route;
* pulse, ``sys_clk``: the variant port's request through the pulse page's read select (4.05 to 4.10 ns on ``read_channel``) to the refusal copies, 10.5 to 10.7 ns of route, as on f2d1c6f;
* pulse seed 1, ``proc_clk``: a histogram's host read valid placed 38 tiles from its histogram (6.43 ns); seed 2: the energy ring that now lets a pulse take its own energy sample, whose place lookup and due-sample compare cross a channel's area (11.34 ns of route).

Against the locked runs of f2d1c6f (waveform ``sys_clk`` 89.9 and 104.4, pulse 85.8) every image lost ``sys_clk`` and ``proc_clk``. The pulse image packs 70,738 LUT4 (85 % of the device) against 65,714 before, with the energy ring of each event queue, and its placement is denser. No layout fix was made in this run, so none is in the tree.

What failed or was not checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* No run meets ``sys_clk`` or ``proc_clk``; every other clock is met on every run.
* Seeds 3 and 4 were not run.

Registers on the worst paths of 7449ab4
---------------------------------------

None of the worst paths above was made by a port-level mend. The diff from f2d1c6f to 7449ab4 in the waveform and variant files and in ``pulse_core`` adds the cut record and the drained flags, and touches neither the status read, nor the page writes, nor the pulse page, nor the window read. Each path is a register or a shared LUT whose sinks lie across the die, which the placer of the larger netlist put at one end:

* waveform ``proc_clk``: synthesis decodes ``status_select`` once, in a LUT placed in channel 4 (``discriminator.baseline_LUT4_B_Z_LUT4_Z``) whose output feeds 197 ``status_data`` LUTs of all 16 channels, while ``status_select[0]`` loads 547 sinks;
* waveform ``sys_clk``: ``write_data`` of the page is one register with 57 sinks, the settings of all 16 channels and the global registers;
* pulse ``sys_clk``: ``read_channel`` is a LUT of ``vpg_valid`` and the page's channel, and loads the read address of 50 distributed RAM cells, as on f2d1c6f;
* pulse ``proc_clk``, seed 1: ``host_read[14]`` has 17 sinks, all in the histogram's issue logic.

The fan-outs are those of the synthesized ``variant_core`` of 7449ab4. Every path now ends at a kept register placed beside its users. Each channel and the coincidence register the status select and decode it themselves, and the status bridge takes the word a cycle later. The page writes reach each group of four channels through a kept stage of the group, and the units take the global settings from a kept copy of the page's registers. The pulse page registers a read before it reads its distributed RAM and answers a cycle later, and each histogram takes the window read from a kept register of its own. Writes keep their timing on the pulse page and move by one cycle on the waveform page, far inside the two round trips of the copy.

.. table:: Units out of context in MHz, before on an export of 5c9adfe, after on the files of 31ce310

   ==================== ======== ====== ====== ====== =============================================
   Unit                 Clock    Target Before After  Worst path after
   ==================== ======== ====== ====== ====== =============================================
   ``wave_registers``   sys_clk  133    174.1  186.6
   ``pulse_registers``  clk      133    153.9  174.7
   ``wave_channel``     proc_clk 107    135.2  137.2
   ``wave_channel``     sys_clk  133    169.8  178.6
   ``wave_coincidence`` proc_clk 107    122.3  113.3  buffer control of one channel, as before
   ``wave_coincidence`` sys_clk  133    213.4  244.7
   ``wave_core``        proc_clk 107    102.2  96.1   ``control[5].freed`` to ``admission[10]``
   ``wave_core``        sys_clk  133    120.8  130.7  ``abort`` register to ``builder.unread``
   ==================== ======== ====== ====== ====== =============================================

Every run is ``tools/ooc.sh`` as ``make ooc`` calls it, with ``CLOCKS="proc_clk=107 sys_clk=133"`` for the units with both clocks, static placer and default seed. No run had a hold violation. The paths named above start or end at unit ports, so the figures do not show them, and the ``wave_core`` figures move with the placement of the admission, which none of these changes touches (9.79 ns before, 10.40 ns after, from a channel's ``freed`` register to a settled copy). ``wave_core`` stays a listed miss in both clocks. ``make synth VARIANT=waveform`` gave 53,069 LUT4 and 46,519 FF against 52,976 and 46,094, and the shell netlist kept the hash of 7449ab4, so the committed lock applies.

What was not checked: ``pulse_core`` and ``pulse_histogram`` were not run out of context (a ``pulse_core`` run has never finished), and the pulse image was neither synthesized nor placed. A ``make pnr VARIANT=waveform SEED=1`` of this netlist with the lock and the site plan was stopped after 22 minutes, still in the static placer's strict legaliser (48,556 cells), so the effect on the routed image is not measured. The energy ring of pulse seed 2 is in a file outside these changes.

Both images after the override and size mends (ddffc44)
-------------------------------------------------------

The tree of ddffc44 carries the registers of the section above, a smaller energy copy in ``pulse_events`` (copy flags in distributed RAM, the look as a compare of the 32-cycle round, the completion sample as one sum) and the lane override that steps the delay from its present value. The shell changed with the override, so it was placed alone again and locked (Placement of the shell alone, run 36). ``make full`` ran on a clean clone of ddffc44 with an empty build folder, starting at 05:34: the three netlists side by side, then the nine place and route runs with every simulation of the release at once, static placer, router2, the lock and the site plan. The strict legaliser took about 50 minutes on each waveform run and under 10 on each pulse run, with about 25 jobs on 15 cores.

.. table:: Routed maximum frequency of ddffc44 in MHz, with the lock and the site plan

   ============ ==== ======= ======== ========= ========= ========== ==========
   Image        Seed sys_clk proc_clk cap_l_clk cap_r_clk eth_rx_clk eth_tx_clk
   ============ ==== ======= ======== ========= ========= ========== ==========
   target            100     80       140       140       125        125
   waveform     1    95.8    78.0     173.0     173.2     167.0      149.7
   waveform     2    100.1   80.8     177.3     150.5     143.3      145.8
   waveform     3    103.6   73.0     173.4     176.1     173.7      142.2
   waveform     4    94.5    78.9     161.0     173.5     147.1      148.4
   golden       1    95.8    78.0     173.0     173.2     167.0      149.7
   pulse        1    \-      \-       \-        \-        \-         \-
   pulse        2    85.5    79.9     149.6     147.9     164.7      148.8
   pulse        3    93.3    71.2     177.0     165.8     153.7      145.8
   pulse        4    91.5    80.4     165.4     157.8     180.0      148.1
   ============ ==== ======= ======== ========= ========= ========== ==========

Pulse seed 1 has no figures because it did not route. Waveform seed 2 is the first run of any tree to meet every clock. Hold had 0 violations in the eight routed runs, every crossing stayed within its bound (largest ``sys_clk`` to ``proc_clk``, 7.00 of 10 ns, pulse seed 2), and every planned block was on its site. The router of pulse seed 1 did not converge: its overuse fell to 511 wires at iteration 24 and then rose to 9,447 at iteration 106, when the run was stopped by hand at 07:19 after about 75 minutes of routing. The waveform image placed 58,886 LUT4 and the pulse image 69,404 (83 % of the device) against 70,738 on 7449ab4.

.. table:: Against the runs before and after the port-level mends, same seeds, MHz

   ================ =============== =============== =============== ===============
   Image, seed      sys_clk before  sys_clk now     proc_clk before proc_clk now
   ================ =============== =============== =============== ===============
   waveform, 1      89.9, 85.2      95.8            81.4, 68.7      78.0
   waveform, 2      104.4, 86.6     100.1           79.1, 78.7      80.8
   pulse, 1         85.8, 80.1      not routed      80.1, 77.0      not routed
   pulse, 2         82.5            85.5            71.2            79.9
   ================ =============== =============== =============== ===============

The first figure of each "before" cell is f2d1c6f, the second 7449ab4. Every figure of 7449ab4 was raised, but waveform seed 1 stays below f2d1c6f in ``proc_clk`` and waveform seed 2 below it in ``sys_clk`` while meeting its target, and pulse seed 1 did not route. The worst paths are again single long routes:

* waveform seed 1, ``proc_clk``: channel 0's discriminator, from ``x0`` at (60, 8) through a LUT of ``polarity_p`` placed at (11, 75) and back to ``v1`` (11.30 ns of route in 12.81);
* waveform seed 1, ``sys_clk``: the builder's queue write to the enable of ``written`` (8.78 ns of route);
* pulse seed 2, ``proc_clk``: the list mode's ``dump_allow`` through the window issue to histogram 13 (11.04 ns of route); ``sys_clk``: the pulse page's ``read_offset`` through the window channel select to ``local_data`` (10.04 ns);
* pulse seed 3, ``proc_clk``: channel 1's restorer, ``level`` to ``step`` (11.88 ns of route).

The other targets of ``make full`` on the same clone:

.. table:: Release targets of ddffc44

   ============================= ===================================================================================
   Target                        Result
   ============================= ===================================================================================
   ``pins-check``                pass
   ``site-plan-check``           pass
   ``floorplan-check``           fails on the channel-group estimate (README known issue 5)
   ``shell-place``               run 36 again, the same figures and the same 13 cells outside their regions
   ``netlist-smoke-images``      waveform 2 passed (4,154 s), pulse 1 passed (3,582 s)
   ``four-state``                4 passed (3,116 s)
   ``rate``                      periodic 200 and 3,200 events written of as many, 106.19 and 106.37 MB/s of UDP
                                 payload; Poisson 30 of 383 lost (7.83 %), no partial event
   ``rate-pulse``                20 ms periodic 80,000 of 80,000 written, Poisson 0 lost with 3,297 merged; 5 ms
                                 with all 16 histograms dumped 0 lost (912.6 and 865.2 us from command to last record)
   ``coverage``                  94 passed, 1 known miss, 2 errors: the build of the pulse coverage testbench passed
                                 its 900 s limit twice on the loaded machine; run again alone, below
   ``flash``, ``io-budget``,     not reached, because they read pulse seed 1; run by hand on waveform seed 1 and
   ``placement-check``           pulse seed 2, below
   ``shell-check``,              not reached; ``make shell-check`` runs in CI, and ``make site-plan-current``
   ``site-plan-current``         passed on the same netlists before the run
   ============================= ===================================================================================

By hand on the routed images of this run: ``tools/placement_compare.py`` found 29,169 of 29,169 shell cells on the same BEL in waveform seed 1 and pulse seed 2; ``tools/flash_image.py assemble`` and ``check`` with the waveform and golden images of seed 1 and the pulse image of seed 2 passed (6 ``ecppack``/``ecpunpack`` runs, golden and waveform slots differ in 2 configuration lines, smallest slot margin 325,062 bytes, pulse); ``tools/io_budget.py`` on the same two images gave no budget under zero, with the smallest margins of 7449ab4 (ADC lane eye +/- 0.33 ns, flash MISO setup 0.37 ns in the pulse image and 0.79 in the waveform image, RGMII transmit skew 0.37 ns, RGMII receive 0.45 ns, trigger-out 46.94 ns). doc/gen/io_budget.rst was not written again, because ``make io-budget`` takes seed 1 of both images.

What failed or was not checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The committed seed (1) misses ``sys_clk`` and ``proc_clk`` in the waveform image and did not route in the pulse image, and no pulse run meets every clock.
* ``make full`` did not finish: it was stopped with pulse seed 1 still routing, so its last stage did not run, and the flash, interface budget and placement checks above were made by hand on pulse seed 2.
* No layout fix or ECO was made, so none is in the tree.
