Unit timing of the pulse channel
================================

The pulse channel and each of its submodules were placed and routed alone with ``tools/ooc.sh`` (the channel through ``make ooc TOP=pulse_channel FREQ=107``) on the LFE5U-85F-8BG381 with the static placer and the default seed of nextpnr. The target is 107 MHz, the 80 MHz processing clock with a third of margin. The first runs below were made on the tree at 1e0919b (the channel and ``pulse_events``) and 14af7d3 (the other submodules). The loops were also timed as small modules that hold only the loop with the widths of the channel, written for these runs and not kept. The area work of the last section was run on every step from 6454ca2 to fb33f40.

Restorer loop
-------------

The restorer as first specified took its step from the state it updates, so one sample held a 36-bit subtraction, the clamp to 18 bits, the multiplier and the 51-bit add. That loop alone reached 70.1 MHz. Its critical path, with the carry chains shortened::

   clk-to-q  0.40  0.40 Source q_TRELLIS_FF_Q_4.Q
   routing   1.04  1.44 Net q[26]
   ...       subtraction and clamp                 7.18
   logic     3.07 10.24 Source prod_MULT18X18D_P9.P0
   routing   1.12 11.36 Net prod[0]
   ...       51-bit add and update select         14.27

The multiplier alone takes 3.07 ns, so no arrangement of the same arithmetic fits one cycle of 9.35 ns. The step is now taken from the state one sample older and registered ahead of the multiplier (Channel processing, Baseline restorer), which leaves the multiplier and the add in the loop. The reference model and its tests changed with it. The energy resolution figures moved by at most 0.03 energy units (Reference model figures, Restorer step from the older state).

.. table:: Restorer loop before and after

   ================================= ============ ===============
   Loop                              achieved MHz result at 107
   ================================= ============ ===============
   step from ``Q[n]``, loop alone    70.1         fail
   step from ``Q[n-1]``, loop alone  119.6        pass
   ``pulse_restorer``                114.6        pass
   ================================= ============ ===============

Channel and submodules
----------------------

.. table:: Out-of-context runs at 107 MHz

   ========================== ============ ====== ==================================================
   Unit                       achieved MHz margin worst path
   ========================== ============ ====== ==================================================
   ``pulse_channel``          116.9        +9 %   restorer step, multiplier, 51-bit add
   ``pulse_restorer``         114.6        +7 %   restorer step, multiplier, 51-bit add
   ``pulse_shaper``           148.6        +39 %  pole-zero product ``M * d``
   ``p`` and ``s`` alone      303.7        +184 % 50-bit carry chain of ``s``
   ``pulse_timing``           171.9        +61 %  CFD product ``F * slope``
   ``pulse_events``           144.2        +35 %  double step of the fraction divider
   ========================== ============ ====== ==================================================

No run had a hold violation. The channel's worst path is the restorer loop, 5.67 ns of logic and 2.88 ns of routing::

   clk-to-q  0.40  0.40 Source restorer.step_TRELLIS_FF_Q_16.Q
   routing   1.06  1.46 Net restorer.step[15]
   logic     3.07  4.53 Source restorer.product_MULT18X18D_P9.P0
   routing   1.12  5.64 Net restorer.product[0]
   ...       51-bit add and update select          8.55

Resources before the area work
------------------------------

.. table:: One pulse channel after synthesis at 6454ca2 (yosys ``synth_ecp5 -nowidelut``)

   ================== ====== ================================================
   Cell               Count  Note
   ================== ====== ================================================
   LUT4               1,921  of which the discriminator 512
   CCU2C              563    of which the discriminator 100
   TRELLIS_FF         2,618
   TRELLIS_DPR16X4    92     event queue 70, CFD 13, restorer delay 9
   DP16KD             2      the two delay lines
   MULT18X18D         6      pole-zero 2, gain 2, CFD 1, restorer 1
   ================== ====== ================================================

