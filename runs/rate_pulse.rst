Sustained rate of the pulse image
=================================

The list-mode path of the pulse image ran in Verilator at 250,000 counts/s on each of the 16 channels, from the channel inputs to the RGMII pins. The testbench ``tb/rate/tb_rate_pulse.sv`` has the structure of the waveform rate run. It contains ``variant_core`` with the pulse core (``VARIANT`` 1), ``producer_boundary``, ``epoch_writer``, ``event_dma`` with the 16,777,216-word ring, ``sdram_ctrl`` with the behavioral SDRAM model, and ``net_top`` with the RGMII PHY model on its pins. The testbench writes the settings through the variant page port and the stream destination through the page port of ``net_top``, arms the stream, waits for the epoch marker and then plays one line of 16 samples per ``proc_clk`` cycle. Channels are armed from sample 1,000 and the timestamps count from there.

The samples come from the reference model's generator (``snowpack_model.generator``) with the arrival times given below, and the reference model computes every event, every pulse and every histogram of the same samples. ``tests/rate/run_rate_pulse.py`` writes the vectors, runs the testbench and compares its output with the model.

.. table:: Pulses and settings

   ====================== ============================================================================
   Item                   Value
   ====================== ============================================================================
   periodic arrivals      every 320 samples from sample 5,000, the same samples on all 16 channels
   Poisson arrivals       exponential intervals of mean 320 samples from sample 5,000, each channel its
                          own draw
   pulse                  decay 300 samples, rise 4 samples, heights 500 (2 in 3) and 1,500 (1 in 3)
   signal                 baseline -200 + 25 ``c`` on channel ``c``, noise 1.0 (rms), quiet for the last
                          2,000 samples
   discriminator          fast length 4, baseline shift 8, hold-off 64, threshold 200
   pulse channel          rise 40, flat top 8, pole-zero for a decay of 300, pulse threshold 60,
                          inspection interval 30, 10 or 20 energy units per ADC unit (even or odd
                          channels)
   dumps                  channels 0 and 1 at the middle of the playback, all 16 after it has drained
   ====================== ============================================================================

Offered events are the arrivals. Pulses closer together than the slope filter resolves give one ``pcross`` and one event (Channel processing, Slope filter), so that loss is defined by the specification. The runner assigns every ``pcross`` of the model to the latest arrival at most 24 samples before it, and an arrival without a ``pcross`` of its own must lie within 24 samples of another arrival. Every other loss is counted by the design (``queue_lost`` of the channels, ``merge_lost``, ``refused`` and ``aborted`` of page 8) and must be zero.

Checks
------

.. table:: Checks of a run

   ===================== ===================================================================================
   Quantity              Check
   ===================== ===================================================================================
   stream packets        magic and version, sequence from 0 without a gap, data word count against the UDP
                         length, stream position, offset of the first record against the parser, count equal
                         to ``stream_packets`` of page 4
   data words            equal to ``words_read`` of page 5
   records               every type known, one epoch marker, no skip record, list-mode events of 4 words with
                         their reserved bits zero, histogram records of 2,050 words, the stream ends on a
                         record boundary
   events                per channel, in order, equal word for word to the model's events
   histograms            the final dump of every channel equal bin for bin to the model, the dump during the
                         run between the updates complete 1,000 samples before its command and the final counts
   counts                ``pulses``, ``events`` and ``piled_up`` of every channel equal to the model, events at
                         the wire per channel equal to ``events``, events at the wire equal to ``written``,
                         ``merged`` = ``written`` + ``refused`` + ``aborted``, events produced = ``merged`` +
                         ``merge_lost``, no loss counted anywhere, no refusal in page 5
   accounting            per channel, written + merged by the slope filter + lost in the queue = offered
   ===================== ===================================================================================

The rates are taken over a window as long as the arrivals of the run, starting with the first stream frame after the first arrival. The UDP payload rate counts every byte of stream payload that arrived in the window, including the two histogram records dumped during the run (16,400 bytes), and the event rate counts the events whose last word arrived in it. The record rate is the payload rate less the 16-byte packet headers, taken as 364/368 of it.

Runs
----

The runs were made on trees exported with ``git archive`` into ``build/``, with the testbench and runner of this record copied in, so that no uncommitted change of the pulse units entered the build. The commands were::

   python3 tests/rate/run_rate_pulse.py --runs periodic poisson --parallel --jobs 1 --milliseconds 20
   python3 tests/rate/run_rate_pulse.py --reuse --runs periodic poisson --parallel --jobs 1 --milliseconds 100

