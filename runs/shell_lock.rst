Shell placement lock on the full images
=======================================

Every run below, up to the last section, used commit 0f03902 and nextpnr-ecp5 0.11.1 on the LFE5U-85F-8BG381 with the options of the flow (``--placer static --router router2``) and ``constraints/snowpack.lpf``. The reference is seed 1 of ``make synth seeds VARIANT=waveform`` on an export of 0f03902, whose four seeds are those of Timing closure of the waveform image, section Reset fan-out, read FIFO and lane slip (0f03902). The pulse netlist came from ``make synth seeds VARIANT=pulse`` on the same export, and its shell netlist is the waveform one byte for byte (``tools/netlist_hash.py``, 23,330 cells). The lock was written from the routed seed 1 with ``tools/shell_lock.py write``, and each locked run was nextpnr by hand with those options and the pre-place script of ``tools/shell_lock.py fragment``, the command that ``make -n pnr SHELL_LOCK=constraints/shell_lock.csv`` prints.

Causes of the crashes
---------------------

The packer joins every flip-flop whose data input is driven by a LUT output into one cluster with that LUT, the LUT being the root, and a flip-flop fed by a carry or RAM LUT joins the cluster of the chain or RAM (nextpnr source, ``ecp5/pack.cc``, ``pack_ffs``). The static placer handles a cluster only through its root. Its strict legaliser places an unplaced root by calling ``bindBel`` for every member at the new site, and ``bindBel`` of the ECP5 architecture only asserts that the new site is free, so a member that is bound already keeps its old site as well (``placer_static.cc``, ``legalise_placement_strict``, and ``ecp5/arch.h``, ``bindBel``). A root that is bound is skipped, and members of other chunks are never enqueued (``legalise_step``). The two assertions follow from which half of such a cluster the lock binds.

.. table:: Assertions of nextpnr 0.11.1 and the cells that trip them

   ================================= ================================== ==========================================================
   Assertion                         Cluster bound in part              Where it fails
   ================================= ================================== ==========================================================
   ``slot == nullptr`` (arch.h:585)  locked flip-flop, free LUT root    The legaliser places the cluster elsewhere, the locked
                                                                        site still points to the moved flip-flop, and the first
                                                                        chain move of the SA refinement that lands there binds
                                                                        into it (``placer1.cc``, ``try_swap_chain``).
   ``bel != BelId()`` (arch.cc:282)  locked LUT root, free flip-flop    The flip-flop is never placed, and the global clock
                                                                        router asks for its clock pin (``ecp5/globals.cc``,
                                                                        ``route_logic_tile_global``, ``getBelPinWire``).
   ================================= ================================== ==========================================================

Binding through the ``BEL`` attribute does not help, because the static placer binds those attributes itself before placement (``prepare_cells``), at the same strength. The old lock counted the packer's constant drivers ``$PACKER_GND`` and ``$PACKER_VCC`` as shell cells. In the packed waveform image of 0f03902 the only cluster across the lock is ``$PACKER_GND`` with the variant flip-flop ``core.waveform.core.channel[3].unit.discriminator_rst_TRELLIS_FF_Q``. With the old pre-place script (``ctx.bindBel`` on every shell cell) on seed 2, placement finished, a pre-route script found that flip-flop as the one unplaced cell, and nextpnr stopped::

   Info:     routing clock net $glbnet$proc_clk using global 6
   terminate called after throwing an instance of 'nextpnr_ecp5::assertion_failure'
     what():  Assertion failure: bel != BelId() (/.in/nextpnr/ecp5/arch.cc:282)

The run of the fbd1b6a netlist with carry chains and distributed RAM left free still bound their flip-flops, which are neither carry nor RAM cells, and so locked those clusters without their roots. The packed image of 0f03902 has 1,998 shell flip-flops in carry clusters and 361 in RAM clusters, and every one of them would be such a flip-flop, which gives the first assertion. The fbd1b6a and ae3c0cc netlists were not rebuilt, so their own counts were not taken. Both assertions were also reproduced on ``tests/cases/flow/lock_pairs.sv``, whose pairs cross the boundary in both directions. The old script stopped with ``slot == nullptr`` in the first refinement iteration, with the ``BEL`` attribute as well. With the flip-flops fed from the variant left out of the lock, it stopped with ``bel != BelId()`` while routing the global clock, and seven variant flip-flops were unplaced.

Three more faults were found, the first in the source and the others in trials. The strict legaliser rips up a bound cell outside any cluster whatever its strength and binds it again weakly, so the refinement may move it. The packer places the global buffers in the order of the load counts of their clocks, and a lock of the shell alone applied to the waveform image found three buffers on other sites. Which flip-flop joins a LUT depends on the order of the cells in the netlist, so the pairs of the two images differ. The lock of the waveform seed 1 left 20 ``network.control_fifo`` registers of the pulse image paired with carry LUTs in other tiles, and a lock of the shell alone applied to the waveform image failed in routing on such a pair::

   ERROR: Failed to route arc 0.0 of net 'network.control_fifo.store_end_CCU2C_A1_S1[7]', from X96/Y33/F1_SLICE to X92/Y32/DI5_SLICE.