Counted as the flow counts them (each CCU2C as two LUT4), one channel took 3,047 LUT4, 169 % of the 1,800 that the specification's estimate gives one channel (28,800 for 16). The placed channel took 3,865 logic cells and 92 RAM write cells. Sixteen channels came to about 48,800 LUT4, the estimate of the whole pulse image.

Area
----

The targets for one channel were at most 2,300 LUT4 with carry cells counted twice, 1,700 FF and 24 TRELLIS_DPR16X4, with exactly 6 MULT18X18D and 2 DP16KD, and ``make ooc TOP=pulse_channel FREQ=107`` met. Every step kept ``python3 -m pytest -n 2 tests/pulse`` passing (the channel, core and figure tests, 19 in all) and was measured with yosys ``stat`` on the channel and on each submodule alone.

Most of the flip-flops were delay lines and pipeline registers. The flags of a pulse (run, ``pcross`` and whether it makes an event) travel 18 samples in one ring of distributed RAM, the trapezoid input waits 12 samples in another, and the earlier scaled sums of the slope filter come from a third. The trapezoid lost six register stages: the block RAM output feeds the subtraction directly, the pole-zero sum takes one stage, the shift and clamp of t one, and y is formed in the cycle of the gain products. No DSP register is used, because yosys places none inside MULT18X18D for this device, so every product is registered in fabric where the pipeline needs it.

Most of the LUT4 were arithmetic that yosys maps poorly or that was not needed:

* The four status counts were four 32-bit saturating counters with a 4-to-1 read multiplexer, 283 LUT4 alone. They now share one adder in distributed RAM (``pulse_counts``), each count adding what it has gathered every eight cycles, and a new selection is answered within three cycles, well inside the six cycles of the status bridge.
* The queue kept three pointers of due samples, a 48-bit stamp formed from a registered timestamp, and an energy copy for the histogram. The stamp is now formed from the timestamp input, the histogram update and the event counts are made when the event moves to the output register, and completion needs no maximum of three settings (Channel processing, Events and histogram).
* Each delay line is a ring of exactly its delay on one block RAM port, read before it is written, which needs no read address, fill counter or bypass for R = 1. The rail flag travels in the spare bits of both lines, so the rail test counts rails in its window of 2R + G samples.
* The slope filter takes the discriminator's scaled sum (fast filter plus baseline) and keeps only the low three bits of S, so (S[n] - S[n-L]) >>> l is a 16-bit difference less a borrow and needs no shift.
* yosys merges an addition of three terms into a LUT adder tree. The pole-zero sum is written as two explicit carry chains (107 LUT4 before, 58 after), and a borrow enters below bit 0 of its subtraction.

.. table:: One channel and its submodules, each synthesized alone, before (6454ca2) and after (fb33f40), LUT4 with CCU2C counted twice

   ====================== ====== ====== ====== ===== ====== =====
   Unit                   LUT4   LUT4   FF     FF    DPR    DPR
                          before after  before after before after
   ====================== ====== ====== ====== ===== ====== =====
   ``pulse_channel``      3,047  2,358  2,618  1,452 92     106
   ``pulse_shaper``       1,059  762    1,304  521   0      10
   ``pulse_restorer``     341    254    211    207   9      9
   ``pulse_timing``       90     65     188    85    13     12
   ``pulse_events``       776    515    559    220   70     66
   ``pulse_counts``       283    103    160    48    0      8
   ``chan_discriminator`` 712    712    478    478   0      0
   ====================== ====== ====== ====== ===== ====== =====

The status counts were part of ``pulse_channel`` before, and their figures before come from the same logic synthesized alone. The channel takes less than the sum of its parts, because yosys shares the input registers, the moving-sum taps and the polarity of the shaper with those of the discriminator. In the channel the discriminator now keeps its fast-filter output and baseline, which the slope filter uses.

