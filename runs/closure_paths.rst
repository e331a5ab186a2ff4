Routed paths of the waveform image
==================================

The four seeds of 0f03902 missed ``sys_clk`` on every seed, ``proc_clk`` on three, ``cap_l_clk`` on two and ``eth_rx_clk`` on one (Timing closure of the waveform image, section Reset fan-out, read FIFO and lane slip). Their worst paths are long routes between a register and logic of the same path, not deep logic. Each one was fixed in the RTL where the route starts or ends, so that a wire that must cross the die runs from a register to a register, or the decision that feeds a broadcast is formed from registers beside each of its sinks. No placement region and no shell lock were used.

Paths of 0f03902
----------------

The run was ``make synth`` and ``make seeds VARIANT=waveform`` on an export of 0f03902, the run of Timing closure of the waveform image. nextpnr prints one critical path per clock. The longer routes behind it were read from the routed netlists with ``tools/route_spans.py``, which gives the distance in tiles from each net's driver to its farthest sink. The grid is 127 by 96 tiles.

.. table:: Worst path per failing clock, 0f03902

   ====== ========== ====== ========================================================================
   Seed   Clock      MHz    Worst path
   ====== ========== ====== ========================================================================
   1      sys_clk    81.7   ``network.stream.count`` -> read FIFO ``head_valid`` -> ``pop`` ->
                            ``event_buffer.stream_pop`` (5.01 ns, (122,19) to (105,91)) ->
                            carry chain into ``read_reserved``
   1      proc_clk   74.6   ``coincidence.fire2`` -> ``fifo_room`` -> ``admit`` (5.24 ns) ->
                            ``control[14].take`` -> ``ready_taken`` (3.61 ns) -> ``chosen`` -> ``state``
   1      cap_l_clk  129.0  ``capture_left.fifo.wr_hold`` (61,3) -> 2.89 ns -> ``write`` LUT (47,33)
                            -> 4.02 ns -> ``memory`` DPRAM WRE (52,60)
   2      sys_clk    89.7   the same pop into ``read_reserved`` (4.65 ns, (120,16) to (115,93))
   2      proc_clk   77.3   ``coincidence.fifo_room`` -> ``admit`` (3.62 ns) -> ``control[12]``
                            (4.47 ns) -> ``state``
   3      sys_clk    91.4   ``decoder.copy[4].addr`` -> write decode -> ``network.regs.pg_rdata``
                            (9.11 ns of 10.94 ns in routes)
   4      sys_clk    93.8   the same page 4 read (9.01 ns of 10.66 ns in routes)
   4      proc_clk   74.3   ``channel[13].settings.transfer.acknowledge`` -> ``arrived`` (12.34 ns,
                            (96,77) to (17,87)) -> 74 clock enables of ``dst_data``
   4      cap_l_clk  111.5  ``capture_left.trainer_rst`` (100,9) -> 4.13 ns -> trainer state logic
                            -> 2.66 ns -> ``trainer.gear_slip`` reset input (85,2)
   4      eth_rx_clk 112.1  ``network.mac_rx.state`` -> frame state logic -> ``payload_crc`` enables
                            (7.09 ns of 8.92 ns in routes)
   ====== ========== ====== ========================================================================

Seeds 2 and 3 met ``cap_l_clk`` (146.0 and 143.1 MHz) on the same trainer paths as seed 4, into ``delay_move`` and ``gear_slip``. Seed 3 met ``proc_clk`` at 83.0 MHz on the baseline update inside one discriminator (12.04 ns, 9.07 ns of it in routes).

The longest nets driven by logic were the same on all four seeds: the arrival enable of the settings copy of one channel, which loads 74 registers of that channel's settings, spanned more than 90 tiles for 6 to 10 channels on each seed, at most 135, 143, 132 and 139 tiles on seeds 1 to 4. The settings go to both the channel and the coincidence, which the placer puts far apart. Inside the channels, the ring write address and write enable reached block RAM across the die (up to 127 tiles), and on seed 2 the reset inputs of 77 registers of one discriminator, driven by a gate of its live flag, spanned 165 tiles. These are the spread of one channel over the die, which only a placement region prevents.

First round of fixes
--------------------

.. table:: Fixes of the paths of 0f03902, one commit each, with the unit placed and routed alone before (0f03902) and after

   ======= ==================== ============================================== ============ =========== ==========
   Commit  Unit                 Change                                         Command      Before MHz  After MHz
   ======= ==================== ============================================== ============ =========== ==========
   83f5af9 ``event_dma``        the stream pop returns its reserved read FIFO  ooc 133      156.6       158.8
                                place a cycle later, from a register
   d63214f ``wave_coincidence`` each channel forms the admission from kept     ooc 107/133  119.0,      104.4,
                                copies of the settled flags, fire and room                  213.2       234.1
   10ae873 ``lane_side``        the capture FIFO's memory write enable is a    capture      198.7       194.9
                                register formed from the request a cycle       timing 187
                                ahead
   a861779 ``net_regs``         a read registers a one-hot select, the word    ooc 133      247.1       228.1
                                is taken a cycle later
   833d224 ``lane_side``        each lane registers the trainer's delay        capture      194.9       181.4
                                controls, the gearbox phase its slip request   timing 187
   d770249 ``wave_core``        each channel's copied settings land in         ooc 107/133  92.4,       91.3,
                                registers without an enable                                 109.7       110.8
   ======= ==================== ============================================== ============ =========== ==========

