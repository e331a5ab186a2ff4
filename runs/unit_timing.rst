Unit timing of the waveform image and the register path
=======================================================

No full-device run of the waveform image met ``sys_clk`` or, reliably, ``proc_clk`` (Timing closure of the waveform image). The paths named there as worst were fixed in the RTL of their units, and every unit that holds one was placed and routed alone before and after, with ``make ooc TOP=<unit> FREQ=133`` for the ``sys_clk`` units and ``CLOCKS="proc_clk=107 sys_clk=133"`` added for the units with both clocks, which is each clock a third above its target. Every run used the static placer and the default seed on a ``git archive`` copy of one tree. The runs before are of ae3c0cc.

Out of context, no path that starts or ends at a port of the unit appears in any report, so the paths between units that limit the full device are not in these figures. A fix that registers a unit's edge removes such a path and can add a path inside the unit, which the figure then shows.

Causes and fixes
----------------

The waveform page decided in the first cycle of an access, from the decoder's ``vpg_addr``, whether it was a status read, and the status bridge answered that request combinationally into the decoder's state. The page now registers the access with its status decision, its register selects and its channel, holds the bridge's request from a register and answers every access from registers. It takes no further access until it has seen ``vpg_valid`` low, because the decoder still holds ``vpg_valid`` in the cycle of the answer. The run before did not time the decode from ``vpg_addr``, which was a port, and with the access registered the read-back of the channel settings from their copies became the worst path of the page (159.8 MHz alone, 8.87 ns inside ``wave_core``). The settings are now read from the copies into registers and selected a cycle later. Its own registers answer three cycles after ``vpg_valid`` and a status read one cycle after the bridge. A testbench of the page alone holds ``vpg_valid`` up to three cycles past the answer and counts answers, writes and bridge requests.

The decoder took every page's ready and data through a select by the page number into ``rb_rdata``, ``rb_status``, ``bus_errors`` and its own state. It now registers each page's ready, status and data on their own, the data zero unless that page ends its request, and merges them by an OR a cycle later. A page's request falls on that page's ready alone. The timeout compare moved one cycle earlier, so a timeout still ends the access 4,096 cycles after ``rb_valid``, and a page has to answer one cycle earlier than before. The testbench now also checks that an answer given after the request fell ends neither that access nor the next one.

The DMA gated its producer push with ``sys_rst``, and the push reached the abort, the 32-bit skip count and both FIFO levels in one cycle. The push no longer includes the reset, since every register that it moves is reset in the same cycle, while ``prod_ready`` keeps it. The page 5 counters count registered events, fill, unread and empty are registered ahead of the page select, and each FIFO keeps its level and both neighbours in registers, so push and pop only select the next level.

The coincidence wrote the record geometry of one channel per cycle into 16 sets of registers, with the subtractions and compares in front of the copies. These values and a one-hot select are now formed in one register stage, so the copies load registers only. The worst path of the unit is the coincidence count before and one channel's buffer control loop after, neither of them the geometry.

Inside a channel, the crossing age search compared the incremented age with the window in the cycle of the trigger. The age one sample on and the compare are now registered a cycle ahead, so the window acts a cycle later, as any copied setting does::

   before  proc_clk  8.01 ns  search_age -> next_age -> next_active -> next_searching -> timed[1]
   after   proc_clk  7.67 ns  discriminator.level -> level_next -> level (baseline update, not changed here)

``timestamp_pair`` already keeps one replica per side. The channels took their replica straight from it, so each replica fanned out to eight channels. Each channel now reads it through one register of its own, and the coincidence forms the event time in a register, with both lags one sample shorter. The waveform tests now read the builder's mismatch count after every run, and a channel lag left one sample off gives 0x20 mismatches in the independent-channel case.