.. table:: Flip-flops joined to the packer's constant drivers

   ============================= ================================================ ===================================================
   Netlist                       ``$PACKER_GND``                                  ``$PACKER_VCC``
   ============================= ================================================ ===================================================
   waveform                      core.waveform.core.channel[3].unit.              event_buffer.skip_pending_TRELLIS_FF_Q
                                 discriminator_rst_TRELLIS_FF_Q
   pulse                         variant_producer.words_seen_TRELLIS_FF_Q_6       core.pulse.core.channel[2].unit.shaper.
                                                                                  round2_TRELLIS_FF_Q
   shell with the stub core      network.stream.first_offset_TRELLIS_FF_Q         sdram.init_done_TRELLIS_FF_Q
   ============================= ================================================ ===================================================

The fixes are the rules of Floorplan, section Placement lock (75a263d, 5ecd6ac). The pre-place script binds the free half of a pair next to its locked half, gives the data of a locked flip-flop paired with a LUT it is not next to to the M input, moves the global buffers to their locked sites and keeps every free cell off the locked sites. The constant drivers belong to neither part.

Shell alone
-----------

The shell netlist of the waveform run was linked with the stub core ``tests/cases/flow/shell_stub_core.sv``, whose outputs come from LUTs, so variant LUTs feed shell registers. The stub was synthesized with ``read_slang --top variant_core --empty-blackboxes -v ecp5_cells.v`` and ``synth_ecp5 -nowidelut``, and linked with ``read_json``, ``hierarchy -top snowpack_top`` and ``flatten -noscopeinfo`` as in the flow, which gave 23,627 cells and 26,861 shell cells after packing.

.. table:: Shell with the stub core, lock of seed 1

   ====================================== ====== ========================================================================
   Pre-place script                       Seed   Result
   ====================================== ====== ========================================================================
   none                                   1      routed in 5 minutes, lock written
   old script                             2      ``slot == nullptr`` (arch.h:585) in the first refinement iteration
   new script                             2      routed, 52 pair partners bound, 26,861 of 26,861 shell cells on their BEL
   new script, one register moved         2      routed, ``placement_compare`` 1 moved, exit status 1
   ====================================== ====== ========================================================================

Full images
-----------

The locked waveform run of seed 2 bound 26,616 cells, found 245 placed by the packer, bound the one free pair partner (``$PACKER_VCC`` next to ``event_buffer.skip_pending``) and placed and routed in 18 minutes against 23 minutes for seed 1 unlocked, both on the shared machine. Its strict legaliser had 48,145 cells to place against 63,711. For the perturbed lock, ``network.stream.first_offset_TRELLIS_FF_Q_9`` was moved from X120/Y14/SLICEB.FF0 to the empty tile X55/Y40 and the run used seed 3::

   waveform seed 1 against locked seed 2
   placement_compare: 26861 and 26861 shell cells, 26861 on the same BEL, 0 moved, 0 only in the first, 0 only in the second
   waveform seed 1 against unlocked seed 2
   placement_compare: 26861 and 26861 shell cells, 410 on the same BEL, 26451 moved, 0 only in the first, 0 only in the second
   waveform seed 1 against seed 3 with the perturbed lock (exit status 1)
   moved network.stream.first_offset_TRELLIS_FF_Q_9: X120/Y14/SLICEB.FF0 -> X55/Y40/SLICEA.FF0
   placement_compare: 26861 and 26861 shell cells, 26860 on the same BEL, 1 moved, 0 only in the first, 0 only in the second

The flow itself was run once with the lock, ``make synth pnr VARIANT=waveform SHELL_LOCK=../lock/shell_lock.csv`` (the file committed as ``constraints/shell_lock.csv``) in an export of 0f03902 with the tools and the floorplan make file of 92134a8. Its netlist was the same file as that of the reference, and seed 1 placed and routed with every shell cell on its BEL (``placement_compare`` 0 moved against seed 1 unlocked and against locked seed 2). ``make`` ended with ``committed seed 1: FAIL`` on ``sys_clk`` only.

The pulse image took the same lock on seeds 1 and 2. Its pre-place script bound 26,616 cells, found 245 placed by the packer, bound ``$PACKER_GND`` next to ``variant_producer.words_seen_TRELLIS_FF_Q_6``, which is joined to it in this image only, and gave 20 ``network.control_fifo`` registers their data on M. A third run of seed 1 with ``--no-route`` wrote the placed netlist, which is the placement of the routed run of that seed (the same timing estimate after placement to the last digit), and the compare accepted it only with ``--placed``::

   placement_compare: .../p1_placed/placed.json is not routed
   waveform seed 1 against locked pulse seed 1, placed (--placed)
   placement_compare: 26861 and 26861 shell cells, 26861 on the same BEL, 0 moved, 0 only in the first, 0 only in the second