Where a cell holds two figures, they are ``proc_clk`` and ``sys_clk``. ``ooc`` is ``tools/ooc.sh <unit> <MHz>``, the command of ``make ooc``, with ``CLOCKS="proc_clk=107 sys_clk=133"`` for the units with both clocks, each on a ``git archive`` copy of the tree before the fix with the changed files added, and the figure before is that of the tree before the fix. ``capture timing`` is ``make capture-timing``, which places ``lane_side`` alone on the ADC A pins with the capture clock at 187 MHz. A third of margin is 107 MHz for ``proc_clk``, 133 MHz for ``sys_clk`` and 187 MHz for the capture clocks. Out of context a unit is placed compactly, so these figures cannot show the routes across the die that the fixes remove, and a fix that moves logic behind a register often shows a new worst path inside the unit.

The event buffer's pop has to cross the die, because the network unit sits at the top and the SDRAM with the command logic at the bottom. The reservation count now takes the pop from a register, so it frees a place of the read FIFO one cycle late and never early.

The coincidence admission is decided from the settled flags of all 16 channels and selects the next state of each of them in the same cycle, so one central gate had routes into and out of the whole unit. Each channel now keeps its own copies of the 16 settled flags and forms the admission beside its own state registers. The central admission remains for the event queue and the counts, and the admission is the same cycle by cycle.

The capture FIFO's write enable was formed from the FIFO hold, the full flag and the gearbox strobe in front of 28 distributed RAM cells. ``lane_side`` now gives the request of the next cycle, and the FIFO registers the memory's enable from it. The pointers move in the same cycles, so the pins-to-samples latency did not change: the latencies that ``tests/capture`` reads from its testbench were 125.64 to 134.1 ns before and after. A first version that wrote the memory a cycle after the pointer moved failed ``test_slips_and_lost_clocks_are_flagged_and_realigned``: when the bit clock stopped, the last word before it was never written, and the reader took the word 16 places older (side 0, sample 104196, 0x16f4 where the converter sent 0x1704). A version that wrote the memory on every request was dropped without a run, because a full FIFO can hold 16 words and that write would replace the oldest unread one.

The network page decoded the address in the cycle of the access and selected one of 23 registers into ``pg_rdata``, sharing the decode with the write enables of its settings. It now registers a one-hot select and answers two cycles after ``pg_valid`` rises (Units and internal interfaces, section Register bus). Its figure alone fell, because the decode from the ``pg_addr`` port was not timed before. This version used an unpacked array parameter, which Icarus does not read, so the four-state top-level tests did not build until 66acdfa made it a flat vector. The tests run for this commit were all Verilator tests.

The lane trainer's outputs ``delay_move``, ``delay_loadn`` and ``gear_slip`` were registers of its state machine. Each lane now registers its delay controls beside its input cell, and the gearbox phase registers the slip request, each acting a cycle later inside the trainer's 16-cycle settle wait. The settings of a channel left ``settings_copy`` in registers loaded by the arrival of the handshake. They now land in free-running registers a cycle later, in the cycle in which ``loaded`` rises, so only plain registers cross to the channel and the coincidence. Copied settings have no fixed latency, and the extra cycle stays within the two round trips of the interface document, because a copy arrives half a round trip after its snapshot.

Paths of 142fe59
----------------

The first round was run on an export of 142fe59 with ``make synth VARIANT=waveform``, ``make -k`` of the four seed reports (three at once, the fourth after an out-of-context run had ended, so that no more than four nextpnr jobs ran) and ``make seeds VARIANT=waveform`` for the summary. Every path named above was gone except the trainer's slip register, which the lane registers of 833d224 did not help. ``sys_clk`` rose on seeds 1 to 3 (91.6, 99.1 and 94.0 MHz) and fell on seed 4 (86.2 MHz), and ``cap_l_clk`` passed on seeds 1 and 3. The worst paths were these:

.. table:: Worst path per failing clock, 142fe59

   ====== ========== ====== ========================================================================
   Seed   Clock      MHz    Worst path
   ====== ========== ====== ========================================================================
   1      proc_clk   74.1   ``coincidence_rst`` (9.96 ns of route) -> ``settled_next`` ->
                            ``admission[8].settled_copy``
   1      sys_clk    91.6   ``builder.unread`` -> lowest unread channel -> ``words_next`` ->
                            ``builder.lowest_words`` (10.92 ns, 8.34 ns in routes)
   2      proc_clk   78.9   ``coincidence.crossing1`` -> coincidence count -> ``fire`` ->
                            ``admission[7].fire_copy`` (12.68 ns, 9.84 ns in routes)
   2      sys_clk    99.1   ``coincidence.events.rd_pointer`` (5.83 ns) -> event queue memory ->
                            ``builder.unreleased``
   2      cap_l_clk  132.9  ``trainer_rst`` -> trainer state -> 2.62 ns -> ``trainer.gear_slip`` reset
                            input, the register at (98,9) and its logic at (37,9)
   3      proc_clk   77.5   discriminator baseline update of channel 15 (12.91 ns, 10.89 ns in routes)
   3      sys_clk    94.0   ``builder.event_timestamp`` (7.38 ns) -> ``channel[7].unit.record_match``
   4      proc_clk   78.6   discriminator baseline update of channel 5 (12.72 ns)
   4      sys_clk    86.2   merged hold of the settings copies (5.51 ns) -> ``channel[4]`` copy's
                            ``src_ready`` -> 5.52 ns -> 74 ``held`` clock enables
   4      cap_l_clk  96.0   ``trainer_rst`` -> trainer state -> 5.62 ns -> ``trainer.gear_slip``
                            reset input at (92,76)
   ====== ========== ====== ========================================================================