.. table:: Steps, one channel

   ======= ========================================================== ===== ===== === =============
   Commit  Change                                                     LUT4  FF    DPR ooc at 107
   ======= ========================================================== ===== ===== === =============
   6454ca2 before                                                     3,047 2,618 92  116.9 MHz
   55fa590 queue at stage 24, flags in distributed RAM                2,851 2,198 88
   6221998 trapezoid stages, S[n-L] in RAM, shared count adder        2,684 1,561 105 118.2 MHz
   2979c96 completion without a maximum, rail span, restorer load     2,622 1,560 105
   899ec77 delay lines as rings on one port, rail flag in the lines   2,504 1,453 106 116.9 MHz
   583acf4 slope from the scaled sum, pole-zero sum in two chains     2,386 1,476 106 110.7 MHz
   9b21711 one ring position, CFD crossing found per group of four    2,359 1,453 106 119.0 MHz
   fb33f40 pulse distance held at 2,048                               2,358 1,452 106 118.1 MHz
   ======= ========================================================== ===== ===== === =============

``make ooc TOP=pulse_channel FREQ=107`` on fb33f40::

   clock     constraint MHz  achieved MHz  margin  result
   proc_clk  107.0           118.1         +10%    pass
   hold violations: 0
   placed: LUT4 3202, FF 1452, EBR 2, MULT 6, PLL 0, IO 0

The worst path is again the restorer loop, 5.52 ns of logic and 2.95 ns of routes. At 583acf4 it was the search of the CFD window, from the window register through the search for its first crossing, the read of its values and the queue write (9.04 ns), and finding the crossing per group of four took it out. The placed channel takes 3,202 logic cells and 106 RAM write cells, against 3,865 and 92 before.

.. table:: Targets of one channel

   ================================ ====== ======== =======
   Figure                           Target fb33f40  Result
   ================================ ====== ======== =======
   LUT4, CCU2C counted twice        2,300  2,358    missed
   TRELLIS_FF                       1,700  1,452    met
   TRELLIS_DPR16X4                  24     106      missed
   MULT18X18D                       6      6        met
   DP16KD                           2      2        met
   ``proc_clk`` out of context, MHz 107    118.1    met
   ================================ ====== ======== =======

The LUT4 target is missed by 58 (2.5 %). Of the 2,358, the discriminator, which is shared with the waveform image and was not changed, takes 657 in the channel (the channel with the discriminator as a black box synthesizes to 1,701 LUT4 and 1,103 FF). Its two shifts by ``bl_shift`` in the baseline loop and the mask of the low bits take about 250 of its 712 (462 with a fixed shift). In the channel's own logic the shift and clamp of t takes 233, one two-input multiplexer per bit and step at 34 output bits, and the read multiplexers of the 32-place queue take 138, because every 32-deep column of distributed RAM is two cells of 16 and one LUT4 per bit.

The distributed RAM target cannot be met with the queue of 32 places. Each place holds the 48-bit stamp with two flags, the two 16-bit CFD values, the energy with its flag, the two 12-bit due samples and the pile-up flag of the next pulse, 124 bits in all. For 32 places in columns of 4 bits and two cells that is 66 cells, and 24 cells hold 1,536 bits, less than half of the queue alone. The restorer's 16-sample state takes 9 cells and the CFD slope history and values 12. The count rose from 92 to 106 because the flag and input delays, the earlier scaled sums and the status counts moved from flip-flops into 19 cells. Keeping the stamp as 14 bits with a 36-bit reference would save 16 cells and 34 read multiplexers, but by estimate its reconstruction and the guard against epoch changes take about 60 LUT4 more, so it was not made.

The pulse core was also synthesized alone, ``make variant VARIANT=pulse`` in a separate build folder, on the working tree of fb33f40 (7 min 32 s). That tree held uncommitted changes of the core, histogram, list-mode and register files, so the figure is not that of one commit.

.. table:: ``variant_core`` of the pulse image

   =============== ======
   Cell            Count
   =============== ======
   LUT4            29,816
   CCU2C           8,037
   TRELLIS_FF      31,373
   TRELLIS_DPR16X4 1,778
   DP16KD          102
   MULT18X18D      96
   =============== ======