Neither locked pulse run routed. Both were stopped, seed 1 at router iteration 13 with 86,292 overused wires and seed 2 at iteration 11 with 77,991, because their overuse had risen at every iteration since the fifth. The unlocked pulse runs of the same tree had been stopped before they routed, with their overuse rising too (seed 1 at iteration 11 with 44,563, seed 3 at iteration 7 with 46,075), so no run of the pulse image of this tree has routed, with or without the lock. At iteration 7 the locked seeds had 54,570 and 56,948 overused wires against 35,778 and 46,075 for the unlocked seeds 1 and 3, so the lock adds to the congestion. The check of the two routed images (``make placement-check``) was therefore not made, and no routed figure of a locked pulse run exists. The timing estimate of nextpnr after placement, before routing, is set against the unlocked runs below.

.. table:: Pulse image, maximum frequency in MHz estimated after placement, 0f03902

   ============================== ======= ======== ========= ========= ========== ==========
   Run                            sys_clk proc_clk cap_l_clk cap_r_clk eth_rx_clk eth_tx_clk
   ============================== ======= ======== ========= ========= ========== ==========
   target                         100     80       140       140       125        125
   pulse 1, unlocked              59.6    46.3     150.9     83.2      133.2      149.1
   pulse 2, unlocked              67.3    35.4     150.4     82.8      109.7      158.4
   pulse 1, locked                72.1    54.2     110.6     156.7     161.6      164.3
   pulse 2, locked                57.5    29.6     110.6     156.7     161.6      164.3
   ============================== ======= ======== ========= ========= ========== ==========

The estimates of ``cap_l_clk``, ``cap_r_clk`` and the two Ethernet clocks are the same on both locked seeds, as their logic lies in the locked shell.

.. table:: Routed maximum frequency in MHz, 0f03902

   ============================== ======= ======== ========= ========= ========== ========== ====
   Run                            sys_clk proc_clk cap_l_clk cap_r_clk eth_rx_clk eth_tx_clk Hold
   ============================== ======= ======== ========= ========= ========== ========== ====
   target                         100     80       140       140       125        125
   waveform 1, unlocked           81.7    74.6     129.0     168.2     155.3      173.2      0
   waveform 2, unlocked           89.7    77.3     146.0     171.1     143.9      168.5      0
   waveform 1, locked             87.4    84.2     149.4     149.3     141.5      164.9      0
   waveform 2, locked             84.3    79.0     132.3     150.3     157.0      175.0      0
   waveform 3, unlocked           91.4    83.0     143.1     173.0     136.8      170.8      0
   waveform 3, perturbed lock     87.9    78.3     141.7     161.8     156.6      169.8      0
   ============================== ======= ======== ========= ========= ========== ========== ====

The figures are those of ``tools/flow_report.py full`` on each run's log and report. Every crossing of ``constraints/crossings.csv`` stayed within its bound in the locked runs, the largest being ``proc_clk`` to ``sys_clk`` at 8.00 of 10 ns on locked seed 2. No locked run met every clock, as no unlocked run of this tree did. Against the unlocked run of the same seed, locked seeds 1 and 2 were each faster on three clocks and slower on three. ``cap_r_clk`` was slower in every locked run (149.3 to 161.8 MHz against 164.8 to 173.0 MHz on the four unlocked seeds), although the cells of its domain sat where they sat in the unlocked seed 1, so the difference comes from the routes, not from the placement of that domain.

What failed or was not checked
------------------------------

* The pulse image did not route with the lock before the stop, so the two routed images were never compared and the lock was shown on the placed pulse image only.
* These runs did not use the flow's default lock. Only the locked seed 1 went through ``make pnr``, the other locked runs were made by hand with the command that it prints, and ``make placement-check`` was not run.
* The locked waveform run of seed 2 used a pre-place script written just before 75a263d, which bound each cell without first testing the type and the occupancy of its site. The script of 5ecd6ac, which the perturbed and the pulse runs used, binds the same cells in the waveform image (same summary line, no register on M).
* The error for a register that cannot take its data on M beside a LUT that uses M was never seen to fail, because neither netlist nor the test designs have such a LUT (``synth_ecp5 -nowidelut``).
* A placement of the waveform image on seed 2 with the lock but without the region of free sites also left all 26,861 shell cells on their BEL, so the legaliser's rip-up of locked cells, which the source allows, was not seen in these images. The region stays, and its cost in time or frequency was not measured.
* The netlists of ae3c0cc and fbd1b6a were not rebuilt, so the counts of clusters locked in part in the earlier runs are taken from the packed image of 0f03902, whose shell differs.