The first is the first command of ``make rate-pulse``. The second reused its binary, built by Verilator 5.046 with ``-O3`` and one thread. Each run simulates about 0.23 ms of SDRAM initialization and setup, the 5,000 samples before the first arrival, the arrivals, the drain and the final dump.

Both commands ran first on the RTL of commit abf71f0. The pulse channel, the histogram and ``variant_core`` changed after it, and ``variant_core`` now takes a sample one cycle after its run, armed and timestamp values, so the testbench was changed to present the samples that way. Both commands then ran on e50ff83 with the testbench of 0c59731. They wrote the same events as on abf71f0, since every event equals the model's in both, and only the window rates of the 100 ms Poisson run moved, in the fourth digit, because its frames left at slightly different times.

Every run passed all its checks. No event was lost other than the pulses that the slope filter merges, and every event at the wire equals the model's event of the same pulse.

.. table:: Results

   ======== ======= ========= ========= ======= ======= ========= ===== ======== ======== ======= ======= ======= ====
   Run      RTL     Arrivals  Simulated Offered Written Merged by Lost  Piled-up Events/s Payload Records Packets Wall
                    (ms)      (ms)                      pile-up         events   per      (MB/s)  (MB/s)          (s)
                                                                                 channel
   ======== ======= ========= ========= ======= ======= ========= ===== ======== ======== ======= ======= ======= ====
   periodic abf71f0 20        22.14     80,000  80,000  0         0     0        249,606  65.43   64.72   983     157
   Poisson  abf71f0 20        22.14     80,493  77,196  3,297     0     7,327    240,791  63.15   62.46   952     162
   periodic abf71f0 100       102.14    400,000 400,000 0         0     0        249,951  64.86   64.15   4,499   718
   Poisson  abf71f0 100       102.13    399,541 383,701 15,840    0     36,675   239,770  62.22   61.55   4,320   730
   periodic e50ff83 20        22.14     80,000  80,000  0         0     0        249,606  65.43   64.72   983     185
   Poisson  e50ff83 20        22.14     80,493  77,196  3,297     0     7,327    240,791  63.15   62.46   952     180
   periodic e50ff83 100       102.14    400,000 400,000 0         0     0        249,951  64.86   64.15   4,499   439
   Poisson  e50ff83 100       102.14    399,541 383,701 15,840    0     36,675   239,713  62.21   61.53   4,320   430
   ======== ======= ========= ========= ======= ======= ========= ===== ======== ======== ======= ======= ======= ====

Lost counts every cause the design counts: 0 in the channel queues, 0 at the merge, 0 refused by the event buffer and 0 aborted, in every run. The Poisson runs merged 4.1 % and 4.0 % of their arrivals in the slope filter, which a Poisson rate of one per 320 samples gives for a resolving time of about 13 samples. Piled-up events (pulses within the inspection interval of 30 samples of a neighbour) were written with their flag set. The lines of the 20 ms Poisson run read::

   pulses 77196, produced 77196, merged 77196, written 77196, at the wire 77196 events in 952 packets
   lost: queue 0, merge 0, refused 0, aborted 0
   TEST PASSED

The periodic runs carried 249,606 and 249,951 events/s per channel in their windows, 250,000 events/s less the events whose last word arrived after the window closed. Their records came to 64.72 and 64.15 MB/s against the 64.0 MB/s of events that Specification, Sizes and margins derives, the rest being the two histogram records, which weigh more in the shorter run. The load on the link is 54 % of its 118.3 MB/s. The Poisson payload follows the events that its seeds drew and is not a figure of the design.

The model and the vectors took 300 to 420 s for 20 ms (16 channels on one core per run) and 2,040 to 2,100 s for 100 ms, and the simulation 4.2 to 8.4 s of wall time per simulated millisecond, two runs at a time on a shared machine.

A dump of all 16 histograms during the run
------------------------------------------

A 5 ms periodic run with all 16 channels dumped in the middle failed on abf71f0 and again on e50ff83 (979 lost)::

   python3 tests/rate/run_rate_pulse.py --reuse --runs periodic --jobs 2 --milliseconds 5 --dump-mask ffff

   offered 20000, written 19022, merged by pile-up 0, lost 978 (queue 0, merge 978, refused 0, aborted 0)
   ERROR at 7133315.0 ns: events lost: 0 in the channel queues, 978 at the merge, 0 refused, 0 aborted

The 16 histogram records of one dump command were written one after the other, because a pending dump took precedence over events at every record boundary. At 16 x 250,000 events/s the merge crossing of 1,024 events filled in 256 us, and the 16 records take at least 16 x 25.6 us = 410 us, so events were lost at the merge.

