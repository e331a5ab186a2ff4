Figures of the documents measured at the pins
=============================================

These runs give the figures of the event drain, the side merge, the trigger-out latency and the stream numbering after a transmit reset that the Specification, Units and internal interfaces and Interface state. The drain runs were made on 2e5dd81, whose RTL is that of 5c9adfe, the trigger-out runs on the RTL of ddffc44, and the others on the trees of d26a9c1 to 54e0489, whose RTL and testbenches are those of 9efcdac, all with Verilator 5 builds of the top-level testbench (``tb/top``) and of the list-mode testbench (``tests/pulse/tb_pulse_merge.sv``). Each top-level run simulated about 1.5 to 2.6 ms and took under three minutes.

Event drain
-----------

``python3 tests/top/measure_figures.py drain`` arms the waveform image with record length 4,096, coincidence mask 0x0001, multiplicity 1 and readout set 0xFFFF, so one pulse on channel 0 fires one event of 16 records. It injects the pulse twice: once with the link idle, and once about 100 us after the first event has drained, while the link streams that event. After each pulse it polls ``builder`` of page 8, first for the record state (5) and then for idle with no event pending. The event's last sample is the last sample of its record with the smallest pretrigger, placed at the trigger-out rise minus 425 ns plus ``R - Pmin - 1`` samples. A state change is bracketed by the send time of the last poll that missed it and the send time of the first that found it plus the shortest round trip of the run (2.3 us), since every read falls between the send and the arrival of its request.

The runs of 2e5dd81 (RTL of 5c9adfe) took one pretrigger on every channel (``--pretrigger``), 16 pretriggers drawn from 100 to 2,000 (``--draw-seed 1 2 3 4``) and from 0 to 4,096 (``--draw-seed 5 6 --draw-range 0 4096``), and the smallest pretrigger on the first or on the last channel (``--channel-pretriggers``, 0 on channel 0 and 2,000 on the others, or 4,096 on channels 0 to 14 and 0 on channel 15).

.. table:: Full event, times after its last sample

   ============================ ======================= ======================= ==========================
   Pretriggers                  Records written from    Drain ended, link idle  Drain ended, link streams
   ============================ ======================= ======================= ==========================
   0 on every channel           20.1 to 26.8 us         359.4 to 366.1 us       479.9 to 495.3 us
   2,048 on every channel       19.4 to 26.1 us         358.7 to 365.4 us       493.1 to 508.5 us
   4,096 on every channel       18.8 to 25.5 us         358.1 to 364.8 us       493.4 to 508.8 us
   drawn, 100 to 2,000, seed 1  18.6 to 25.3 us         357.9 to 364.6 us       484.4 to 499.8 us
   drawn, 100 to 2,000, seed 2  18.4 to 25.1 us         357.7 to 364.4 us       484.4 to 499.8 us
   drawn, 100 to 2,000, seed 3  17.3 to 24.0 us         361.0 to 367.7 us       479.3 to 494.6 us
   drawn, 100 to 2,000, seed 4  17.4 to 24.1 us         356.8 to 363.5 us       484.3 to 499.7 us
   drawn, 0 to 4,096, seed 5    17.0 to 23.7 us         360.7 to 367.4 us       479.3 to 494.7 us
   drawn, 0 to 4,096, seed 6    20.1 to 26.8 us         359.4 to 366.1 us       479.9 to 495.3 us
   0 on channel 0, 2,000 else   20.1 to 26.8 us         359.4 to 366.1 us       479.9 to 495.3 us
   0 on channel 15, 4,096 else  20.1 to 26.8 us         359.4 to 366.1 us       479.9 to 495.3 us
   ============================ ======================= ======================= ==========================

The records-written column is that of the idle case. The polls were 4.35 us apart with the link idle and 13.04 us apart while it streamed, because each response then waits behind a stream frame. So the longest drain is 367.7 us with the link idle and 508.8 us while it streams, and the first write comes at most 26.8 us after the event's last sample, whatever the pretriggers. The wait is one scan of a record: a channel reads its record once for the minimum, maximum and CFD fraction (``SCAN`` in ``wave_channel``, 2,048 cycles) before it offers it, and the builder starts when every record of the event is offered, so only the record that ends last sets the wait. Measured from the end of a record other than the last, the same drains read longer by the difference of the pretriggers times 12.5 ns, up to 24 us for pretriggers 1,900 apart. With the link idle the writes take about 340 us after that wait, the 0.952 words per cycle of full bursts (about 133 cycles per 128-word burst). While the link streams, the measured drain is shorter than the 20 us plus the 500 us that the Specification's arithmetic gives, and that difference was not traced.