Out of context, ``wave_core`` failed both clocks before and after these changes, on paths that the full-device runs had not named. Four more changes followed, each of them after a ``wave_core`` run showed its path. The builder takes the event queue's empty flag from a register that every pop clears, each channel offers its record size selected from registers, and the coincidence keeps both outcomes of each channel's buffer step as nets, so the admission selects between them in the last gate (874d9a4). The builder then registered its lowest unread channel with its number and size, and a step that uses them waits one cycle after each change of the unread set (2002254)::

   ae3c0cc proc_clk 10.56 ns  channel[3].unit.discriminator.level -> hit -> hold_zero -> update -> level (enable)
           sys_clk   8.73 ns  coincidence.events.rd_pointer -> event_empty -> builder.unread
   3f13e29 proc_clk 11.19 ns  coincidence.fire2 -> fifo_room -> admit -> control[7].take -> chosen -> state
           sys_clk   8.47 ns  channel[12].unit.offer.dst_data -> record_words -> builder.lowest_words -> read_left
   874d9a4 proc_clk  9.61 ns  channel[5].unit.discriminator.level -> above_next -> cross_next -> update -> level
           sys_clk   9.66 ns  builder.unread -> lowest unread bit -> lowest_words -> read_left
   2002254 proc_clk 12.87 ns  coincidence.fire2 -> fifo_room -> admit -> control[2].take -> taken -> chosen -> state
           sys_clk   8.59 ns  builder.unread -> lowest unread bit -> record size select -> lowest_words

The admission path gave 104.0 MHz on 874d9a4 and 77.7 MHz on 2002254, whose only change is in the builder, so its figure alone varies by about 25 % with the placement.

Results
-------

.. table:: Out-of-context maximum frequency in MHz, before (ae3c0cc), at the commit of each fix and on the last tree

   ==================== ======== ====== ====== ======= ====== ====== =============================================
   Unit                 Clock    Target Before Fix     At fix Final  Worst path on the last tree
   ==================== ======== ====== ====== ======= ====== ====== =============================================
   ``wave_registers``   sys_clk  133    168.2  6113800 159.8  192.9  channel number into the settings read-back
   ``reg_decoder``      sys_clk  133    219.5  8060e70 231.6  231.6  page answer into the timeout count
   ``event_dma``        sys_clk  133    146.5  b484ced 154.6  154.6  unread words into the read room compare
   ``wave_coincidence`` proc_clk 107    120.8  1e1f461 122.3  119.0  buffer control loop of one channel
   ``wave_coincidence`` sys_clk  133    216.7  1e1f461 231.8  213.2  event queue
   ``wave_channel``     proc_clk 107    124.8  9393688 130.4  126.9  discriminator baseline update
   ``wave_channel``     sys_clk  133    173.1  9393688 170.9  164.1  record minimum
   ``wave_core``        proc_clk 107    94.7   3f13e29 89.4   77.7   admission into one channel's buffer control
   ``wave_core``        sys_clk  133    114.5  3f13e29 118.0  116.4  builder's record size select
   ==================== ======== ====== ====== ======= ====== ====== =============================================

The last tree is 2002254 for ``wave_core`` and 874d9a4 for the other units, whose files did not change after it. No run had a hold violation. The runs from 9393688 on include the re-arm change of the discriminator (396ad80).

Not done
--------

``wave_core`` does not close alone. Its ``proc_clk`` paths are the admission, which reaches the buffer control of all 16 channels in one cycle and whose routes vary with the placement, and the discriminator's baseline update, whose enable is decided from the threshold compare of the same cycle (``chan_discriminator`` is unchanged here). Its ``sys_clk`` path is the builder's select of the lowest unread channel's record size from all 16 channels. No full-device run was made of these trees, so the effect on the paths named in Timing closure of the waveform image is not measured.

``python3 -m pytest tests/top_units tests/sdram tests/wave`` passes on the final tree (97 tests). In ``tests/top``, 28 tests pass, the known miss stays an expected failure, and ``test_stream_held_back_by_register_traffic`` fails with 7 stream packets against at least 8. It fails in the same way on 6809723 with every file changed here returned to its state at ae3c0cc, so it does not come from these changes.

