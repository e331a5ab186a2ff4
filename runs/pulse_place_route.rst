Place and route of the pulse image
==================================

The pulse image was placed and routed at full size with the flow's options (``--85k --package CABGA381 --speed 8 --placer static --router router2``) on exports of four trees, the first three without the shell lock. Each netlist came from ``make synth VARIANT=pulse`` in the export, and the runs were the flow's ``make VARIANT=pulse build/flow/pulse/seed-N/report.json``, several seeds side by side on a machine shared with other runs.

Routing did not converge
------------------------

On the first three trees router2 reduced the overused wires for five to seven iterations and then stopped improving, and from there the count rose again. No run reached a routed design, so no clock figure exists for them. Every run was stopped by hand.

.. table:: Overused wires after each router2 iteration

   ======== ==== ============ ===== ========= ========================================================================
   Tree     Seed TRELLIS_COMB RAMW  HPWL      Overused wires per iteration (thousands)
                                    placed
   ======== ==== ============ ===== ========= ========================================================================
   0f03902  1    75,849 (90%) 1,887 958,140   104, 69, 51, 42, 38, 36, 36, 36, 39, 41, 45 (stopped after 78 min)
   0f03902  2    75,849       1,887 1,041,720 111, 77, 61, 54, 53, 53
   0f03902  3    75,849       1,887 995,271   107, 72, 56, 48, 45, 45, 46
   0f03902  4    75,849       1,887 1,017,987 107, 73, 57
   10ae873  1    72,996 (87%) 1,887 916,423   106, 71
   d9ee15a  1    70,849 (85%) 1,823 899,626   103, 72, 57, 52
   d9ee15a  2    70,849       1,823 867,069   101, 69, 53, 45, 42, 42
   ======== ==== ============ ===== ========= ========================================================================

RAMW counts the write ports of distributed RAM, one per ``TRELLIS_DPR16X4``, and HPWL is the wirelength that the static placer reports after its final legalisation. For comparison, seed 1 of the waveform image of 0f03902 packed to 59,623 logic cells (71 %) with 254 RAMW, was placed at an HPWL of 576,733, and router2 went from 75,363 overused wires to none in 28 iterations. The pulse netlists need about 30 % more wires in the first iteration (1.39 against 1.11 million) and start with about 40 % more overuse.

The static placer legalises a first group of cells (455 in the pulse image, 401 in the waveform image) and then the rest. In the pulse image of 0f03902 the first step added 291,572 to a wirelength of 360,424 (81 %), in the waveform image 68,494 to 295,823 (23 %). Which cells of that group caused most of it was not found. A run of the heap placer on the 10ae873 netlist did not finish its analytic placement in 63 minutes and was stopped.

The area work between 0f03902 and d9ee15a (Unit timing of the pulse channel, section Area of the channel) took 5,000 logic cells out of the image, but the overuse after five iterations stayed near 42,000. The distributed RAM was the next target, because each RAM fixes the slices of a tile and adds many pins to route. On 357faab the event queue of every channel keeps its timestamps, CFD values and energies in three block RAMs (ee5d530), which leaves 991 RAMW and packs the image to 64,743 logic cells (77 %) with 161 DP16KD.

Block RAM queues and the lock
-----------------------------

The runs of the pulse netlist with the block RAM queues used the export of 357faab unlocked and an export of 99b0cab, whose pulse RTL is the same, with the lock of the frozen shell (Shell placement lock on the full images, section Lock of the frozen shell). The locked seed 2 was nextpnr by hand with the flow's command and ``--router2-heatmap``. The legaliser now added 106,000 to 117,000 to the wirelength, against 356,000 to 434,000 before.

.. table:: Overused wires after each router2 iteration, 64,743 logic cells (77 %), 991 RAMW

   ============ ==== ======= ===============================================================================
   Tree         Seed HPWL    Overused wires per iteration (thousands)
                     placed
   ============ ==== ======= ===============================================================================
   357faab      1    677,540 87, 53, 36, 27, 22, 19, 17, 17, 17, 18, 18, 19, 21, 22, 24 (stopped)
   357faab      2    702,484 88, 56, 38, 29, 25, 22, 22, 22, 22, 23, 24 (stopped)
   99b0cab lock 1    708,325 90, 55, 37, 27, 21, 18, 16, 15, 15, 15, 16, 17, 18, 19 (stopped)
   99b0cab lock 2    693,412 89, 53, 34, 24, 19, 16, 14, 13, 13, 13, 13, 14, 14, 15, 17 (stopped)
   ============ ==== ======= ===============================================================================