Second round of fixes
---------------------

.. table:: Fixes of the paths of 142fe59

   ======= ==================== ============================================== ============ =========== ==========
   Commit  Unit                 Change                                         Command      Before MHz  After MHz
   ======= ==================== ============================================== ============ =========== ==========
   3c9b511 ``lane_side``        the trainer's delay controls and gearbox slip  capture      181.4       199.0
                                are plain registers, the lane select behind    timing 187
                                them
   78b6327 ``wave_coincidence`` the settled copies lose their reset, fire and  ooc 107/133  104.4,      113.6,
                                room come from their central registers                      234.1       251.4
   abb19ff ``wave_core``        each settings copy takes the channel's own     ooc 107/133  91.3,       100.0,
                                reset copies                                                110.8       107.4
   ======= ==================== ============================================== ============ =========== ==========

The trainer's slip register had a reset input of its own, the OR of the trainer reset and its state, and this register, with a control set of its own, was placed 52 to 120 tiles from that OR on every seed of 142fe59. The delay controls had the same form. They are now formed from the state as plain gates and registered without a reset or an enable, and their cycles did not change.

The copies of the settled flags took the coincidence's reset copy, which drives over 2,000 reset inputs over the whole die, and the copies of the fire followed the coincidence count, which is deep logic. The settled copies now have no reset, since a copy differs from its flag only in the first cycle after a reset, while ``fire2`` is still low, and each channel takes the fire and the queue room from their central registers.

The hold registers of the 16 settings copies, whose inputs were all ``sys_rst | proc_rst``, were merged by synthesis into one register with the core's channel reset. Each copy now takes the channel's own kept reset copies, so the synthesized ``wave_core`` keeps 16 source and 16 destination holds where 0f03902 had one.

No latency at a port or a register of the interface document changed. ``python3 -m pytest -n 3 tests/top tests/sdram tests/wave tests/capture tests/net tests/top_units`` on an export of abb19ff gave 166 passed, and the two listed misses (the stream held back by register traffic and the slip of one data lane alone) failed as expected.

Results
-------

The second round was run in the same way on an export of abb19ff. Every run had 0 hold violations, and every crossing stayed within its bound on every seed. The placed image of abb19ff took 58,925 logic cells and 46,122 flip-flops against 59,623 and 44,694 on 0f03902.

.. table:: Routed maximum frequency in MHz, ``make seeds VARIANT=waveform`` on exports of 0f03902, 142fe59 and abb19ff (F marks a failed clock)

   ======= ==== ======= ======== ========= ========= ========== ========== ====
   Tree    Seed sys_clk proc_clk cap_l_clk cap_r_clk eth_rx_clk eth_tx_clk Hold
   ======= ==== ======= ======== ========= ========= ========== ========== ====
   target       100     80       140       140       125        125
   0f03902 1    81.7 F  74.6 F   129.0 F   168.2     155.3      173.2      0
           2    89.7 F  77.3 F   146.0     171.1     143.9      168.5      0
           3    91.4 F  83.0     143.1     173.0     136.8      170.8      0
           4    93.8 F  74.3 F   111.5 F   164.8     112.1 F    166.5      0
   142fe59 1    91.6 F  74.1 F   145.8     161.9     154.2      154.6      0
           2    99.1 F  78.9 F   132.9 F   164.5     150.2      155.4      0
           3    94.0 F  77.5 F   142.5     160.3     146.6      170.6      0
           4    86.2 F  78.6 F   96.0 F    171.9     154.2      164.2      0
   abb19ff 1    81.4 F  76.2 F   150.7     162.1     138.9      153.0      0
           2    87.1 F  76.4 F   169.4     170.5     161.3      156.4      0
           3    81.9 F  76.6 F   164.0     165.2     168.4      158.1      0
           4    91.0 F  64.5 F   126.9 F   166.4     161.3      152.0      0
   ======= ==== ======= ======== ========= ========= ========== ========== ====

.. table:: Largest routed delay of each crossing over the four seeds, in ns, from the same summaries

   ====================== ===== ======= ======= =======
   Crossing               Bound 0f03902 142fe59 abb19ff
   ====================== ===== ======= ======= =======
   cap_l_clk -> proc_clk  7.14  3.63    3.54    3.97
   cap_l_clk -> sys_clk   7.14  4.61    5.22    4.81
   cap_r_clk -> proc_clk  7.14  3.16    2.83    3.85
   cap_r_clk -> sys_clk   7.14  3.97    4.04    3.25
   eth_rx_clk -> sys_clk  8.00  3.30    3.62    3.34
   eth_tx_clk -> sys_clk  8.00  3.81    5.30    4.57
   proc_clk -> cap_l_clk  7.14  3.21    3.40    3.90
   proc_clk -> cap_r_clk  7.14  2.85    2.82    4.53
   proc_clk -> sys_clk    10.00 6.43    7.27    7.82
   sys_clk -> cap_l_clk   7.14  4.49    5.21    5.25
   sys_clk -> cap_r_clk   7.14  6.38    5.79    4.80
   sys_clk -> eth_rx_clk  8.00  3.27    3.53    3.76
   sys_clk -> eth_tx_clk  8.00  5.71    5.02    4.40
   sys_clk -> proc_clk    10.00 8.14    8.09    7.65
   ====================== ===== ======= ======= =======

