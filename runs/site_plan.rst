Site plan of the variant's block RAMs and multipliers
=====================================================

Every run below used nextpnr-ecp5 0.11.1 with the options of the flow (``--placer static --router router2``, seed 1 unless named), ``constraints/snowpack.lpf`` and the default shell lock (``constraints/shell_lock.csv``, waveform image of abb19ff). The netlists were those of ``make synth VARIANT=waveform`` and ``make synth VARIANT=pulse`` on da2e58d, whose RTL is that of 3973940. The waveform netlist is that of a8e3b5e, since the variant has not changed since, and the runs with the lock alone reproduce the figures of its seed 1 (Routed paths of the waveform image). The plans and pictures are those of Floorplan, section Site plan.

Runs
----

.. table:: Runs of this record

   ========== ============================================= ============================================================
   Run        Plan                                          Command
   ========== ============================================= ============================================================
   W0         none                                          nextpnr by hand with the lock's pre-place script only, the
                                                            command of ``make -n pnr SITE_PLAN=``
   W1         waveform plan of d0bfe0d on the regions of    ``make synth pnr VARIANT=waveform`` with the make files and
              3973940 and the lock                          pre-place script of 56e37e8
   W2         waveform plan of 9f26ef4 on the regions of    ``make pnr VARIANT=waveform`` on 9f26ef4
              wip/shellplace (d9791d4) and the lock
   W2, 2      as W2, seed 2                                 ``make pnr VARIANT=waveform SEED=2`` on e0ea07e (the plan
                                                            and flow of 9f26ef4)
   P2         pulse plan of 9f26ef4, same regions and lock  ``make synth pnr VARIANT=pulse PNR_TIMEOUT=90m`` on 9f26ef4
   P0         none                                          as W0 with the pulse netlist, stopped by hand at router
                                                            iteration 15
   ========== ============================================= ============================================================

Every run with a plan bound every block before placement and found every block on its site after routing::

   site plan: 144 cells bound of 144 planned, 0 errors
   site plan: 144 planned cells, 144 on their site, 0 moved
   site plan: 246 cells bound of 246 planned, 0 errors
   site plan: 246 planned cells, 246 on their site, 0 moved

The plan on the regions of 3973940 exists for the waveform image only. There the right half keeps six whole pulse groups (R16), and ``tools/site_plan.py plan --variant pulse`` stopped with ``no free MULT18X18D site is left in the right half for channel 12``.

Timing
------

.. table:: Routed maximum frequency in MHz, seed 1

   ======= ======= ======== ========= ========= ========== ========== ==== =========
   Run     sys_clk proc_clk cap_l_clk cap_r_clk eth_rx_clk eth_tx_clk Hold Crossings
   ======= ======= ======== ========= ========= ========== ========== ==== =========
   target  100     80       140       140       125        125
   W0      81.5    79.8     160.2     171.8     139.6      147.4      0    pass
   W1      85.1    81.8     158.3     158.3     139.7      157.3      0    pass
   W2      81.8    80.6     144.5     164.8     141.2      152.4      0    pass
   W2, 2   85.2    71.2     152.4     170.2     139.7      135.3      0    pass
   P2      78.0    64.9     160.5     171.2     138.5      145.9      0    pass
   ======= ======= ======== ========= ========= ========== ========== ==== =========

The figures are those of ``tools/flow_report.py full`` on each run's log and report. Each run placed and routed in 15 to 24 minutes on the shared machine. No run met every clock. With the plan ``proc_clk`` was met in W1 and W2 and missed on seed 2 (71.2 MHz, against 82.1 on seed 2 of a8e3b5e with the lock alone), and ``sys_clk`` failed in every run on the same shell path as before the plan, from ``network.stream.count`` to ``network.stream.total_length`` or ``timed_out`` (8.95 to 10.70 ns of route), which lies in the frozen shell.

.. table:: Worst path of proc_clk

   ===== ========= ==================================================================================
   Run   Route ns  Path
   ===== ========= ==================================================================================
   W0    10.52     ``channel[9].unit.discriminator.level`` to itself (the baseline update)
   W1    10.21     ``coincidence.armed_pipe`` to ``coincidence.admission[8].settled_copy``
   W2    10.58     ``coincidence.armed_pipe`` to ``coincidence.admission[2].settled_copy``
   W2, 2 12.21     ``coincidence.armed_pipe`` at (50,68) to ``control[0]`` at (16 to 21, 84 to 91), beside
                   channel 0's group, and back to ``coincidence.settled`` at (46,66)
   P2    12.82     ``channel[13].unit.events.read_pointer`` at (114,51), through the load logic at
                   (85 to 89, 52) and back to (113,51), to ``events.steps`` at (124,48)
   ===== ========= ==================================================================================