With each CCU2C counted twice the core takes 45,890 LUT4. Sixteen channels take about 37,700 of them, 131 % of the specification's 28,800.

Tried and not kept
~~~~~~~~~~~~~~~~~~

* A divider of one quotient bit per cycle (ten steps, 11 cycles per event) saved 36 LUT4 but lost 48 of the 417 events of the noise run at a negative slope threshold (``threshold_low``), whose pulses then overran the queue. It was reverted.
* Flagging a saturated count instead of writing all ones added 11 LUT4 to ``pulse_counts``.
* Clearing only the accumulators and y between runs, and not the registers between them, added 9 LUT4, because each run flag then needs its own gate.

Not checked
-----------

The channel has not been placed inside the full pulse image, so the routes between the channel and the list-mode merge are not timed, and the pulse image has not been placed and routed. Only the default seed was run. The ring of the pulse flags is cleared for its first 16 cycles after a reset, but no test resets the channel for fewer than 16 cycles. The discriminator was not changed, so the LUT4 target of the channel stays missed unless its baseline shifts are made cheaper.

Area of the channel
-------------------

The pulse image synthesized to 59,940 LUT4 with carry counted twice (``make synth VARIANT=pulse`` on 0f03902) and packed to 75,849 TRELLIS_COMB of 83,640, 90 % (``make pack VARIANT=pulse``). One channel took 2,358 LUT4 against the 1,800 that the specification's estimate gives it. The channel was synthesized alone with yosys ``synth_ecp5 -nowidelut``, flattened and with the hierarchy kept for the submodule figures, and parts of it were replaced by constants or fixed shifts in scratch copies to see where the cells went. On 0f03902 the shift and clamp of ``t`` took 244 LUT4 (42 of them the clamp select), the discriminator's two shifts by ``k`` 253 (the step ``v << (16 - k)`` 123 of them), the 48-bit add of the event timestamp 52 and the four status counts 103.

Each step below kept the arithmetic of Channel processing and passed ``python3 -m pytest -n 4 tests/pulse tests/top_pulse`` (44 tests). The two discriminator steps also passed ``tests/wave`` and ``tests/top`` (44 passed, the two listed misses xfailed). Each step was placed and routed with ``tools/ooc.sh pulse_channel 107``, the command that ``make ooc TOP=pulse_channel FREQ=107`` runs.

* A clamped ``t`` takes its low bits from the register's reset when ``s`` is negative and from the last shift stage when it is positive, so the clamp select is gone.
* ``R + G``, ``max(I, 17)`` and the mask of the range test of ``t`` are formed once in ``pulse_settings`` and loaded with the channel's settings.
* A channel adds the CFD offset to the low four bits of its timestamp and sends their carry, and the list-mode producer completes every timestamp with one adder.
* The discriminator's shifts by ``k`` take four bits as a fixed shift, since the registers limit ``k`` to 4 to 15. Its scaled sum leaves through a register of its own, so the slope filter no longer adds the fast filter and the baseline again.
* The status counts of four channels share one ``pulse_counts`` in ``pulse_core``, with one adder that visits each of its 16 counts once in 16 cycles.
* The CFD values of a pulse enter the queue a cycle after its push. This saves nothing and takes the search of the CFD window off the queue's write, which had become the worst path (8.96 ns at 90e1e81).

In the table, the total counts each CCU2C as two LUT4, DPR are TRELLIS_DPR16X4 and TRELLIS_COMB are the logic cells as placed.

