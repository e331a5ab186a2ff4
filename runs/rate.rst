Sustained rate of the waveform image
====================================

The event path of the waveform image ran in Verilator at full size, from the channel inputs to the RGMII pins. The testbench ``tb/rate/tb_rate.sv`` contains ``variant_core`` (waveform), ``epoch_writer``, ``event_dma`` with the 16,777,216-word ring, ``sdram_ctrl`` with the behavioral SDRAM model, and ``net_top`` with the RGMII PHY model on its pins. The lane capture, the supervisor and the acquisition page are left out, since the top-level tests cover them. The testbench drives the 16 samples directly in ``proc_clk`` (80 MHz), arms the core and the stream, and counts the timestamps from the arming. Settings are written through the variant page port, and the stream destination through the page port of ``net_top``. The register bridge receives no request, so the link carries only stream packets.

Every channel sees a baseline of -100 and a flat pulse of 2,000 for 12 samples at each of its triggers. The channels record 4,096 samples with a pretrigger of 1,024, the fast filter sums 4 samples and the threshold is 400, so the trigger sample is the first sample of the pulse. Zero suppression is off.

.. table:: Trigger patterns

   ========== ================================================================ ================================================
   Run        Triggers                                                         Coincidence settings
   ========== ================================================================ ================================================
   coincident every 100,000 samples (800/s), all 16 channels at once           mask 0xFFFF, M = 16, W = 16, readout set 0xFFFF
   staggered  every 100,000 samples on each channel, channel ``c`` offset by   mask 0xFFFF, M = 1, W = 4, readout set of the
              ``6,250 c`` samples                                              participants
   Poisson    exponential intervals of mean 100,000 samples, all 16 channels   as coincident
              at once
   ========== ================================================================ ================================================

A Poisson arrival within 32 samples of the previous pulse would merge with it in the discriminator. Such an arrival is not injected and is counted apart (none occurred in the runs below).

Checks
------

The testbench parses every frame that leaves the RGMII pins. A run passes only when every check below holds and the SDRAM and PHY models report no error.

.. table:: Checks of a run

   ===================================== ==================================================================================
   Quantity                              Check
   ===================================== ==================================================================================
   stream packets                        magic and version, sequence from 0 without a gap, data word count against the UDP
                                         length, stream position, offset of the first record against the parser, count
                                         equal to the ``stream_packets`` register of page 4
   data words                            equal to ``words_read`` of page 5
   records                               every record type known, one epoch marker of 4 words, no skip record, the stream
                                         ends on a record boundary
   events                                every channel of the readout set present once in ascending order, each with 4,096
                                         samples, pretrigger 1,024 and 3 + 2,048 words, the records filling the event
                                         length exactly, minimum -100 and maximum 2,000, the trigger sample 2,000 and the
                                         one before it -100, every sample one of the two values
   timestamps                            every event at the timestamp of an injected trigger (of its channel, when
                                         staggered), none twice
   event numbers                         gaps equal to the events refused or aborted by the event buffer
   accounting                            written + lost + refused + aborted = offered, admitted = written + refused +
                                         aborted, events parsed = written (page 8), crossings of each channel = pulses
                                         injected on it, no mismatched channel record
   periodic runs                         written = offered
   ===================================== ==================================================================================

Offered events are the triggers injected: one per coincident trigger, one per channel trigger when staggered. Lost events are the ``lost`` (admission), ``refused`` and ``aborted`` counts of page 8, read after the ring has drained.

The rates are taken over a window as long as the trigger time of the run, starting with the first stream frame after the first trigger. The UDP payload rate counts every byte of the stream datagrams' payload that arrived in the window, and the event rate counts the events whose last word arrived in it. The record rate is the payload rate less the 16-byte packet headers, taken as 364/368 of it because nearly every packet is full.

Runs
----

The runs were made with ``python3 tests/rate/run_rate.py --reuse --samples 20000000 --length poisson=40000000 --parallel``, the command of ``make rate`` on a binary built a few minutes earlier by the same script, on the RTL of commit 76ed543 with the testbench of commit a89a2e4. ``make rate`` itself, which builds first, and ``make full`` were not run. Verilator 5.046 built the testbench with ``-O3`` and one thread. Further Poisson runs with other seeds used the same binary (``+mode=2 +seed=N``). A run simulates about 0.23 ms of SDRAM initialization and setup and 0.25 ms between the arming and the first trigger before its triggers, and the drain after them.

Every run passed all its checks. The periodic runs lost no event, and their stream carried 800 events/s, 106.2 MB/s of UDP payload and 105.0 MB/s of records, against the 118.3 MB/s of records that the link can carry.

.. table:: Results

   ========== ==== ======== ========= ======= ======= ==== ====== ======== ======= ======= ======= ======
   Run        Seed Triggers Simulated Offered Written Lost Loss   Events/s Payload Records Packets Wall
                   (ms)     (ms)                           (%)             (MB/s)  (MB/s)          (s)
   ========== ==== ======== ========= ======= ======= ==== ====== ======== ======= ======= ======= ======
   coincident 1    250      251.1     200     200     0    0      800.0    106.19  105.03  18,201  1,463
   staggered  1    250      250.8     3,200   3,200   0    0      12,796   106.37  105.21  18,067  1,494
   Poisson    1    500      501.0     383     353     30   7.83   706.0    93.70   92.69   31,881  2,812
   Poisson    2    125      128.2     88      84      4    4.55   656.0    87.22   86.27   7,595   764
   Poisson    3    250      252.1     199     180     19   9.55   716.0    95.12   94.09   16,257  1,373
   Poisson    4    250      253.2     215     196     19   8.84   776.0    103.06  101.94  17,697  1,422
   ========== ==== ======== ========= ======= ======= ==== ====== ======== ======= ======= ======= ======