No seed of any tree met every clock, so the committed seed and the three others still fail. ``cap_l_clk`` passed on three seeds of abb19ff (150.7 to 169.4 MHz) against two of 0f03902, and ``eth_rx_clk`` on all four against three. ``sys_clk`` and ``proc_clk`` did not improve: the best ``sys_clk`` was 99.1 MHz (142fe59, seed 2), and ``proc_clk`` passed only on seed 3 of 0f03902. Apart from the stream pop, which returned on seeds 1 and 3 of abb19ff through the network's own word count, and the trainer on seed 4, whose reset register was again placed 75 tiles from its logic, the paths fixed in the RTL did not come back, but each run found new routes of the same kind.

The routed netlists of abb19ff show that the landing registers of the settings copies did not keep the copy together. The arrival enable still spans 106 to 134 tiles on seeds 1 and 4 (``tools/route_spans.py --match settings.transfer.arrived``), because the 74 registers that it loads are placed between the sending registers and the landing registers, which the enable does not pull. ``runs/waveform_placement_paths.png`` beside this record is the routed placement of abb19ff, seed 1, drawn by ``tools/placement_png.py`` with the colours of Placement of the waveform image.

What still fails
----------------

.. table:: Worst path per failing clock, abb19ff

   ====== ========== ====== ========================================================================
   Seed   Clock      MHz    Worst path
   ====== ========== ====== ========================================================================
   1      sys_clk    81.4   ``network.stream.count`` -> ``stream_ready`` (2.39 ns down the die) ->
                            ``event_buffer.stream_pop`` at (124,59) -> 3.35 ns back up -> the
                            network's ``stream.total_length`` (12.29 ns, 9.50 ns in routes)
   1      proc_clk   76.2   ``channel[10].unit.crossing4`` -> 5.22 ns -> crossing age step ->
                            5.67 ns -> ``time_offset`` (13.12 ns, 11.75 ns in routes)
   2      sys_clk    87.1   ``channel[11].settings.transfer.src_hold`` -> ``src_ready`` -> 6.68 ns
                            -> 74 ``held`` clock enables
   2      proc_clk   76.4   discriminator baseline update of channel 5 (13.09 ns)
   3      sys_clk    81.9   the stream pop round trip of seed 1 (12.22 ns)
   3      proc_clk   76.6   ``acquisition.settings`` (``trigger_mask``) -> 5.16 ns -> trigger OR ->
                            4.27 ns -> ``trig_out`` I/O register
   4      sys_clk    91.0   ``capture_right.control.capturing`` -> page 3 decode -> 1.75 ns ->
                            ``capture_registers.sequence_write`` reset input at (95,9)
   4      proc_clk   64.5   ``channel[0].unit.outstanding`` at (101,14) -> 7.09 ns -> its enable
                            logic at (9,81) -> 6.86 ns -> its own enable (15.50 ns)
   4      cap_l_clk  126.9  ``capture_left.trainer_rst`` at (109,9) -> 4.94 ns -> trainer state
                            logic -> ``trainer.state`` (7.88 ns)
   ====== ========== ====== ========================================================================

Two causes remain. The placer spreads a unit over the die, so a waveform channel's own logic spans 100 to 160 tiles, and a register whose enable or reset input is driven by logic (a control set of its own) is often placed far from that logic, as the trainer's slip register was and ``channel[0].unit.outstanding`` is now. Placement regions would remove the first cause, and they did not legalise on the full image (Timing closure of the waveform image, section Placement regions and the lock). The second can be removed unit by unit, by forming such registers' enables and resets in the D logic, as the trainer now does.

The stream port needs a register in each direction at the boundary of the event buffer. The event buffer takes the pop at the top for its output queue and near the SDRAM for its counts, and synthesis shares the pop's gate with the network unit's own word count, so the pop's gate lands in the middle of the die and the network's count takes the pop back from there. The other paths are a channel's crossing age search, the discriminator's baseline update, whose enable is decided from the threshold compare of the same cycle, the trigger mask, which reaches the trigger-out OR from the acquisition page's settings copy at the top right, and the source end of each settings copy, whose ready loads 74 registers.

Not done: the settings copy's source end, the stream port's boundary registers, the trigger mask's local copy and the discriminator were not changed. No unit was given a placement region or a lock. The out-of-context figures were taken once each with the default seed, and they vary with the netlist by up to 20 % (Unit timing of the waveform image and the register path). The four-state top-level tests were not run for a861779, and they did not build with it until 66acdfa.

proc_clk on the locked shell
----------------------------

The shell lock of abb19ff fixes every shell cell, so the remaining ``proc_clk`` failures had to be removed inside the waveform core. The five routed runs of abb19ff (the four unlocked seeds above and the locked seed 2 of Shell placement lock on the full images, section Lock of the frozen shell) failed on the paths below. Two of them, the worst two, were the same register.

.. table:: Worst ``proc_clk`` path of the runs of abb19ff

   ============== ====== ========================================================================
   Run            MHz    Worst path
   ============== ====== ========================================================================
   seed 1         76.2   ``channel[10].unit.crossing4`` at (92,45) -> 5.22 ns -> age step ->
                         5.67 ns -> ``time_offset`` at (81,7) (13.12 ns, 11.75 ns in routes)
   seed 2         76.4   discriminator baseline update of channel 5 (13.09 ns)
   seed 3         76.6   ``trigger_mask`` -> 5.16 ns -> trigger OR -> 4.27 ns -> ``trig_out``
   seed 4         64.5   ``channel[0].unit.outstanding`` at (101,14) -> 7.09 ns -> offer logic
                         at (9,81) -> 6.86 ns -> its own clock enable (15.50 ns)
   seed 2 locked  65.6   ``channel[3].unit.outstanding`` at (122,39) -> 6.04 ns -> offer logic
                         at (10,71) -> 6.90 ns -> its own clock enable (15.25 ns)
   ============== ====== ========================================================================