Lock of the frozen shell
------------------------

The shell changed for timing closure after 0f03902, the last time in abb19ff (Routed paths of the waveform image), so the lock above went stale. ``make synth seeds VARIANT=waveform`` on an export of abb19ff gave the reference, and ``tools/shell_lock.py write`` wrote the lock from its seed 1, 26,911 shell cells, into ``constraints/shell_lock.csv``. The flow now applies it by default. An export of 99b0cab with that lock then ran ``make VARIANT=waveform SHELL_LOCK=constraints/shell_lock.csv build/flow/waveform/seed-2/report.json`` and the same for the pulse image on seed 1. Both synthesized again in the export, and their shell netlists had the hash of the abb19ff shell (36ac8d46..., 23,387 cells), as had the pulse shell of 357faab. The trees differ only in the pulse channel's event queue (ee5d530) and in files outside the RTL.

.. code-block:: text

   waveform seed 2: shell lock: 26666 cells bound, 245 already placed, 0 global buffers moved, 2 pair partners bound,
                    0 registers on M, 78789 free cells on 152356 free sites, 0 errors
   pulse seed 1:    shell lock: 26666 cells bound, 245 already placed, 0 global buffers moved, 0 pair partners bound,
                    11 registers on M, 82037 free cells on 152356 free sites, 0 errors
   waveform seed 1 against locked waveform seed 2
   placement_compare: 26911 and 26911 shell cells, 26911 on the same BEL, 0 moved, 0 only in the first, 0 only in the second
   waveform seed 1 against unlocked waveform seed 2
   placement_compare: 26911 and 26911 shell cells, 429 on the same BEL, 26482 moved, 0 only in the first, 0 only in the second

.. table:: Routed maximum frequency in MHz, waveform image of abb19ff

   ==================== ======= ======== ========= ========= ========== ========== ====
   Run                  sys_clk proc_clk cap_l_clk cap_r_clk eth_rx_clk eth_tx_clk Hold
   ==================== ======= ======== ========= ========= ========== ========== ====
   target               100     80       140       140       125        125
   seed 1, unlocked     81.4    76.2     150.7     162.1     138.9      153.0      0
   seed 2, unlocked     87.1    76.4     169.4     170.5     161.3      156.4      0
   seed 2, locked       83.5    65.6     151.9     152.7     140.0      155.9      0
   ==================== ======= ======== ========= ========= ========== ========== ====

The locked seed 2 placed and routed in 20 minutes on the shared machine, and every crossing stayed within its bound. Its ``proc_clk`` fell to 65.6 MHz, and ``cap_r_clk`` was again lower than in the unlocked runs. The pulse runs bound every shell cell with no error but did not route (Place and route of the pulse image, section Block RAM queues and the lock), and neither wrote its placement, so for this lock the placement check was run between two waveform images only, and the pulse image was not compared even after placement.


The lock test design in CI (12946fd)
------------------------------------

``test_lock_gives_a_constant_input_of_a_locked_register_to_m`` (tests/flow/test_floorplan.py) failed in the CI run of 12946fd. It locks the shell cells of ``tests/cases/flow/lock_pairs.sv`` (variant 0, static placer, seed 1) and places variant 2, where the shell register ``relay`` takes a constant. The test expected the packer's constant to find the LUT site next to ``relay`` taken and so go to M; in CI that site was free, the constant joined ``relay`` as a pair partner, and the script printed::

   shell lock: 45 cells bound, 7 already placed, 0 global buffers moved, 16 pair partners bound, 0 registers on M,
               2 free cells on 178969 free sites, 0 errors

The first locked cells that CI printed lie in other tiles than here (``$feed_out$core_shell_mix_1_CCU2C_S1_3$CCU2_COMB1$COMB1`` on X64/Y47 in CI, X67/Y44 here), so the seed 1 placement of the test design differed. On this machine, with yosys 0.69 and nextpnr-ecp5 0.11.1, the netlist was the same byte for byte in five runs (empty HOME, run side by side) and with the source on another path, and the shell cells took the same sites in six runs side by side, six runs beside 16 busy processes, four runs on two to five processors (``taskset``) and runs with 1, 2, 4, 8, 15 and 32 threads; ``relay`` was always on X68/Y43/SLICED.FF0 beside the locked ``led_LUT4_Z_2``. The cause of the CI placement was not found. With ``relay`` moved in the lock to a free flip-flop site whose LUT site is free, the test failed here with the line above. The test now moves ``relay`` beside a locked output LUT, in a tile without the counter's registers, whenever the seed 1 lock leaves its LUT site free, and passes both with the lock as it comes and with ``relay`` moved (d70dbeb).