.. table:: ``pulse_channel`` alone at each step

   ======= ====================================== ===== ===== ===== ===== === ========= ============
   Commit  Change                                 LUT4  CCU2C total FF    DPR ooc MHz   TRELLIS_COMB
   ======= ====================================== ===== ===== ===== ===== === ========= ============
   0f03902 before                                 1,434 462   2,358 1,452 106 118.1     3,202
   341e40a clamp of ``t`` through the reset       1,388 462   2,312 1,452 106 117.8     3,154
   19ad2ad three settings formed once             1,370 451   2,272 1,414 106 116.8     3,108
   891071e timestamp completed by the producer    1,370 430   2,230 1,415 106 119.1     3,064
   50a8570 discriminator shifts by ``k - 4``      1,330 428   2,186 1,411 106 120.0     3,016
   5727bbb status counts of four channels shared  1,260 411   2,082 1,363 98  116.9     2,858
   90e1e81 scaled sum from the discriminator      1,264 395   2,054 1,347 98  111.6     2,826
   2a90f30 CFD values written after the push      1,266 395   2,056 1,385 98  119.5     2,824
   ======= ====================================== ===== ===== ===== ===== === ========= ============

``tools/ooc.sh pulse_channel 107`` on 2a90f30::

   clock     constraint MHz  achieved MHz  margin  result
   proc_clk  107.0           119.5         +12%    pass
   hold violations: 0
   placed: LUT4 2824, FF 1385, EBR 2, MULT 6, PLL 0, IO 0

The worst path is again the restorer loop. With the hierarchy kept, ``pulse_shaper`` fell from 762 to 671 LUT4, ``pulse_events`` from 517 to 460 and ``chan_discriminator`` from 715 to 670, while ``pulse_restorer`` (254) and ``pulse_timing`` (65) did not change. The units that took logic from the channels were synthesized and placed alone as well.

.. table:: Units outside the channel, alone, before (0f03902) and after (2a90f30)

   =============================== ====== ===== ====== ===== =============== ===============
   Unit                            LUT4   LUT4  FF     FF    ooc MHz         ooc MHz
                                   before after before after before          after
   =============================== ====== ===== ====== ===== =============== ===============
   ``pulse_counts``, four channels 412    188   192    137                   171.9
   ``pulse_settings``              47     90    3,291  3,910 231.5 and 270.5 228.3 and 210.6
   ``pulse_listmode``              1,906  1,953 629    679   132.8 and 157.7 133.2 and 161.3
   ``chan_discriminator``          712    671   478    490
   ``wave_channel``                2,014  1,973 1,600  1,596 129.1 and 170.4 135.1 and 176.3
   =============================== ====== ===== ====== ===== =============== ===============

The figures before of ``pulse_counts`` are four of the earlier per-channel counts, 8 TRELLIS_DPR16X4 each, against 16 for the shared one. The timing before of ``pulse_settings`` and ``pulse_listmode`` is that of 8d97b61 (Unit timing of the pulse core), whose files 0f03902 still held. The units with two clocks were run with ``proc_clk=107`` and 133 MHz for ``sys_clk``, and their figures are those of ``proc_clk`` and then ``sys_clk``.

The whole image was synthesized and packed on clean copies of both commits. The shell changed between them by other work (14,050 to 14,014 LUT4).

.. table:: Pulse image, ``make synth VARIANT=pulse`` and ``make pack VARIANT=pulse``

   ============================== =============== ===============
   Figure                         0f03902         2a90f30
   ============================== =============== ===============
   LUT4, CCU2C counted twice      59,940 (72 %)   55,670 (67 %)
   ``variant_core`` LUT4          45,890          41,656
   FF                             42,244          42,475
   TRELLIS_DPR16X4 in the core    1,778           1,714
   EBR, MULT18X18D                113, 96         113, 96
   TRELLIS_COMB after packing     75,849 (90 %)   70,849 (84 %)
   ============================== =============== ===============

Sixteen channels and their shared counts now take 33,648 LUT4, 117 % of the 28,800 that the specification's estimate gives them, against 131 % before. The channel meets the earlier target of 2,300 LUT4 and misses the estimate's 1,800 by 256, or by 303 with its share of the counts.

Four changes were tried and not kept, or kept in another form.