The flag ``outstanding`` of a channel's record offer was set by the offer handshake and cleared by the release, and synthesis gave it that handshake as clock enable and a gate of the release and the queue reset as reset input. The clock enable was the same net that loads the held bits of the offer's crossing (99 clock enables in all), so the flag was placed among those bits near the readout, while the offer logic that it feeds stayed with the channel's queue. ``tools/route_spans.py`` on the locked seed 2 shows this net spanning 110 to 147 tiles in channels 3, 4, 7 and 12, and the flag's own output spanning the same distance back. On seed 1 the offset of a trigger was subtracted from the age after the select of ``crossing4``, so ``crossing4`` passed the age logic and a carry chain at (38,91) before it reached the offset registers at (81,7).

Fixes
~~~~~

.. table:: Fixes of the ``proc_clk`` paths of abb19ff

   ======= ==================== ============================================== ============ =========== ==========
   Commit  Unit                 Change                                         Command      Before MHz  After MHz
   ======= ==================== ============================================== ============ =========== ==========
   a8e3b5e ``wave_channel``     queue, offer and ``outstanding`` are plain     ooc 107/133  100.0,      91.1,
                                gates into registers without reset or enable,  (wave_core)  107.4       114.5
                                the offer registered, the trigger offset
                                selected by ``crossing4`` last
   a8e3b5e ``wave_coincidence`` each channel's release is registered before    ooc 107/133  113.6,      115.4,
                                it frees a buffer                                           251.4       230.4
   ======= ==================== ============================================== ============ =========== ==========

Both figures are ``make ooc TOP=<unit> FREQ=107 CLOCKS="proc_clk=107 sys_clk=133"`` on exports of ff82e97, whose waveform core is that of abb19ff, with and without the change. Out of context ``wave_core`` fell from 100.0 to 91.1 MHz because its worst path moved from the release of channel 5 through the coincidence into a settled copy (10.01 ns) to the discriminator's baseline update of channel 6 (10.97 ns), which the change does not touch. The first version, without the queue and the release registers, gave 95.5 MHz on that same release path (10.47 ns).

The queue, the offer and ``outstanding`` now form their next values as gates, reset included, and synthesis gives their registers neither a clock enable nor a reset input. The offer is registered, so it rises a cycle after the head record is complete, and the offer crossing has no fixed latency. The new queue gives the same next state as the old one for all 256 combinations of its eight inputs, which was checked by an exhaustive table outside the repository. The trigger's time offset is formed for both values of ``crossing4`` and selected last, which is the same value, since the age is zero with a crossing. The coincidence frees a buffer a cycle after its release, which only keeps the buffer busy for one more sample.

``python3 -m pytest -n 4 tests/wave`` passed 16, ``tests/top/test_top_acquisition.py``, ``test_top_resets.py`` and ``test_top_trigger.py`` passed 6 with the listed miss xfailed, and ``make lint`` was clean, all on the tree of a8e3b5e.

Results on the locked shell
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make synth VARIANT=waveform``, ``make -k -j4 VARIANT=waveform build/flow/waveform/seed-{1,2,3,4}/report.json`` and ``make seeds VARIANT=waveform`` ran on an export of a8e3b5e with the default lock. The pre-place report, which the four runs write to one file and which nextpnr's log does not repeat, said:

.. code-block:: text

   shell lock: 26666 cells bound, 245 already placed, 0 global buffers moved, 0 pair partners bound,
               1 registers on M, 78848 free cells on 152357 free sites, 0 errors

``tools/placement_compare.py`` of each routed seed against the routed seed 1 of abb19ff, the source of the lock, found 26,911 of 26,911 shell cells on the same BEL and 0 moved. Each seed took about 15 minutes with four at once.

.. table:: Routed maximum frequency in MHz, waveform image (F marks a failed clock)

   ================ ==== ======= ======== ========= ========= ========== ========== ====
   Run              Seed sys_clk proc_clk cap_l_clk cap_r_clk eth_rx_clk eth_tx_clk Hold
   ================ ==== ======= ======== ========= ========= ========== ========== ====
   target                100     80       140       140       125        125
   abb19ff          1    81.4 F  76.2 F   150.7     162.1     138.9      153.0      0
   abb19ff          2    87.1 F  76.4 F   169.4     170.5     161.3      156.4      0
   abb19ff          3    81.9 F  76.6 F   164.0     165.2     168.4      158.1      0
   abb19ff          4    91.0 F  64.5 F   126.9 F   166.4     161.3      152.0      0
   abb19ff, locked  2    83.5 F  65.6 F   151.9     152.7     140.0      155.9      0
   a8e3b5e, locked  1    81.5 F  79.8 F   160.2     171.8     139.6      147.4      0
   a8e3b5e, locked  2    84.9 F  82.1     153.7     148.3     140.0      159.3      0
   a8e3b5e, locked  3    86.3 F  83.9     155.3     166.7     140.0      164.5      0
   a8e3b5e, locked  4    77.3 F  81.2     154.9     169.1     140.0      160.3      0
   ================ ==== ======= ======== ========= ========= ========== ========== ====