``python3 tests/top/measure_figures.py loss --drain-us 509`` runs the admission model of the reference model as its Waveform loss figure does (100,000 triggers at 800/s, pretrigger 2,048, seed 23): periodic 0 lost, Poisson 9,125 lost, 9.12 % (standard error 0.09 %). The same computation gives 8.95 % at 500 us, the figure of the model's record, and 8.54 % (8,538 lost) at 479 us, the shortest drain measured while the link streams (2e5dd81).

Side merge
----------

``python3 tests/pulse/measure_side_merge.py`` runs the list-mode testbench with an event offered on every channel in every cycle for 2,000 cycles, side 1 with list mode off so that its events are taken and dropped. All 15,999 intervals between takes of side 1 were 8 cycles. Side 0 showed 14,700 intervals of 8 cycles and 1,299 of 17 or 18 cycles, in which the producer port of the testbench held the list-mode FIFO full. One event in 8 cycles of 12.5 ns is 10,000,000 events/s per side. The channel sources of this testbench model the offer and word timing of ``pulse_events``.

``python3 tests/pulse/measure_side_merge.py --bursts`` (commit 54e0489) plays bursts of step pulses (amplitude 40, no rise, no noise, fast length 1 sample, pulse threshold 20, rise 4 and flat top 2) on the pulse core testbench, which holds the 16 real channels, both side merges and the list-mode FIFO, with the event buffer always ready. The prediction takes each pulse's ``pcross`` and completion sample from the reference model and a queue of 32 places that a pulse holds from its ``pcross`` until its event leaves, at the earliest 6 cycles after completion and one round of the side after the event before.

.. table:: Queue losses of bursts from an empty queue

   ================================= ============== ================================ ================================
   Burst                             ``queue_lost`` Predicted, one event in 7 cycles Predicted, one event in 8 cycles
   ================================= ============== ================================ ================================
   200 pulses 5 apart, one channel   46             28                               46
   200 pulses 6 apart, one channel   21             0                                21
   150 pulses 8 apart, one channel   0              0                                0
   150 pulses 10 apart, two channels 25 and 26      13 and 13                        26 and 26
   ================================= ============== ================================ ================================

The reference model has no queue, so its event comparison fails on these bursts, and the script reads only the counts. The bursts were not run at the pins of the top-level testbench.

Trigger-out latency
-------------------

``python3 -m pytest tests/top_pulse/test_top_pulse_trigger.py -s`` (three alignments at swept converter phases in each image, the converter model's pipeline 16 samples) printed the latency from the converter's sampling edge of the first sample at which the fast filter reaches the threshold to the rise at the pin. On the RTL of ddffc44, which restarts the edge-clock chains at every release of the capture hold, it gave 421.9 to 436.5 ns over 122 pulses in the pulse image and 423.9 to 435.9 ns over 9 pulses in the waveform image, 33.8 to 34.9 samples. On the RTL of 9efcdac, before that restart, the same test gave 419.5 to 432.9 ns (125 pulses) and 421.7 to 432.9 ns (9 pulses). The I/O cell models add no delay. The run took 8.5 minutes with both builds already made.

Transmit reset
--------------

``python3 tests/top/measure_figures.py transmit-reset`` streams one full event (32,820 words after a 4-word epoch marker), sets ``soft_reset.eth_tx`` 20 us after the event has drained, clears it 40 us later and retries the clear. The host received packet 0 (position 0, the marker alone), packet 1 (position 4), then packets 4 to 91 (packet 4 at position 1,096). Packets 2 and 3 were lost with their numbers, one frame reached the host with a bad FCS, and the last packet ended at position 32,824, so no word was discarded without a number. The link was the bottleneck, so the packetizer held no packet in preparation when the reset came.

``python3 tests/top/measure_figures.py transmit-reset --record-length 32 --again`` makes the same cut with events of 308 words, which wait 64 us in the packet in preparation, and injects a second event after the clear. The first event was discarded with its packet: the host received packet 0 (position 0, the marker) and then packet 1 at position 4 with the second event, its record offset 0 and no bad frame. That event carries event number 1, so only the missing event 0 shows the loss.
