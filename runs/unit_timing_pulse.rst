Unit timing of the pulse channel
================================

The pulse channel and each of its submodules were placed and routed alone with ``tools/ooc.sh`` (the channel through ``make ooc TOP=pulse_channel FREQ=107``) on the LFE5U-85F-8BG381 with the static placer and the default seed of nextpnr. The target is 107 MHz, the 80 MHz processing clock with a third of margin. The channel and ``pulse_events`` were run on the tree at 1e0919b, and the other submodules on 14af7d3, since when they have not changed. The loops were also timed as small modules that hold only the loop with the widths of the channel, written for these runs and not kept.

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

Resources
---------

.. table:: One pulse channel after synthesis (yosys ``synth_ecp5 -nowidelut``)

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

Counted as the flow counts them (each CCU2C as two LUT4), one channel takes 3,047 LUT4, 169 % of the 1,800 that the specification's estimate gives one channel (28,800 for 16). The placed channel takes 3,865 logic cells and 92 RAM write cells. The discriminator, shared with the waveform image, accounts for 712 of the 3,047, the shifter ahead of the clamp of ``t`` for 250 and the event queue's storage for 70 RAM cells. Sixteen channels would take about 48,800 LUT4, the estimate of the whole pulse image.

Not checked
-----------

The channel has not been placed inside the full pulse image, so the routes between the channel and the list-mode merge are not timed. Only the default seed was run. The LUT overrun is not resolved.