``proc_clk`` passed on seeds 2 to 4 (81.2 to 83.9 MHz) and missed 80 MHz on seed 1 by 0.2 MHz, against 64.5 to 76.6 MHz on every run of abb19ff. Every crossing stayed within its bound, the largest being ``sys_clk -> proc_clk`` at 9.19 ns on seed 3 against 10.00. The placed image took 58,935 LUT4 and 46,170 flip-flops. No net named after ``outstanding`` spans more than 4 tiles on seeds 1 and 4 (``tools/route_spans.py --match unit.outstanding``). ``sys_clk`` did not improve (77.3 to 86.3 MHz), so no seed met every clock, and ``make seeds`` reported the committed seed 1 and all three others as failed.

.. table:: Worst ``proc_clk`` path of a8e3b5e, locked

   ==== ====== ========================================================================
   Seed MHz    Worst path
   ==== ====== ========================================================================
   1    79.8   discriminator baseline update of channel 9: ``level`` -> threshold
               compare -> ``cross_next`` -> ``update`` -> ``level`` clock enables
               (12.53 ns, 10.52 ns in routes)
   2    82.1   ``coincidence.fire2`` -> ``admit`` (4.06 ns) -> event queue write
               enable in distributed RAM (12.19 ns)
   3    83.9   ``coincidence.control[15].state`` -> both outcomes -> its own state
               (11.93 ns)
   4    81.2   discriminator baseline update of channel 13 (12.32 ns)
   ==== ====== ========================================================================

The trigger mask path (seed 3 of abb19ff) was the worst path of no seed of a8e3b5e, and it was not changed, since it lies in the shell. The discriminator's baseline update, whose clock enable is decided from the threshold compare of the same cycle, is now the failing path, and it lies in the channel code that the pulse image shares, so it was not changed here either.

Only the tests named above were run. The four-state top-level tests and the other top-level and unit tests were not. Neither ``tests/wave`` nor ``test_top_acquisition.py`` failed when the buffer taken from the second queue place was inverted, and ``tests/wave`` did not fail when the offset of a trigger in the cycle of ``crossing4`` lost its minus one, so those two cases rest on the table and on the arithmetic. Three of the four seeds of abb19ff ran without the lock, so their comparison with a8e3b5e also contains the effect of the lock. Each seed was run once.

Links to the channels and the margin of the waveform core
---------------------------------------------------------

The settings, timestamps and record read of the waveform core were rebuilt as the registered trees of Units and internal interfaces, section Links inside the core, and trigger-out as one OR register per side and one LUT before the I/O register. The landing registers of d770249 had not shortened the settings nets, because the 74 registers that the arrival enable loads were still placed between the source and the landing registers. They are gone. A group of four channels now crosses its settings once, through ``settings_tree``, and the four copies of the crossing are the channels' own registers, each loaded in the same cycle by a registered load flag of its own. The source snapshot is taken by registered capture flags, one per copy, instead of the handshake's ready, which was the failing ``sys_clk`` path of seed 2 of abb19ff.

Every out-of-context figure below is ``tools/ooc.sh <unit> <MHz> <clocks>``, the command of ``make ooc``, on a ``git archive`` export of the commit named, with ``proc_clk=107 sys_clk=133`` for the units with both clocks. The figure before is that of 3973940, whose waveform core is the one of a8e3b5e. Each was run once with the default seed.

.. table:: Units alone before (3973940) and after, MHz in ``proc_clk`` and ``sys_clk``

   ======================= ====================== ================ =================== ====================================
   Unit                    Command                Before           After               Commit after
   ======================= ====================== ================ =================== ====================================
   ``wave_core``           ``wave_core 107``      91.1, 114.5      98.3, 114.0         links (wave files of 7986656)
   ``wave_core``           ``wave_core 107``                       101.0, 138.9        a7529da
   ``wave_channel``        ``wave_channel 107``   135.2, 165.7     unchanged file      
   ``trigger_out``         ``trigger_out 107``,   231.6, 27 FF,    224.7, 31 FF,       ebfc292
                           ``IO_CELLS=0``         61 LUT4          75 LUT4
   settings of 16 channels one ``settings_copy``  470.8, 526.9,    605.3, 358.8,       7986656
                           ``W=74`` against one   164 FF per       616 FF per group
                           ``settings_tree``      channel          of four
                           ``W=74 COPIES=4``
   ``wave_coincidence``    ``wave_coincidence     115.4, 230.4     113.3, 229.0        50d3ce4
                           107``
   ``pulse_settings``      ``pulse_settings 107`` 228.3, 210.6,    280.5, 216.5,       28a37cb
                                                  3,910 FF,        4,473 FF,
                                                  100 LUT4         253 LUT4
   ``wave_builder``        ``wave_builder 133``   162.3            155.6               21fd19d
   ======================= ====================== ================ =================== ====================================

The settings of the 16 channels took 16 copies of 164 flip-flops and 1,184 landing registers, 3,808 in all, and take four trees of 616, 2,464 in all. ``wave_core`` synthesized to 34,088 flip-flops against 35,150 (28,777 LUT4 against 28,874), and the image of a7529da to 45,232 against 46,289 of 2971654. The tree's source end closes at 358.8 MHz against 526.9, because its capture flags load 296 registers, which is still far above 133. ``pulse_settings`` grew by 563 flip-flops and 153 LUT4, because each group stages a copy of its own and forms the derived values of its channels itself, which adds to the area of the pulse image that does not route. ``trigger_out`` has four more registers, the two side registers standing in the place of the 16 landing registers, the stretch flag and the enable, and its mask copies.