The pulse image routed for the first time. The static placer ended at an HPWL of 564,991, and router2's overuse fell at every iteration but a few near the end and reached 0 at iteration 109::

   Info:     iter=5 wires=1280819 overused=9670 overuse=9734 archfail=NA
   Info:     iter=10 wires=1292935 overused=1615 overuse=1615 archfail=NA
   Info:     iter=20 wires=1296410 overused=135 overuse=135 archfail=NA
   Info:     iter=109 wires=1297391 overused=0 overuse=0 archfail=0

.. table:: Overused wires after each router2 iteration, pulse image (thousands)

   ================ ======= ==========================================================================
   Run              HPWL    Iterations 1 to 15
   ================ ======= ==========================================================================
   99b0cab lock, 2  693,412 89, 53, 34, 24, 19, 16, 14, 13, 13, 13, 13, 14, 14, 15, 17 (stopped)
   P2               564,991 82, 46, 26, 15, 9.7, 6.4, 4.4, 3.1, 2.2, 1.6, 1.2, 0.9, 0.7, 0.5, 0.4
   ================ ======= ==========================================================================

The first row is the best locked run before this one (Place and route of the pulse image, section Block RAM queues and the lock). The pulse RTL changed in c4e6f17 after that run, so P0 placed the present pulse netlist with the lock alone. It behaved as every earlier pulse run, so the plan, not that change, let the image route.

.. table:: Overused wires after each router2 iteration, the present pulse netlist (thousands)

   ===== ======= ==============================================================================================
   Run   HPWL    Iterations 1 to 15
   ===== ======= ==============================================================================================
   P0    702,197 89, 55, 36, 26, 21, 17, 16, 15, 15.0, 15.1, 15.8, 17.0, 18.0, 19.8, 22.3 (stopped)
   P2    564,991 82, 46, 26, 15, 9.7, 6.4, 4.4, 3.1, 2.2, 1.6, 1.2, 0.9, 0.7, 0.5, 0.4
   ===== ======= ==============================================================================================

The coincidence of the waveform image keeps one control block per channel whose next state depends on its central pipeline (``armed_pipe``, ``settled``) in the same cycle. With the channel groups spread over both halves, the placer pulls each control block toward its channel, and on seed 2 the path runs from the centre to channel 0's group and back (7.68 ns of its 12.21 ns of route). The plan spreads the channels as intended, so such a path needs registers at the boundary of the coincidence (Architecture, Links between units) and is not fixed by the plan.

Channel spread
--------------

``tools/site_plan.py spread`` gives, for every placed cell of a channel, the distance in tiles to the nearest block of its group, and for the whole channel the 90th percentile of the distance from its median tile. For W0 the blocks are those of the placement itself.

.. table:: Channel cells against their blocks, tiles

   ===== ============================ ======================= ======================= =====================
   Run   Median distance to a block   Largest 90th percentile Largest distance        Spread, median
         (median of 16 channels)      of the distance         (farthest cell)         (largest channel)
   ===== ============================ ======================= ======================= =====================
   W0    15                           57                      102                     47 (68, channel 6)
   W1    15                           44                      118                     36 (61, channel 10)
   W2    11                           43                      109                     34 (61, channel 8)
   W2, 2 12                           43                      102                     34 (62, channel 8)
   P2    6                            42                      92                      29 (62, channel 14)
   ===== ============================ ======================= ======================= =====================

The static placer without a plan already puts each waveform channel's block RAMs near most of its logic, so the median distance does not change in W1. What the plan changes is the spread of a channel, since its blocks no longer move with its logic. The median spread of the 16 waveform channels falls from 47 tiles in W0 to 34 in W2, and the widest channel from 68 to 61. In P2 the farthest channels are those whose blocks are split across rows: channel 14 keeps 6 of its 9 block RAMs on row 22 and the rest on rows 70 and 82, because the lock holds x 105 to 109 on row 22, and its spread is 62.

What failed or was not checked
------------------------------

* ``sys_clk`` fails in every run on a path of the frozen shell, which the plan does not reach.
* The lock was written from an unlocked run before the present regions, so its shell cells lie outside them (picture ``runs/site_plan_waveform.png`` shows the regions over that placement), and four of its block RAMs take sites that the regions leave to the variant. The landing tiles of ``constraints/landing.csv`` were not used by any run here, since the shell has not been placed with them yet.
* W2 was run on two seeds and every other run on one. W1 and W2 differ in the regions and the plan at once, and their difference in ``cap_l_clk`` (158.3 against 144.5 MHz) comes from the routes of the shell, whose placement is the same.
* P2 is the only routed pulse image, so the shell placement check between two routed images (``make placement-check``) was not run.
