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