.. table:: Worst path of ``wave_core`` alone

   ============================= ========= ======= ========================================================================
   Tree                          Clock     MHz     Worst path
   ============================= ========= ======= ========================================================================
   3973940                       proc_clk  91.1    discriminator baseline update of channel 6 (10.97 ns)
   3973940                       sys_clk   114.5   ``builder.unread`` -> lowest-bit carry chain -> 7 LUTs of the size
                                                   select -> ``builder.lowest_words`` (8.73 ns, 6.03 ns in routes)
   links                         proc_clk  98.3    discriminator baseline update of channel 10 (10.17 ns)
   links                         sys_clk   114.0   the same size select (8.77 ns)
   21fd19d, baseline loop cut    proc_clk  98.6    ``coincidence.control[15].state`` (``post_left``) -> next-state logic
                                                   -> ``settled_next`` -> ``admission[3].settled_copy`` (10.15 ns,
                                                   7.95 ns in routes)
   21fd19d, baseline loop cut    sys_clk   111.1   the size select, still a chain of 6 LUTs after the carry chain (9.00 ns)
   a7529da                       proc_clk  101.0   discriminator baseline update of channel 8 (9.90 ns)
   a7529da                       sys_clk   138.9   ``abort`` register -> ``builder.unread`` (7.21 ns), met
   50d3ce4, baseline loop cut    proc_clk  99.5    ``coincidence.armed_pipe`` -> next-state logic -> ``settled_next``
                                                   -> ``admission[3].settled_copy`` (10.05 ns, 7.86 ns in routes)
   50d3ce4, baseline loop cut    sys_clk   139.1   ``channel[9].unit.record_ready`` -> ``builder.state`` clock enable
                                                   (7.18 ns), met
   1cfced9                       proc_clk  100.3   ``coincidence.armed_pipe[7]`` -> 2.27 ns -> next-state logic of channel 4
                                                   -> ``settled_next`` -> ``admission[15].settled_copy`` (9.97 ns)
   1cfced9                       sys_clk   129.4   ``registers.channel`` -> read select -> 1.80 ns -> reset input of
                                                   ``registers.length_read`` (7.73 ns)
   4153c18                       proc_clk  96.5    ``control[13].armed_near`` -> next-state logic -> ``ready_taken`` ->
                                                   ``settled_next[13]`` -> 2.97 ns -> ``admission[7].settled_copy``
                                                   (10.37 ns, 8.35 ns in routes)
   4153c18                       sys_clk   138.0   ``builder.words_left`` -> producer handshake -> ``builder.state``
                                                   clock enable (7.25 ns), met
   ============================= ========= ======= ========================================================================

The runs marked "baseline loop cut" are diagnostic runs on scratch copies, in which the discriminator's baseline level enters its threshold compare through one more register. That breaks the arithmetic and was never simulated. It only removes the worst ``proc_clk`` path, which is restructured elsewhere, so that the next one shows. The size select of the event builder was a running OR in a loop, which synthesis mapped as a chain behind the lowest-bit carry chain. Written as a reduction (21fd19d) it was still mapped as a chain inside ``wave_core``, so a7529da selects the size from the registered one-hot bit a cycle later, and the builder waits two cycles instead of one after each change of its unread set. ``sys_clk`` then met 133 MHz with 4 % to spare. The coincidence path started at the 13-bit compare of a channel's remaining post-trigger count, which 50d3ce4 keeps as a bit of the buffer state. That gained only 0.9 MHz, because the same next-state logic is reached from the armed flag as well. The settled flag of a channel is formed from the whole next state of its buffer control in both outcomes of the admission and then loads the 16 admission copies, so it needs a cycle of lookahead in the specification and the model together, or fewer copies, to reach 107 MHz. It remains the worst ``proc_clk`` path of ``wave_core`` after the discriminator's baseline loop, and on 1cfced9 it was the worst of all (100.3 MHz). 4153c18 gives each channel its own copy of the last two stages of the armed pipe, whose central register started that path with 2.27 ns of route. Out of context the path then started beside the channel but ended 2.97 ns away in a settled copy, and ``proc_clk`` fell to 96.5 MHz, so the fan-out of every channel's settled flag to the 16 admission copies, which the placer spreads with the channels, is what remains to be removed.

Routed image of a7529da
~~~~~~~~~~~~~~~~~~~~~~~

The change of ``trigger_out`` changes the shell netlist, so the shell lock no longer fits it. The lock names 76 cells of ``trigger_out``, among them the 16 landing registers that no longer exist, and 6,152 of its 26,911 cell names are absent from the routed netlist below, a count that includes names that nextpnr forms anew in every run. ``make synth pnr VARIANT=waveform SHELL_LOCK=`` therefore ran on an export of a7529da without the lock, on the committed seed 1 only.

.. code-block:: text

   clock            target MHz  seed 1
   cap_l_clk        140         139.7 FAIL
   cap_r_clk        140         166.9 pass
   proc_clk         80          84.3 pass
   eth_rx_clk       125         153.0 pass
   eth_tx_clk       125         166.0 pass
   sys_clk          100         84.5 FAIL
   hold violations              0