* The clamps of the restorer's step and of the energy through their registers' resets saved nothing, because their data come from a carry chain and the select has no other LUT to merge with.
* A non-restoring step of the divider, written as a scratch module, needs an add or subtract chosen per step. With yosys that becomes two carry chains and a select, or one chain with 18 XOR gates in front, never the inversion inside CCU2C, so it saves nothing over the restoring step.
* The first shared ``pulse_counts`` reached 101.4 MHz alone, with the select of the waiting increments in front of the adder. They are now taken into a register a cycle before the visit. The next version failed ``test_processing_reset_in_mid_traffic``, because the first read after a release came within the pass that writes zero and returned a count of the earlier run. A count now reads as zero until that pass ends.
* Forming the fast filter in the baseline loop and comparing it with ``T`` and ``T >>> 1`` there, in place of the two limits of the stage before, saved a further 58 LUT4 in the pulse channel and 73 in the waveform channel. It puts two carry chains in the path to the baseline update, and ``wave_channel`` alone fell from 135.1 to 116.8 MHz at 107, so it was not made, because ``proc_clk`` of the waveform image closes on the full device with little margin (Timing closure of the waveform image).

The discriminator changes also shrink the waveform image. ``make synth VARIANT=waveform`` on 0f03902 gave 53,830 LUT4 with carry counted twice, and on 0f03902 with the ``chan_discriminator`` and ``wave_channel`` files of 2a90f30 it gave 53,086, 744 fewer (46 per channel), with the shell the same. Neither image was placed and routed, and only the default seed was run out of context. Saturation of the shared counts was not simulated, because it needs 2\ :sup:`32` increments. Their other behaviour was compared with a reference count in a scratch testbench (16 counts, random increments no closer than every second cycle, a reset in mid-run) that is not kept. The channel testbench now completes each event's timestamp as the producer does, and with a lag of 25 in place of 26 it failed ``test_tails_pileup_and_drift`` with every event one sample late.

Event queue in block RAM
------------------------

The pulse image packed to 70,849 TRELLIS_COMB with 1,714 TRELLIS_DPR16X4 in its core, 98 per channel, and ``pulse_events`` alone took 66 of them for its queue of 32 places. Distributed RAM ties each cluster to fixed slices of one tile, and in the full-size placement of seed 1 the static placer's legaliser raised the HPWL from 543,105 to 899,626.

The timestamps, CFD values and energies of the queue, 100 bits of each place, are now held in three PDPW16KD of 512 x 36 per channel, inferred with the ``ram_style`` and ``no_rw_check`` attributes. One holds the upper 36 bits of the timestamp and one the two CFD values. The third holds the low timestamp bits, their carry and the two flags (15 bits) in byte lanes 0 and 1 and the energy in lanes 2 and 3, behind a single write port. A push takes that port first, and an energy taken in the same cycle waits one cycle in a register, which is enough because pushes are at least two cycles apart. The due samples and the pile-up flags stay in distributed RAM and registers, since they are compared at other places in every cycle.

The CFD values are read one cycle ahead of the divider's load. While an event is held, the next load can only take the place after it, and otherwise the head, so the read address comes from registers alone. The head's timestamp and energy are read while the fraction is divided. Every event therefore leaves the channel in the same cycle as before, at most one every seven cycles. The channel testbench logs of the seven runs of ``test_pulse_channel.py`` (927 events, with their cycles) were identical before and after the change, and in those runs an energy waited for the port 181 times, counted with an instrumented copy of the RTL that is not kept.

