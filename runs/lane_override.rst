Lane override while running
===========================

An override (page 3) ran through the trainer's load state, which pulsed LOADN of the selected lane's DELAYF and so returned it to zero taps, and then stepped it up to the new value with DIRECTION tied to 0. The lane sampled at every tap from 0 to the target while the side delivered. On the frame lane the frame word check saw the edge of the eye, which the supervisor handles as a clock loss. On a data lane the channel received wrong samples.

The trainer now steps from the lane's present delay and slip, which are what the DELAYF and the gearbox hold after a training or an earlier override. It takes them from the report multiplexer of the control unit, which already selects one lane's delay and slip for the host's read of ``left_lane`` and ``right_lane``: while an override runs, the trainer claims that multiplexer for its lane, and the report follows the host's selection again once the override is done. An override skips LOADN, sets a direction register from the comparison with the new value and moves the delay by the difference, one tap per MOVE pulse. DIRECTION passes the same two register stages as MOVE, so it is settled before the first MOVE pulse and holds until the last one has fallen. The slip and the target are written only if they change. Training still loads zero taps and scans upwards.

A first version selected the present values with a multiplexer of its own in the trainer, which added about 240 LUT4 and 96 flip-flops to each capture region. Two shell-alone runs of that shell (seeds 1 and 2, heap placer) stopped in the strict legaliser or the refinement without a new log line for 15 and 20 minutes, as the runs of Placement of the shell alone did before the capture regions were widened; seeds 3 and 4 were stopped after 4 minutes, when the smaller form below was written. Taking the values from the control unit's multiplexer makes the shell 276 LUT4 and 120 flip-flops smaller than that version (``make shell``, waveform shell statistics).

Unit test
---------

``test_override_steps_the_delay_from_its_present_value`` (tests/capture) overrides the frame lane and data lane 5 of side A while it delivers, each 4 taps up, 8 taps down, to its own values and back to the trained value. Every DELAYF of the side is watched during each override: no LOADN edge, MOVE only on the selected lane, DIRECTION right at both edges of MOVE and never changing while MOVE is high, taps only between the old and the new value, one MOVE pulse per tap of difference, no gearbox slip and no slip write. The samples of the side stay exact and no error flag rises.

.. table:: The override scenario on the tree before the mend and on planted faults

   ================================================== ===================================================================
   Tree                                               Checks that failed
   ================================================== ===================================================================
   before the mend (5c9adfe)                          LOADN, taps outside the interval (0 taps), DIRECTION 0 on a move
                                                      down, 93 moves for 4 taps, slip written, wrong samples of channel 2
                                                      after the override of lane 5
   MOVE also on the next lower lane                   MOVE on lane 15 during the override of lane 16, its taps outside
   DIRECTION toggled in the first cycle of MOVE_HIGH  DIRECTION changed while MOVE was high, DIRECTION at the fall of MOVE,
                                                      lane reads a delay that its DELAYF does not hold
   gearbox slip in PLACE of an override               gearbox slip, wrong samples on every channel
   target not written by an override                  lane reads a delay that its DELAYF does not hold
   ================================================== ===================================================================

Capture timing
--------------

``make capture-timing`` places ``lane_side`` alone with the capture clock at 187 MHz, a third above 140 MHz, here on seeds 1 to 3 with ``CAPTURE_SEED``.

.. table:: ``cap_clk`` of ``lane_side`` alone in MHz

   ============================================= ======== ======== ======== =====================================================
   Tree                                          Seed 1   Seed 2   Seed 3   Worst paths
   ============================================= ======== ======== ======== =====================================================
   5c9adfe, before the mend                      184.88   195.81   193.61   trainer state decode (1), FIFO write enable (2, 3)
   own select in the trainer, priority chain     174.49                     ``trainer.selected`` through a chain of LUTs to
                                                                            ``present_slip``
   own and-or select, distance in LOAD           185.87   179.12   185.12   trainer state decode (1), FIFO write enable (2),
                                                                            ``target_value`` to ``remaining`` (3)
   own and-or select, distance registered        190.51   192.01   196.58   trainer eye scan (1), FIFO write enable (2, 3)
   report multiplexer, claim unregistered        147.84   159.82   182.08   trainer state through the claim into the
                                                                            multiplexer's first stage (1)
   report multiplexer, selection registered      191.06   194.10   180.12   trainer eye scan (3)
   ============================================= ======== ======== ======== =====================================================

The first select was written as a loop of conditional assignments, which synthesis made into a priority chain. The second version still formed the absolute difference of the old and new delay in the cycle that loads ``remaining``. The trainer registers both differences, the direction and the equalities a cycle after the present settings, and LOAD only selects between them. With the control unit's multiplexer the claim comes from the trainer's state, so the selection is registered before the multiplexer. The eye scan (``run_length`` to ``best_end``) and the FIFO write enable are the same logic on every tree, so their figures vary with the placement alone: seed 3 of the last row misses 187 MHz on the eye scan, and seed 1 of the tree before the mend missed it too.

Not checked
-----------

The DELAYF semantics (DIRECTION 0 adds delay, a step at the falling edge of MOVE) rest on the project's simulation model. No vendor description of the DELAYF ports was found in the public documentation searched. The right side is mended by the same module but the override scenario drives side A only. After a reset of the capture domain the trainer's delays read zero while the DELAYFs keep their taps until the next training, so an override before any training steps from a wrong start. The top-level tests of the override (tests/top/test_top_lane_override.py and tests/top_pulse/test_top_pulse_lane_override.py) cover both sides, the frame lane and one data lane per side.