In the staggered run every channel triggered 799.75 times a second in the window (12,796 one-channel events), which is 800/s less the one event whose last word arrived after the window closed. Every lost Poisson event was lost at admission, with all 16 of its channel triggers counted as lost, and the event buffer refused and aborted nothing. The lines of the 0.5 s Poisson run read::

   offered 383, written 353, lost 30, refused 0, aborted 0, at the wire 353 events in 31881 packets
   window 500000.0 us: 46851952 payload bytes, 353 events
   TEST PASSED

The four Poisson runs together offered 885 events and lost 72, which is 8.1 % with a standard error of 0.9 %. The reference model was rerun with the drain of 500 us that Specification, Sizes and margins derives for a full event while the link is busy, and gives 8.95 % (Reference model figures, Waveform loss at 800 triggers/s). The command was ``PYTHONPATH=model python3 -m snowpack_model.figures --output runs/model_figures.rst``, which also keeps the earlier drain estimate of 470 us as a row of its table.

.. table:: Poisson loss at 800 triggers/s, RTL and model

   ============================ ========== ========== ============== ==================
   Source                       Drain      Triggers   Loss (%)       Standard error (%)
   ============================ ========== ========== ============== ==================
   RTL, four Poisson runs       as built   885        8.1            0.9
   model, specification drain   500 us     100,000    8.95           0.09
   model, earlier estimate      470 us     100,000    8.39           0.09
   ============================ ========== ========== ============== ==================

The measured loss (72 of 885, 8.14 %) lies 0.8 points below the model's 8.95 %, within one standard error of the runs, so it agrees with the model at either drain. The runs cannot tell the two drains apart, because their losses differ by 0.56 points. Resolving that difference at two standard errors would take about 10,000 Poisson triggers, 12.5 s of simulated acquisition, and at the 5.4 to 6.0 s of wall time per simulated millisecond of these runs that is about 20 hours of wall time. Such a run was not made. The drain of the RTL itself was not measured. The payload rate of a Poisson run follows the number of triggers that its seed drew, so it is not a figure of the design.

The runs took 5.4 to 6.0 s of wall time per simulated millisecond, three or four at a time on a shared machine (Verilator reported 200 to 230 us of simulated time per second, 153 MB each). The staggered and coincident runs took 1,200 s of processor time each, the 0.5 s Poisson run 2,245 s.

Planted faults
--------------

``make rate-break`` plants three faults in the testbench with ``--plant`` and requires that each short run finishes and fails a check. It passed, each fault caught in the coincident and the staggered run of 400,000 samples.

.. table:: Planted faults

   ========== ========================================= ==========================================================
   Fault      Change                                    Checks that failed
   ========== ========================================= ==========================================================
   offered    one more trigger counted than injected    written + lost = offered, written = offered
   word       one data word of packet 40 dropped        channel order, record offsets, record types, partial events,
              by the parser                             events parsed, stream end inside a record
   period     triggers every 25,000 samples (3,200/s)   written = offered (5 of 16 and 73 of 256 lost), while the
                                                        accounting still held
   ========== ========================================= ==========================================================

The period fault also shows the link at its limit. Over its 5 ms window the coincident run carried 119.53 MB/s of UDP payload and 118.23 MB/s of records, the capacity of 119.6 and 118.3 MB/s that Specification, Sizes and margins derives from the frame size.

Failed run
----------

The first build ran the SDRAM model with its read words one cycle late, the setting that the event buffer tests used while ``sdram_ctrl`` captured its read words one cycle after the budget's edge. The controller had just been changed to capture at the budget's edge, so every word read from the ring was shifted by one. The parser stopped at the first word of the stream::

   ERROR at 291707.3 ns: record of type 00 with length 0
   ERROR at 3562335.0 ns: 1 events at the wire, 2 written

The runs now set ``+sdram_late_read_cycles=0``, so the model delivers read words at the part's CAS latency, as the event buffer and top-level tests do.

Not covered
-----------

The runs leave out the lane capture, clock losses, soft resets, register traffic during the stream, zero suppression, noise and pulses of other shapes. The ring never wraps within a run (a 0.5 s run writes fewer than 13,000,000 of its 16,777,216 words), and the host never stalls the link, so the ring holds at most the events being drained. The SDRAM model keeps every written word, which limits a run to the ring size.

Release run of ddffc44
----------------------

``make rate`` ran inside ``make full`` on a clean clone of ddffc44, beside the place and route runs. Coincident triggers: 200 of 200 events written, 106.19 MB/s of UDP payload over the 250 ms window (2,850 s of wall time). Staggered triggers: 3,200 of 3,200 written, 106.37 MB/s (2,922 s). Poisson triggers at 800/s: 30 of 383 events lost (7.83 %), 353 written, no partial event, 93.70 MB/s over 500 ms (4,198 s). Written plus lost equals offered in each run.