.. table:: Before (d9ee15a) and after (ee5d530)

   ========================================= ======= =======
   Figure                                    before  after
   ========================================= ======= =======
   ``pulse_channel`` LUT4                    1,266   1,193
   ``pulse_channel`` CCU2C                   395     395
   ``pulse_channel`` TRELLIS_FF              1,385   1,408
   ``pulse_channel`` TRELLIS_DPR16X4         98      46
   ``pulse_channel`` DP16KD                  2       5
   ``pulse_channel`` TRELLIS_COMB placed     2,824   2,443
   ``pulse_channel`` ooc MHz at 107          119.5   118.5
   image LUT4, CCU2C counted twice           55,670  54,562
   image TRELLIS_DPR16X4 in ``variant_core`` 1,714   882
   image TRELLIS_COMB after packing          70,849  64,743
   image TRELLIS_RAMW after packing          1,823   991
   image DP16KD                              113     161
   seed 1 HPWL before legalise               543,105 541,837
   seed 1 HPWL after legalise                899,626 651,817
   seed 1 wirelength after refinement        795,928 598,356
   seed 1 ``proc_clk`` after placement, MHz  39.7    59.4
   seed 1 ``sys_clk`` after placement, MHz   67.8    83.7
   seed 1 fewest overused wires, router2     50,701  19,114
   ========================================= ======= =======

The channel figures come from ``make ooc TOP=pulse_channel FREQ=107``, those before from 2a90f30 (Area of the channel), whose channel d9ee15a did not change. The image figures come from ``make synth pack VARIANT=pulse`` and the placement figures from ``make pnr VARIANT=pulse`` (seed 1), each on a clean export of d9ee15a and on the same export with the ``pulse_events`` of ee5d530. The worst path of the channel is still the restorer loop::

   clock     constraint MHz  achieved MHz  margin  result
   proc_clk  107.0           118.5         +11%    pass
   hold violations: 0
   placed: LUT4 2443, FF 1408, EBR 5, MULT 6, PLL 0, IO 0

The legaliser now adds 20 % to the wirelength against 66 % before. Neither run routed. In both, router2 reduced the overuse in every iteration down to a minimum and then raised it again. The run before was stopped in its iteration 7 and the run after in its iteration 13::

   before  iter=5 wires=1478706 overused=50701 overuse=53347 archfail=NA
   before  iter=6 wires=1494720 overused=52758 overuse=55515 archfail=NA
   after   iter=8 wires=1321129 overused=19114 overuse=19640 archfail=NA
   after   iter=12 wires=1342975 overused=21268 overuse=21839 archfail=NA

.. table:: Overused wires per iteration of router2, seed 1

   ========= ======= ======
   Iteration before  after
   ========= ======= ======
   1         103,060 86,076
   2         71,868  54,500
   3         57,038  36,602
   4         51,522  27,224
   5         50,701  22,567
   6         52,758  20,442
   7                 19,500
   8                 19,114
   9                 19,143
   10                19,729
   11                20,311
   12                21,268
   ========= ======= ======

The image now takes 161 EBR, 132 % of the specification's estimate of 122, and 150 of them are in the variant core. The floorplan reserved 104 EBR for the variant part, so the reserve is now 150 (357faab). The sites outside the shell regions hold 192 EBR, so the variant part fits outside them at 78 %. ``make floorplan-check VARIANT=pulse`` on d9ee15a and on ff82e97 passed its region check on the packed image (the network region takes 8 of its 10 EBR, the event path 3 of 6) and then failed its last step, the comparison with the document, on both. On ff82e97 the table of sites against the variant part matched the document, and only the region table differed, because the document's region table is generated with the waveform regions and the check of the pulse image writes the shell regions only.

An energy is lost only if three energies fall due in successive cycles around two pushes, which needs the peak delay to change twice in mid-run between three successive pulses. No test changes the peak delay in mid-run. A simulation error reports the loss, and it was seen to fire in a scratch testbench of ``pulse_events`` with pulses two cycles apart at peak delays of 20, 19 and 18 and pushes in the cycles of the first and third energy. With peak delays of 20, 19 and 19 that testbench gave the same events in the same cycles from the old queue and the new one. The testbench is not kept. The image did not route, so no path of it was timed after routing, the block RAM paths included, and only seed 1 was placed.

The energies then went back to distributed RAM with a write port of their own, 17 bits by 32 places, written in the cycle in which each energy is taken, as before ee5d530, so that no energy can be lost. The second block RAM now holds only the low 15 bits of each place, and the head's energy is read into a register in the same cycle as its timestamp, so events leave in the same cycles. ``python3 -m pytest -n 8 tests/pulse tests/top_pulse`` passed (44) with the change. The channel was not placed alone again, and the image's packed figures with this change are those of the README's status, from the CI run.