A dump now yields to list mode (Units and internal interfaces, List mode). The producer starts a histogram record only at a record boundary with no event word in the list-mode FIFO, so the events that arrive during one record (about 103) are written before the next record starts. The FIFO holds 512 events, and a full FIFO stops the merges instead of losing an event. ``make rate-pulse`` now also runs this case for both arrival patterns, with the dump time measured from the command to the dump bits of ``histogram_status`` falling, polled every 2 us::

   python3 tests/rate/run_rate_pulse.py --reuse --milliseconds 5 --parallel --jobs 1 --dump-mask ffff

   periodic: passed in 27 s wall
     offered 20000, written 20000, merged by pile-up 0, lost 0 (queue 0, merge 0, refused 0, aborted 0)
     dump during the run at sample 203500, 914.0 us from the command to the last record
   poisson: passed in 27 s wall
     offered 20083, written 19306, merged by pile-up 777, lost 0 (queue 0, merge 0, refused 0, aborted 0)
     dump during the run at sample 203500, 865.0 us from the command to the last record

.. table:: A dump of all 16 histograms in the middle of a 5 ms run

   ======== ======= ======= ======= ========= ==== ========= ====
   Run      RTL     Offered Written Merged by Lost Lost at   Dump
                                    pile-up        the merge (us)
   ======== ======= ======= ======= ========= ==== ========= ====
   periodic e50ff83 20,000  19,022  0         978  978
   periodic be290a3 20,000  20,000  0         0    0         914
   Poisson  be290a3 20,083  19,306  777       0    0         865
   ======== ======= ======= ======= ========= ==== ========= ====

The 16 records took 914 and 865 us, 57 and 54 us each against 25.6 us of bins, because the events in between take the producer and each record waits until the FIFO is empty. Both runs passed every check of the record, the dump during the run included. These runs were made on the working tree of be290a3 with nothing uncommitted in the pulse units, the testbench or the runner. The 20 ms runs of ``make rate-pulse`` on the same tree wrote the same events with the same window rates as on e50ff83 (periodic 80,000 of 80,000, Poisson 77,196 with 3,297 merged by pile-up, 249,606 and 240,791 events/s per channel), and their dumps of channels 0 and 1 took 85.7 and 83.7 us. The 100 ms runs were not repeated.

Planted faults
--------------

``make rate-pulse-break`` plants five faults with ``--plant`` and requires that each periodic and Poisson run of 1 ms fails a check. It passed, every fault caught in both runs. Its first version missed the arrival fault in the Poisson run, because the added arrival, 160 samples after another, could fall behind the next one and leave the arrival list out of order. The fault now adds its arrival in the middle of the widest interval of the channel.

.. table:: Planted faults

   ========= ======================================================== ==========================================
   Fault     Change                                                   Checks that failed
   ========= ======================================================== ==========================================
   word      one data word of packet 40 dropped by the parser         reserved bits, record type, record offsets
   channel   one more event of channel 5 counted at the wire          events at the wire against ``events``
   energy    one bit of the energy of one model event of channel 9    events against the model
   arrival   one arrival without a pulse added to channel 3           arrival without a ``pcross``, accounting
   histogram one count added to the model's histogram of channel 12   final histogram against the model
   ========= ======================================================== ==========================================

A test of the suite, ``tests/rate_pulse/test_rate_pulse.py``, runs 1 ms of Poisson pulses with the same checks. It took 36 s with its testbench built and 74 s with the build, and it fails with ``RATE_PULSE_FAULT=energy``.

Not covered
-----------

The runs leave out the lane capture, clock losses, soft resets, register traffic during the stream, and stalls of the host. The ring never wraps and never fills, so ``refused`` is never exercised here. Pulses have one shape and two heights, and the settings are the same on every channel except the energy scale. The periodic runs place the pulses of all 16 channels on the same samples, so the merge takes 16 events at once every 320 samples, and the Poisson runs let every channel draw its own times. A 20 ms run gives 5,000 events per channel and 80,000 in all. Runs of 320 ms, which would give 80,000 events per channel, were not made, because the model keeps every trace of a channel in memory (about 0.9 GB per 20 ms of samples, 14 GB for 320 ms) and would take about 110 minutes per run on one core.

Release run of ddffc44
----------------------

``make rate-pulse`` ran inside ``make full`` on a clean clone of ddffc44. The 20 ms runs: periodic 80,000 offered and 80,000 written, 65.43 MB/s of UDP payload, a dump in mid-run 86.6 us from the command to the last record; Poisson 80,493 offered, 77,196 written and 3,297 merged by pile-up, 0 lost. The 5 ms runs with all 16 histograms dumped: periodic 20,000 of 20,000 written, dump 912.6 us; Poisson 19,306 written and 777 merged, 0 lost, dump 865.2 us.