Channel reset fan-out
---------------------

A full-device run of fbd1b6a (static placer, seed 1) gave ``proc_clk`` 77.9 MHz, with ``channel[13].channel_rst`` reaching ``tracking[0]`` through a gate that merged the reset with the end of the search into the set/reset input, on routes of 6.12 and 4.49 ns. Inside ``wave_channel`` the reset now reaches one kept register per block (discriminator, live and crossing pipeline, commands, ring write position, record queue, status counters and the flags of each buffer), each asserted with the channel reset and released one cycle later. The pipelines of samples and ``above`` bits, the command data and the search results of each buffer have no reset, because a valid, live or trigger flag takes them before they are used. The clears by ``live``, the stop of a search and the clear of the counters are formed in the data path or taken from an inverted live pipeline, so the set/reset input of these registers is a register. The release one cycle later is not seen at the channel's outputs, since ``live`` rises at least six cycles after it.

.. table:: ``wave_channel`` alone on 207ec2c and 69c7f3b, ``make ooc TOP=wave_channel FREQ=107 CLOCKS="proc_clk=107 sys_clk=133"``

   ============================================= ========== =============================
   Figure                                        Before     After
   ============================================= ========== =============================
   sinks of the channel reset                    207        9
   largest sink count of one reset copy          (none)     65 (status counters)
   ``proc_clk`` MHz                              126.9      129.1
   ``sys_clk`` MHz                               164.1      170.4
   ============================================= ========== =============================

The sink counts are taken from the synthesized netlist (187 set/reset inputs and 20 gate inputs before, 8 and 1 after). The worst ``proc_clk`` path after is the baseline update inside ``chan_discriminator``, whose own resets are still merged with ``run`` and ``live`` into gates, since that file is not changed here. The record queue copy is still merged with the queue logic by synthesis, and the ``sys_clk`` end of the channel was not changed. ``python3 -m pytest -n 2 tests/wave`` gave 16 passed. No full-device run was made of this tree.

Recursive loops at 107 MHz
--------------------------

The discriminator's baseline update was the worst ``proc_clk`` path of ``wave_core`` alone (91.1 MHz) and failed ``proc_clk`` on seed 1 of the full image. Its clock enable was decided in the same cycle from the threshold compare of the level register, so one sample held the compare, ``cross``, the hold test and the enable of 32 registers::

   3973940 chan_discriminator  8.26 ns  level -> threshold compare -> cross_next -> hold_zero gate -> level CE (6.24 ns of routes)
   3973940 wave_core          10.97 ns  channel[6] discriminator level -> ... -> level CE (7.90 ns of routes)

The fast filter now subtracts the baseline of the sample before (Channel processing, Discriminator). The fast filter and both threshold compares are then formed a stage earlier from the level register and registered, and the enable is a gate of four registers. The loop keeps only the baseline's own shift and add. The model and the specification changed with the RTL, the pipeline stays at six stages, and the hold and re-arm rules are as before. One model figure moved by one pulse (Reference model figures). The old RTL against the new model gave 50,753 mismatches in ``tests/wave/test_discriminator.py``.

The restorer and the trapezoid with pole-zero correction already close alone, so neither was changed. The restorer's worst path is its loop, the multiplier and the 51-bit add. The shaper's worst path is the gain product, and its accumulators ``p`` and ``s`` are shorter.