List mode in two levels
-----------------------

In the image the central merge's grant and take reached all 16 channels, and the router's heat map named them among the most overused nets (Place and route of the pulse image). The merge now has two levels (Units and internal interfaces, List mode): each channel sends its event as four words after a take of its own, an 8:1 ``pulse_side_merge`` beside each side's channels takes whole events, and ``pulse_listmode`` merges the two sides 2:1 into a list-mode FIFO of 32-bit words. Every link between the levels is registered at both ends. The FIFO takes 4 DP16KD instead of 6, because it holds 512 events of four 32-bit words where it held 1,024 events of 98 bits.

The histogram read-modify-write already closed alone at 107 MHz. It now keeps its counts through the processing reset, which removes the first sweep, the ``hard`` flag and its term in the count select. Its worst path runs from the block RAM output (4.26 ns) through the compare of the older write into the reset of the count register (6.87 ns).

The units were placed alone with ``make ooc`` on an export of 3973940 (before) and on a copy of the working tree that was committed unchanged as be290a3 (after). The units with two clocks ran with ``CLOCKS="proc_clk=107 sys_clk=133"``, and their figures are ``proc_clk`` and then ``sys_clk``.

.. table:: Units alone at 107 MHz, before (3973940) and after (be290a3)

   ==================== ============ ============ ====== ===== ====== ===== ====== =====
   Unit                 MHz          MHz          LUT4   LUT4  FF     FF    EBR    EBR
                        before       after        before after before after before after
   ==================== ============ ============ ====== ===== ====== ===== ====== =====
   ``pulse_histogram``  140.6        145.6        282    288   195    193   4      4
   ``pulse_listmode``   133.2, 161.3 167.3, 178.5 2,163  1,215 679    700   6      4
   ``pulse_side_merge``              127.8               196          97           0
   ``pulse_channel``    118.0        117.6        2,488  2,541 1,402  1,438 5      5
   ==================== ============ ============ ====== ===== ====== ===== ====== =====

LUT4 are the placed logic cells of each run. Every run passed with no hold violation. The histogram's configuration values were then written as an initial loop outside synthesis (ca9bf55), for Icarus, and ``pulse_histogram`` alone on that tree reached 144.3 MHz with 280 LUT4 and 193 FF. ``make ooc TOP=pulse_histogram FREQ=107`` on be290a3::

   clock  constraint MHz  achieved MHz  margin  result
   clk    107.0           145.6         +36%    pass
   hold violations: 0
   placed: LUT4 288, FF 193, EBR 4, MULT 0, PLL 0, IO 0

The side merge's worst path is its round-robin choice, from the register of the channel taken last through the masked subtraction to the take (7.82 ns). That of ``pulse_listmode`` in ``proc_clk`` is the FIFO level against the room for four words. The channel's worst path is still the restorer loop. A channel now keeps the 96 bits of its next event and a 32-bit word register, against the 128-bit event register before.

.. table:: Pulse image, ``make synth VARIANT=pulse`` and ``make pack VARIANT=pulse``, before (3973940) and after (be290a3)

   ============================== ======== ========
   Figure                         before   after
   ============================== ======== ========
   LUT4, CCU2C counted twice      54,385   54,516
   ``variant_core`` LUT4          40,349   40,480
   FF                             42,717   43,529
   DP16KD                         161      159
   TRELLIS_COMB after packing     65,536   65,767
   TRELLIS_RAMW after packing     1,151    1,167
   ============================== ======== ========

The image grew by 231 logic cells (0.3 % of the device) and 812 flip-flops, most of them the word registers of the channels and the landing registers of the merges. The distributed RAM grew by the two side queues of 16 words (16 RAMW). The merge units were timed alone and not inside the placed image.