The overuse fell to about a third of what it was at 90 % fill, but it still stopped falling after seven to ten iterations. The heat map of iteration 10 of the locked seed 2 puts the overused wires in the lower middle of the die, x 32 to 95 and y 48 to 83, where 18,100 of its 26,150 counts lie. By net, 66 % of the overuse was on nets inside the 16 channels and 27 % on nets of the rest of the pulse core. The single nets with most overuse were the list-mode merge's take and grant signals (``listmode.take``, 163, and ``grant[0]`` to ``grant[15]``, 33 to 53 each), which reach every channel, the channel resets and the settings loads.

The energies of the queue went back to distributed RAM after these runs (c4e6f17), about 160 RAMW more, and that netlist was not placed.

Two-level list-mode merge
-------------------------

The list-mode merge's take and grant led the heat map above, so the merge was rebuilt in two levels with its take and word lines kept inside each side (be290a3, Units and internal interfaces, List mode). The image of be290a3 (``make synth pack VARIANT=pulse``, 65,767 logic cells, 78 %, 1,167 RAMW, 159 DP16KD) was placed and routed once on seed 1 with the lock on a copy of that tree, with the flow's options and ``--router2-heatmap``::

   make pnr VARIANT=pulse PNR_TIMEOUT=100m PNR_OPTIONS='$(DEVICE_OPTIONS) --placer static --router router2 \
       $(PNR_FLOORPLAN_OPTIONS) --router2-heatmap build/flow/pulse/heat/iter'

   shell lock: 26666 cells bound, 245 already placed, 0 global buffers moved, 1 pair partners bound, ...
   Info: HPWL after legalise: 691066.000000 (delta: 126818.187500)
   Info:     iter=11 wires=1354853 overused=10130 overuse=10224 archfail=NA
   Info:     iter=29 wires=1479806 overused=44569 overuse=45721 archfail=NA
   nextpnr-ecp5 stopped after 100m, see build/flow/pulse/seed-1/pnr.log

Router2 stalled again. The overused wires fell to 10,130 in iteration 11, fewer than in any earlier run (13,000 on the locked seed 2 of 99b0cab), and then rose in every iteration until the time-out ended the run in iteration 29 (make status 2, nextpnr status 124). Overused wires per iteration, in thousands: 88, 54, 34, 24, 18, 15, 13, 11, 11, 10, 10, 10, 10, 11, 12, 13, 14, 15, 17, 19, 21, 23, 25, 28, 32, 35, 39, 42, 45. After placement the timing estimate gave ``proc_clk`` 55.6 and ``sys_clk`` 79.6 MHz.

The heat map of iteration 11, the minimum, holds 20,354 counts by tile and 20,636 by net. By tile, 11,838 lie in x 32 to 95 and y 48 to 83, the lower middle as before, and most of them in x 64 to 95, y 48 to 79.

.. table:: Overuse by net in iteration 11, seed 1, be290a3 with the lock

   ================================================= ====== =====
   Nets                                              Counts Share
   ================================================= ====== =====
   inside the 16 channels (histograms apart)         12,806 62 %
   settings distribution (``pulse_settings``)        3,215  16 %
   shell                                             1,732  8 %
   rest of the pulse core                            1,338  6 %
   histograms                                        829    4 %
   ``pulse_listmode``                                502    2 %
   boundary of the variant core                      208    1 %
   side merges                                       6      0 %
   ================================================= ====== =====

The side merges hold 6 counts and no take or word line of a channel appears among the most overused nets, where ``listmode.take`` alone had 163 before. The single net with most overuse (93) is named ``listmode.cut_LUT4_A_1_D[1]``, but the netlist shows it as the output of one ``reset_sync`` of the processing reset (in ``histogram_state``). It drives the resets of 3,635 flip-flops, so yosys must have merged the identical synchronizers of several units into it. Its loads are mostly the channel settings registers that ``pulse_settings`` loads. The copies of the processing reset inside the channels (``channel_rst``, 278 counts in all) and the settings loads (``channel_loaded`` terms 283, ``staged`` 1,060) follow. The next step is therefore the settings and reset distribution: a registered fan-out tree per side or group of channels, a registered reset tree per channel, and a ``keep`` on each unit's synchronizer so that synthesis cannot merge them.

What failed or was not checked
------------------------------

* No pulse image routed, so the image has no clock figures, no hold figure, no crossing figures and no placement picture, and the shell placement check and the flash assembly with the real pulse image could not run.
* Only seeds 1 and 2 of the last trees were run, not the four seeds of the flow.
* The heat map was read for one run and one iteration. Whether the channels or the list-mode merge should move first was not decided by a run.
* The run of be290a3 was one seed with the lock. Its heat map was read for iteration 11 only, and the settings and reset distribution that it names were not changed here.