.. table:: Out-of-context maximum frequency in MHz at 107 (``sys_clk`` at 133), before (3973940) and after (d223724)

   ====================== ======== ====== ===== ==============================================================
   Unit                   Clock    Before After Worst path after
   ====================== ======== ====== ===== ==============================================================
   ``chan_discriminator`` proc_clk 121.1  132.0 baseline shift and add, ``level`` to ``level`` (7.57 ns)
   ``pulse_restorer``     proc_clk 116.9  116.9 step, multiplier, 51-bit add (8.55 ns)
   ``pulse_shaper``       proc_clk 133.1  133.1 gain product into ``y`` (7.51 ns)
   ``pulse_channel``      proc_clk 118.0  118.3 restorer loop (8.45 ns)
   ``wave_channel``       proc_clk 135.2  135.6 baseline shift and add (7.38 ns)
   ``wave_channel``       sys_clk  165.7  168.4 record minimum
   ``wave_core``          proc_clk 91.1   103.1 ``coincidence.control[0].state`` to a settled copy (9.70 ns)
   ``wave_core``          sys_clk  114.5  106.9 builder's lowest unread channel to ``lowest_words`` (9.35 ns)
   ====================== ======== ====== ===== ==============================================================

Every figure is ``make ooc TOP=<unit> FREQ=107`` on a ``git archive`` export of the commit, with ``CLOCKS="proc_clk=107 sys_clk=133"`` added for ``wave_channel`` and ``wave_core``, static placer and default seed. The restorer and shaper files are the same in both commits, and their runs gave the same figures. No run had a hold violation.

.. table:: Cells after synthesis and LUT4 as placed, before and after

   ====================== ====== ====== ====== ===== ====== ====== ====== ======
   Unit                   LUT4   LUT4   CCU2C  CCU2C FF     FF     placed placed
                          before after  before after before after  before after
   ====================== ====== ====== ====== ===== ====== ====== ====== ======
   ``chan_discriminator`` 475    440    98     80    490    472    719    638
   ``pulse_channel``      1,182  1,146  395    388   1,402  1,368  2,488  2,438
   ``wave_channel``       1,409  1,373  284    266   1,597  1,563  2,173  2,091
   ``wave_core``          28,874 28,313 5,221  4,933 35,150 34,606 43,348 42,061
   ====================== ====== ====== ====== ===== ====== ====== ====== ======

The fast filter and its compares with ``T`` and ``T >>> 1`` now take three carry chains, where the two limits, their compares with the baseline and the fast filter took five, so every unit that contains the discriminator is smaller.

``wave_core`` still fails both clocks alone. Its worst ``proc_clk`` path is now the coincidence's buffer control, 7.51 ns of it in routes, and no discriminator path is longer than 9.70 ns. Its ``sys_clk`` logic did not change, and the builder path that limits it was 8.73 ns before and 9.35 ns after, which is the variation with placement seen earlier in this record. The waveform image was placed and routed once on seed 1 with the shell lock (``make synth pnr VARIANT=waveform`` on an export of d32d8d2, whose RTL is that of d223724). It synthesized to 52,142 LUT4 with carry counted twice and 45,745 FF, against 53,216 and 46,289 at 2971654. ``proc_clk`` again missed 80 MHz on this seed, now at 79.4 MHz against 79.8, and its worst path no longer lies in the discriminator. It is one route of 12.21 ns from the global settings copy of ``wave_core`` to a register of channel 12, outside the files changed here::

   clock            target MHz  seed 1
   proc_clk         80          79.4 FAIL
   sys_clk          100         79.6 FAIL
   cap_l_clk        140         148.8 pass
   cap_r_clk        140         164.8 pass
   eth_rx_clk       125         138.7 pass
   eth_tx_clk       125         163.4 pass
   hold violations              0

   proc_clk 12.60 ns  global_settings.transfer.dst_data -> channel[12].window_c (12.21 ns of route)

On a8e3b5e the same seed gave ``proc_clk`` 79.8 MHz on the baseline update and ``sys_clk`` 81.5 MHz (Routed paths of the waveform image). Every crossing stayed within its bound. Only seed 1 was run, so the spread over seeds is not known for this tree.

``make lint`` was clean, ``python3 -m pytest -n 8 tests model/tests`` gave 486 passed and the 2 listed misses xfailed, and ``make planted`` caught all 19 active faults, among them f020 and f021 in the baseline loop (Planted faults).