Every crossing stayed within its bound, the largest being ``proc_clk -> sys_clk`` at 6.01 of 10 ns. The image took 58,959 LUT4 and 45,113 flip-flops placed. The worst ``sys_clk`` path is one net, ``registers.write_data[12]`` of the waveform page, with 11.45 ns of route from (78,64) to a ``zs_threshold`` register of a channel at (56,73). The zero-suppression settings stay in ``sys_clk`` beside the channels' readout and take the page's write data straight, which this change did not touch. ``cap_l_clk`` missed by 0.3 MHz, as unlocked runs of earlier trees did.

The placer put both side registers of ``trigger_out`` and its pin LUT side by side at (83,53) and (84,53), and the LUT's output runs 119 tiles to the I/O register of the pin at (18,0). nextpnr times the data inputs of the I/O logic against their clock (0.1 ns setup), and ``proc_clk`` met at 84.3 MHz, so the far route fits one 80 MHz cycle in this run, and the pin was not moved. The side registers are not placed beside their channels, so the crossings of the left channels travel up to about 70 tiles into their side register, which met its cycle too.

The settings enable nets of this run are the reason for 28a37cb. ``tools/route_spans.py --match .settings.`` found one load flag per group, driving all 292 clock enables of its four copies over 90 to 123 tiles, and one capture flag per group over 73 to 122 tiles, because ``keep`` on the nets of the flags had let synthesis merge them. With ``keep`` on their always blocks, synthesis keeps four of each, which tests/common now checks. The run of 1cfced9 below shows that the placer still spreads each copy between the page, its channel and the coincidence, as it spread the copies of d770249, so the tree shortened the enable nets from 292 clock enables to 74 but not their span. Only placement regions or a site plan of the channels would tie the copies to their channel.

The same run on an export of 1cfced9, with the flags kept apart, took ``make synth pnr VARIANT=waveform SHELL_LOCK=`` again on seed 1.

.. code-block:: text

   clock            target MHz  seed 1
   cap_l_clk        140         136.8 FAIL
   cap_r_clk        140         165.0 pass
   proc_clk         80          78.5 FAIL
   eth_rx_clk       125         145.8 pass
   eth_tx_clk       125         166.5 pass
   sys_clk          100         97.9 FAIL
   hold violations              0

Every crossing stayed within its bound, the largest ``sys_clk -> proc_clk`` at 7.27 of 10 ns. Each group now has four load and four capture flags of 73 or 74 clock enables each, and their nets span 25 to 112 tiles (median 84 of 32), because the copies of a right-side group also feed the coincidence's record geometry at the left. The worst ``proc_clk`` path is the coincidence's: ``armed_pipe[7]`` at (25,75) -> 2.60 ns -> next-state logic of channel 13 -> ``settled_next[13]`` -> 2.52 ns -> a settled copy at (16,74), 12.74 ns with 10.54 ns in routes. The worst ``sys_clk`` path runs from a lane select of the right capture through the capture page's decode into the reset input of ``reg_error`` (9.92 ns, in the shell), and ``cap_l_clk`` failed on one route of the left trainer's delay taps (6.92 ns from (75,7) to (11,75)). The shell is not locked in these runs, so its paths move from run to run.

The run of 4153c18, the same command on seed 1, met ``proc_clk`` again.

.. code-block:: text

   clock            target MHz  seed 1
   cap_l_clk        140         136.5 FAIL
   cap_r_clk        140         165.8 pass
   proc_clk         80          81.1 pass
   eth_rx_clk       125         146.4 pass
   eth_tx_clk       125         162.8 pass
   sys_clk          100         93.0 FAIL
   hold violations              0

Every crossing stayed within its bound (``sys_clk -> proc_clk`` 6.78 of 10 ns). The worst ``proc_clk`` path now runs from the global settings copy's ``coinc_mask`` into the coincidence's countdowns (12.33 ns, 11.04 ns in routes), and the worst ``sys_clk`` path is again one net of the waveform page's write data, ``write_data[9]``, with 10.36 ns of route from (82,62) to (24,33). Trigger-out's pin LUT lay 112 tiles from the pin and met its cycle. Each seed was run once, and the three runs differ by more than the changes between them would explain, so they show where the long routes lie rather than what each change gained.

Tests and what was not run
~~~~~~~~~~~~~~~~~~~~~~~~~~

tests/wave, tests/common, tests/pulse, tests/top_pulse and the trigger, acquisition and reset tests of tests/top passed on the trees named in the commits, and ``python3 -m pytest -n 8 tests model/tests``, the suites of ``make test`` on 8 workers, passed 487 with the 2 listed misses xfailed on 28a37cb in 659 s, and again on 4153c18 in 320 s. The R9 test of the waveform image measured 419.75 to 432.65 ns over 9 pulses in three alignments, 34 or 35 samples from the converter's sampling edge (``test_trigger_out_latency_over_realignments`` on the tree of 37ee529 and on an earlier tree without 21fd19d, with the same figures, read back from their run folders). The four copies of a settings tree failed the new check of tests/common when one copy loaded a cycle late, and tb_wave_core failed when one channel of a group took the replica directly. The record time lag was first set to 10 instead of 8 and was caught only by the builder's ``mismatched`` count, because the record header carries no timestamp of its own.

Not run: a routed run with the lock, which needs a new lock of the changed shell, seeds other than 1, an out-of-context run of ``wave_core`` on 50d3ce4 without the diagnostic cut, ``make planted`` and the rate runs, which the builder's extra cycles per event and per record could change slightly. The pulse image was not placed. Whether a setting written in mid-run reaches the four channels of a group in the same cycle is checked on ``settings_tree`` and on the loaded flags in tb_wave_core, not with a setting written during a run of ``wave_core``.
