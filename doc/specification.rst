Specification
=============

The unit is a 16-channel, 80 Msps digitizer built around one LFE5U-85F-8BG381. One SystemVerilog source gives two images. The waveform image records triggered waveforms, and the pulse image measures the energy and time of every pulse. The top level ``snowpack_top`` takes the parameter ``VARIANT`` (0 waveform, 1 pulse) and passes it to ``variant_core`` alone, where it selects the channel logic. Everything outside ``variant_core`` is the shell. The shell has the same netlist, the same I/O cells, the same register pages and the same placement in both images, so work on one image never reopens the other.

A host reaches the unit only through UDP on the gigabit port. Register requests and the event stream share the port. Events are written to a 64 MB SDRAM ring and read out to the port as fast as the link allows.

Units
-----

.. list-table:: Units
   :header-rows: 1
   :widths: 30 10 60

   * - Unit
     - Image
     - Function
   * - ``lane_side`` (2)
     - shell
     - DELAYF and IDDRX2F per lane, 4:7 gearbox, lane training and word alignment, frame word and capture FIFO checks, capture FIFO into ``proc_clk``
   * - ``capture_regs``
     - shell
     - page 3, ADC setup over SPI, alignment sequence
   * - ``net_top``
     - shell
     - RGMII MAC, ARP, ICMP echo, register bridge with replay table, stream packetizer, page 4
   * - ``reg_decoder``, ``reg_group`` (5), ``reg_page_port``
     - shell
     - register bus: group and page select, access tags, register stages towards every page, bus timeout and the counts of timeouts and dropped answers
   * - ``event_dma``, ``sdram_ctrl``
     - shell
     - 64 MB event ring with grant, commit and skip records, SDRAM controller, page 5
   * - ``supervisor``, ``clock_monitor``
     - shell
     - clock monitors, clock-loss recovery, arming and epochs, page 1
   * - ``ident_page``, ``flash_page``
     - shell
     - page 0 (identifier, scratch, unit reset, image select), page 2 (flash window)
   * - ``acquisition_page``, ``timestamp_pair``, ``trigger_out``
     - shell
     - page 6, timestamp replicas, trigger-out pin
   * - ``epoch_writer``
     - shell
     - epoch marker records
   * - ``chan_discriminator`` (16)
     - both
     - baseline, fast filter and threshold of every channel
   * - ``wave_channel`` (16)
     - waveform
     - double-buffered ring, CFD, zero suppression
   * - ``wave_coincidence``
     - waveform
     - coincidence and admission of whole events
   * - ``wave_builder``
     - waveform
     - event builder, reads the rings in ``sys_clk``
   * - ``pulse_channel`` (16)
     - pulse
     - trapezoid, pole-zero correction, restorer, CFD, pile-up
   * - ``pulse_histogram`` (16)
     - pulse
     - 2,048-bin histograms, window reads and dumps
   * - ``pulse_side_merge`` (2)
     - pulse
     - 8:1 merge of whole list-mode events beside the channels of one side
   * - ``pulse_listmode``
     - pulse
     - 2:1 merge, list-mode FIFO, producer of events and histogram records

The internal ports of these units and the common crossing modules are given in Units and internal interfaces. What the host sees is given in Interface, and the channel arithmetic in Channel processing.

Two images on one shell
~~~~~~~~~~~~~~~~~~~~~~~

Both images contain the same shell and differ only inside ``variant_core``, whose ports are the same in both. The image parameters ``VARIANT``, ``GOLDEN`` and ``BUILD_ID`` reach ``variant_core`` only, and page 0 reads the variant code, the golden flag and the build identifier from constant outputs of the core. The shell is synthesized out of context with ``variant_core`` as a black box, each core is synthesized on its own, and the two netlists are linked without optimization across the boundary. Every other port of ``variant_core`` runs from a register in one part to a register in the other (Units and internal interfaces, Variant core). ``make shell-check`` builds the shell as for the waveform image, the pulse image and a golden build with another build identifier, and fails unless the three netlists have the same hash of cells, parameters, attributes and connections. The discriminator and the whole trigger-out path belong to both, so the trigger-out latency is the same. Pages 0 to 7 are described once for both images, and the register map generator refuses a shell page that belongs to one image only and writes the map of each image for comparison. The shell is to be placed once in fixed regions next to its pins, with the channels of each side in their own half of the device, and both images are to apply that placement. The placement lock and the check that compares the routed shell placement of the two images are not built yet.

Clocks
------

The design runs on six logic clocks, each with its own reset synchronizer. Their sources, PLL settings, reset order and crossings are given in the Clock and reset plan.

.. table:: Clock domains

   ================ ========= ===============================================================
   Clock            Frequency Logic
   ================ ========= ===============================================================
   ``cap_l_clk``    140 MHz   left lane capture, a quarter of the 560 Mb/s lane rate
   ``cap_r_clk``    140 MHz   right lane capture
   ``proc_clk``     80 MHz    channel logic, timestamps, trigger-out, locked to the sample clock
   ``eth_rx_clk``   125 MHz   MAC receive, from the PHY
   ``eth_tx_clk``   125 MHz   MAC transmit
   ``sys_clk``      100 MHz   registers, bridge, event builder, DMA, SDRAM
   ================ ========= ===============================================================

The capture clocks, the sample clock and ``proc_clk`` come from one source and differ only in phase. ``sys_clk`` and the Ethernet clocks are independent of it and of each other. Every pair of logic clocks is crossed as asynchronous. The capture clock of a side is made by the divider inside ``lane_side`` and leaves it as a port, so the top level and the capture FIFO get that clock itself.

Data path
---------

Each ADC sends 8 channels on 16 LVDS lanes at 560 Mb/s, plus a bit clock and a frame clock. Each lane passes DELAYF and IDDRX2F, which give 4 bits per ``cap_clk`` cycle, and a 4:7 gearbox forms 7-bit words. Training sets the delay and the bit slip of every lane from the ADC's test pattern. It ends with a check of all 17 lanes at once over 32 words, and the side is reported aligned only if every lane showed its expected word in each of them. A lane trained early can have moved by then, for example when a step of the converter's clock phase drops bits, which acts as a slip of every lane. A failed check therefore trains the whole side again, at most twice. After a third failed check the side ends its training with the failing lanes marked untrained, and the setup sequence makes its next attempt after its timeout. An override (page 3) gives one lane the delay and bitslip of its override register while the side runs on. The delay is stepped one tap at a time from its present value to the new one, with no reload to zero taps as at the start of a training, and the bitslip is written only if it changes. Two lane words form one 14-bit sample. Each side writes its 8 samples into a 16-word capture FIFO, and ``proc_clk`` reads it from the cycle in which its fill reaches the start level of 3. Every channel then presents one sample per ``proc_clk`` cycle.

While running, each side checks every frame word and the fill of its capture FIFO. A wrong frame word, an underflow or an overflow is handled as a clock loss (see Recovery after a clock loss). A slip of the frame lane, or of all lanes at once, shows as a wrong frame word. A slip of one data lane alone changes no frame word and is not detected.

The channels run only while ``run`` is asserted, which requires both sides aligned, the ADCs back on normal samples and both capture FIFOs read. The setup sequence sets ``capture_ready``, on which ``run`` waits, 1,000 ``sys_clk`` cycles (10 us) after the transfer that turns the test pattern off, when the last pattern word has left the converter, the gearbox and the capture FIFO. The first sample that a channel processes in a run is therefore a normal sample, and test patterns and misaligned words seen during training never reach the trigger-out pin or the coincidence. The first 1,024 samples of a run settle the baseline, and the discriminator reports nothing during that time.

Every channel of both images contains ``chan_discriminator``. Its ``crossing`` outputs (the ``cross`` of Channel processing) are masked, ORed and stretched in the shell, and the last register of the trigger-out path sits in the I/O cell. In the waveform image each channel keeps two ring buffers of 4,096 samples. A coincidence of ``M`` channels within ``W`` samples fires an event, which is admitted only when every channel of its readout set can take a whole record. The event builder in ``sys_clk`` reads the finished rings through the second EBR port, one word of two samples per cycle, and writes the event through a producer port of ``event_dma``. In the pulse image each channel writes one 16-byte list-mode event per pulse and fills a 2,048-bin histogram, which is dumped into the stream on command.

``event_dma`` grants space for a whole record before its first word, refuses and counts a record that does not fit, and moves the commit pointer only when the last word of a record is in the SDRAM. An aborted grant is committed as a skip record of the granted length. The stream packetizer reads committed words in ring order and sends them in UDP packets of at most 364 words.

Sizes and margins
-----------------

The figures below are derived from the specification's rates and from the formats of Data formats. MB means 10\ :sup:`6` bytes.

Network payload
~~~~~~~~~~~~~~~

A full-size stream frame takes 1,538 bytes on the wire (preamble 8, MAC header 14, IPv4 20, UDP 8, payload 1,472, FCS 4, gap 12). Its payload carries a 16-byte header and 364 data words (1,456 bytes), so the stream carries at most 125 MB/s x 1,456 / 1,538 = 118.3 MB/s of records. The UDP payload itself is limited to 125 MB/s x 1,472 / 1,538 = 119.6 MB/s.

A waveform event with all 16 channels at 4,096 samples has 4 header words and 16 channel records of 3 + 2,048 words, which is 32,820 words or 131,280 bytes.

.. table:: Stream load

   =========================================== ============ ============= ======
   Case                                        Demand       Capacity      Load
   =========================================== ============ ============= ======
   waveform, 800 events/s of 131,280 bytes     105.0 MB/s   118.3 MB/s    89 %
   pulse, 16 x 250,000 events/s of 16 bytes    64.0 MB/s    118.3 MB/s    54 %
   =========================================== ============ ============= ======

Register responses and epoch markers take a negligible share. The plan gave 105.3 MB/s for the waveform case. The event format gives 105.0 MB/s, and that figure is used here.

SDRAM bandwidth
~~~~~~~~~~~~~~~

The 32-bit SDRAM at 100 MHz has a peak of 400 MB/s. The specification gives 280 MB/s at 70 % efficiency, and every budget is held against that figure. The controller closes the row after every burst. A 128-word write burst takes 133 cycles (activate, tRCD, 128 columns, write recovery, precharge and tRP), a read burst 132. One auto refresh of 7 cycles falls due every 645 cycles. Full bursts therefore reach 128 / 133 x (1 - 7 / 645) = 95 %, or 381 MB/s. A short simulation of the controller alone (Icarus Verilog, back-to-back 128-word bursts for 20,000 cycles each, refresh included) gave 95.2 % for writes, 95.9 % for reads and 95.3 % for alternating writes and reads. Short bursts at the ends of records and after a flush lower that figure, so the 70 % of the specification stays the limit.

.. table:: SDRAM load, against 280 MB/s

   ========================================== ============ ======
   Case                                       Demand       Load
   ========================================== ============ ======
   waveform, written and read                 210.0 MB/s   75 %
   pulse, written and read                    128.0 MB/s   46 %
   specification, 115 MB/s each way           230.0 MB/s   82 %
   stream limit, 118.3 MB/s each way          236.7 MB/s   85 %
   ========================================== ============ ======

Event drain
~~~~~~~~~~~

The builder reads one word per cycle, so the 32,820 words of a full event leave the rings in 328 us when nothing stalls it. The SDRAM is the slower stage. Full bursts give 0.952 words per cycle, so with the link idle the writes take 345 us. While the link drains the ring at 118.3 MB/s, reads take 0.296 words per cycle, and the builder's writes get the remaining 0.656 words per cycle, so the writes take 32,820 / 0.656 = 50,020 cycles, 500 us.

Measured at the pins with one trigger of a full event (16 channels of 4,096 samples) and the builder's state polled through page 8, the drain ends at most 367.7 us after the event's last sample with the link idle, and at most 508.8 us while the link streams the event before. The event's last sample is the last sample of its record with the smallest pretrigger. The figures hold for any pretriggers, because every channel scans its record once after the record's last sample, and only the record that ends last sets the builder's wait. They were measured with one pretrigger of 0, 2,048 or 4,096 on every channel, with 16 pretriggers drawn from 100 to 2,000 and from 0 to 4,096, and with the smallest pretrigger on the first and on the last channel (``python3 tests/top/measure_figures.py drain``, commit 2e5dd81, 11 events with the link idle and 11 while it streams). Each figure is the read of the first poll that found the builder idle, and the polls were 4.4 us apart with the link idle and 13.0 us apart while it streamed. The builder starts writing records at most 26.8 us after the event's last sample, and with the link idle the drain is that wait plus the 345 us of full bursts. The longest drain is 41 % of the 1,250 us between periodic triggers at 800/s.

Periodic triggers at 800/s lose no event. Random (Poisson) triggers find both buffers of a channel busy at times, and whole events are then lost and counted. At 800 random triggers/s the link streams nearly all the time, and the reference model gives 9.12 % lost (standard error 0.09 %, 100,000 triggers) with the longest measured drain of 509 us (``python3 tests/top/measure_figures.py loss --drain-us 509``, commit 2e5dd81).

Event buffer
~~~~~~~~~~~~

The ring holds 4 banks x 8,192 rows x 512 columns = 16,777,216 words (64 MiB).

.. table:: Event buffer depth

   ============================== ====================== ==========================================
   Image                          Events in the ring     Time at full rate with no readout
   ============================== ====================== ==========================================
   waveform, 32,820-word events   511                    0.64 s at 800 events/s
   pulse, 4-word list-mode events 4,194,304              1.05 s at 4,000,000 events/s
   ============================== ====================== ==========================================

At the rates of the specification the link drains faster than the ring fills, so the ring only absorbs stalls of the host or the network.

Resources
~~~~~~~~~

The estimates are the specification's, neither padded nor cut. The shell takes 16,500 LUT4, 18 EBR and no multiplier of them.

.. table:: Resource estimates

   ============= ======= ================= ================= =====================
   Resource      Device  Waveform          Pulse             Per channel
   ============= ======= ================= ================= =====================
   LUT4          83,640  44,500 (53 %)     48,800 (58 %)     1,500 or 1,800
   EBR (DP16KD)  208     154 (74 %)        122 (59 %)        8 or 2, and 4 in the
                                                             pulse histograms
   MULT18X18D    156     16 (10 %)         96 (62 %)         1 or 6
   EHXPLLL       4       2                 2
   user I/O      205     160 (78 %)        160 (78 %)
   ============= ======= ================= ================= =====================

The plan's estimate of about 165 user I/O is replaced by the 160 balls of the pin plan. Each waveform channel holds 2 x 4,096 x 18 bits, which is 8 DP16KD of 1,024 x 18. Each pulse channel holds two delay lines of 1,024 x 18 and a histogram of 2,048 x 32 bits in 4 DP16KD, and list mode merges into 8 more.

I/O per side
~~~~~~~~~~~~

.. table:: Balls per side

   ====== ======== ===== ========== ============ ============================= ====
   Side   Banks    Balls ADC        SDRAM        Other                         Free
   ====== ======== ===== ========== ============ ============================= ====
   left   7, 6     65    36         28           0                             1
   right  2, 3     67    36         28           0                             3
   top    0, 1     60    0          0            28 (RGMII, MDIO, clocks,      32
                                                 ADC SPI, trigger, reboot,
                                                 lights)
   bottom 8        13    0          0            4 (flash)                     9
   ====== ======== ===== ========== ============ ============================= ====

Each ADC needs 18 pairs (16 lanes, bit clock, frame clock), which is 36 balls. The SDRAM needs 32 DQ, 4 DQM, 13 address, 2 bank address, RAS, CAS, WE, CKE and the clock, 56 balls, since its chip select is tied low on the board. They fit into the 29 + 31 balls that the ADCs leave on the two sides. The pin plan is given in the Pin and bank plan.

Timestamps and latencies
~~~~~~~~~~~~~~~~~~~~~~~~

A timestamp counts ``proc_clk`` periods of 12.5 ns in 48 bits. It wraps after 2\ :sup:`48` x 12.5 ns = 3,518,437 s, 40.7 days, and restarts at zero in every epoch.

Register responses and stream packets share the transmit MAC, which chooses only between frames and takes a response first. A response therefore waits at most for one stream frame already on the wire, 1,538 bytes at 8 ns, 12.3 us, and then takes at most 12.3 us for its own frame.

The trigger-out latency is counted from the ADC's analog input to the pin, from the sample at which the fast filter first reaches the threshold.

.. table:: Trigger-out latency

   ================================================= ============ ===============================
   Stage                                             Samples      Note
   ================================================= ============ ===============================
   ADC pipeline                                      16           assumed, the converter is not
                                                                  chosen
   pins to channel input, capture FIFO start level 3 11 or 12     depends on the phase at
                                                                  alignment
   ``chan_discriminator``, input to ``crossing``     6            registers, the first one lands
                                                                  the samples in ``variant_core``
   OR register of the side in the shell, I/O cell    2            mask and OR in front of the
   register                                                       first, one LUT between them
   total, at the pin, any converter phase            33 to 36     412.5 to 450.0 ns
   ================================================= ============ ===============================

The FPGA part is 19 or 20 samples. The pin rises on a ``proc_clk`` edge, and the converter's sample clock shares the source of ``clk_sample`` at any phase from 0 to 12.5 ns, so the total is a whole number of sample periods less that phase. The stage counts are whole periods and sum to 35 or 36 samples. Measured totals were as low as 34 periods less the phase, so over every phase the total lies above 33 samples (412.5 ns) and at most 36 samples (450.0 ns), which is approached at a phase just above zero when the stages sum to 36 samples. The measured totals lie inside that range. They were taken in both images from the converter's sampling edge of the first sample at which the fast filter reaches the threshold to the rise at the pin, with the converter model's pipeline of 16 samples, over three alignments at converter phases swept from 0.3 to 9.1 ns (``test_trigger_out_latency_of_both_images`` in tests/top_pulse, on the RTL of ddffc44): 421.9 to 436.5 ns in the pulse image (122 pulses) and 423.9 to 435.9 ns in the waveform image (9 pulses). The I/O register's delay to the pin is not in the simulation, and Timing budgets gives the routed output path, so the path stays well within the limit of 500 ns. The boundary of ``variant_core`` adds no register to this path. The samples land in the input register of the discriminator, and the crossings of each side land in the shell in one register that holds their masked OR. One LUT forms the pin level from the two side registers, the stretch flag and ``run``, so both sides have the same depth to the pin. The fast filter is a moving sum of up to 8 samples, so a slowly rising pulse reaches the threshold up to 7 samples after its first sample above it. That delay belongs to the filter setting and is the same in both images. The pipeline is identical in both images, so their latencies differ by at most the one sample of the capture start. The lane capture tests hold the pins-to-samples delay within 11 sample periods, and the top-level tests hold the whole path of both images within 500 ns and one sample of spread over realignments at swept converter phases (see Design review, R9).

Recorded contradictions
~~~~~~~~~~~~~~~~~~~~~~~

Where two figures disagree, the external one is kept.

* The board places the SDRAM on the bottom side, but the CABGA381 package bonds no user I/O there. The SDRAM takes banks 6 and 3, nearest the bottom edge, as the Pin and bank plan records.
* The specification gives about 115 MB/s as the UDP payload limit. The frame arithmetic gives 119.6 MB/s of UDP payload and 118.3 MB/s of records. The SDRAM budget is held against 115 MB/s each way at 70 % efficiency, and the stream budget against 118.3 MB/s.
* The specification gives 70 % SDRAM efficiency. Full bursts of the controller reach 95 %. The budgets use 70 %.
* The specification asks for 800 triggers/s with 4,096-sample records on all channels. Periodic triggers are sustained without loss. Two buffers per channel cannot reach zero loss under random arrivals at that rate, so that loss is counted and recorded, as given above.

Resets
------

Every domain has its own reset, asserted asynchronously and released on its own clock. A reset of ``sys_clk`` holds every other domain too. Capture and processing resets, whether from a soft reset bit or from a lost clock, go through the supervisor, which holds both capture sides and the processing domain together and brings them back in order. The Ethernet domains can be reset alone.

Every crossing holds its far end in reset while its near end is in reset, and both ends leave reset together with empty pointers and equal toggles. A transfer is therefore never invented or delivered twice by a reset, and a transfer in flight when a reset hits is dropped. No port accepts a transfer while the logic behind it is in reset. It answers not-ready, or an error where the protocol has one.

.. list-table:: Reset of one clock domain alone
   :header-rows: 1
   :widths: 16 22 20 20 22

   * - Domain
     - What is reset
     - What the other domains see
     - How the crossings behave
     - What the host sees
   * - ``sys_clk`` (unit reset, system PLL unlock)
     - every register page and setting, the supervisor, the event ring and its counts, the SDRAM controller, the bridge's execution state, the stream link and the stream packetizer. The replay table, the token counter and the PHY reset follow power-up only.
     - every other domain is held with it
     - every crossing is held at both ends
     - the response to the reset write. Requests are answered again about 20 cycles later, and events are buffered again after the SDRAM has initialized (200 us). Settings are at their reset values, the unit is disarmed and the events in the ring are lost. Sessions stay open.
   * - ``cap_l_clk`` or ``cap_r_clk`` (soft reset bit 0 or 1)
     - lane training, gearbox and capture FIFO write side of that side
     - the supervisor counts a loss, holds both sides and ``proc_clk``, aborts the event in progress and disarms
     - the capture FIFO is held empty, lane handshakes drop their transfer and answer not-ready
     - loss flag 10 and a loss count, operation status 2 for status reads of the side, a skip record for an aborted event, then realignment and an epoch marker after the bit is cleared
   * - ``proc_clk`` (soft reset bit 2, or a lost clock)
     - channel logic, timestamps, trigger-out (held low), capture FIFO read side
     - as above, through the supervisor
     - settings copies are loaded again at release, histograms keep their counts, status reads end at once with an error, record handshakes and the list-mode FIFO are held empty
     - loss flag 9 (or the clock's cause), operation status 2 for status reads of channels and acquisition, setting writes that succeed and are copied at release, a skip record, then an epoch marker
   * - ``eth_rx_clk`` (soft reset bit 3)
     - receive MAC and receive frame FIFO
     - the reset is held off while a request is being answered, so the request that sets the bit runs whole, and from the cycle after its response has left no request is taken
     - the receive frame FIFO is held empty and a partial frame is dropped
     - the response to the request that set the bit, then no register responses. The bit cannot be cleared over the network (see Interface, Resets seen by the host).
   * - ``eth_tx_clk`` (soft reset bit 4)
     - transmit MAC and both transmit frame FIFOs
     - requests still execute, responses and stream packets are discarded
     - the transmit frame FIFOs are held empty, a frame on the wire is cut
     - no responses and no stream packets. A frame cut on the wire ends with a bad FCS.

.. list-table:: Ports while the logic behind them is in reset
   :header-rows: 1
   :widths: 35 65

   * - Port
     - Behavior
   * - register page, status read of a domain in reset
     - ends at once with ``pg_error``, operation status 2
   * - register page, setting write
     - accepted, since every writable register lives in ``sys_clk``, and copied at the release
   * - register bridge during a ``sys_clk`` reset
     - takes no request, because the receive frame FIFO is held empty
   * - producer port of ``event_dma``
     - no grant, refusal or ``prod_ready`` from the first cycle of a ``sys_clk`` reset
   * - SDRAM command port
     - ``cmd_ready`` low from the first cycle of a ``sys_clk`` reset
   * - stream link
     - each end's outputs (``send_ready`` and ``send_up``, or ``recv_valid`` and ``recv_up``) low from the cycle after its own reset begins or the far end's flush reaches it, until the credits are issued again (Units and internal interfaces, Stream link)
   * - packetizer's stream port
     - no word taken while the transmit frame FIFO is held
   * - ``toggle_xfer``, ``settings_copy``, ``status_bridge``
     - ``src_ready`` low and no ``dst_valid`` while either end is in reset, ``dst_loaded`` low until the first copy after a release, a read ends at once with ``req_error``
   * - ``async_fifo``, ``async_fifo_ebr``, capture and frame FIFOs
     - ``wr_full`` and ``rd_empty`` high while either end is held, and both ends restart empty

The clock monitors count in their own domain but are held only by the ``sys_clk`` reset, so a domain reset never looks like a stopped clock.

Recovery after a clock loss
---------------------------

A supervisor in ``sys_clk`` watches the sample PLL lock and counts ``proc_clk`` and both capture clocks over windows of 1,024 ``sys_clk`` cycles. A count outside 819 +/- 25 or 1,434 +/- 43 marks the clock as lost, so a stopped clock is seen within two windows, 20.5 us. While the unit runs, the supervisor also takes each side's frame word error, capture FIFO underflow and overflow as a loss. Every loss sets its cause in ``loss_flags`` and ``last_cause`` and increments ``loss_count``.

.. table:: Recovery sequence

   ===== =================================================================================
   Step  Action
   ===== =================================================================================
   1     Hold capture and processing in reset, abort the event in progress (it becomes a
         skip record) and disarm. ``capture_ready`` and ``run`` read 0 from here until
         step 4 has aligned both sides with normal samples.
   2     Wait until the sample PLL is locked and every monitored clock has been in range
         for 1 ms. A cause that appears during steps 1 and 2 is added to ``loss_flags``,
         ``last_cause`` and the next marker's cause and restarts this wait. It belongs
         to the loss in progress and does not count again in ``loss_count``.
   3     Restart the edge-clock chain of each side and release both capture domains,
         then after 64 cycles the processing domain. Settings are copied from
         ``sys_clk`` again at this release.
   4     Request ADC setup and alignment: test pattern on, train both sides, normal samples
         on. A sequence has three attempts, and the supervisor repeats its request every
         2\ :sup:`24` cycles (168 ms) until both sides are aligned.
   5     Run. If the arm bit is set, write an epoch marker whose cause holds every loss
         since the last marker, then arm. The marker always precedes the events of its
         epoch and follows every event admitted before the disarm.
   ===== =================================================================================

A loss at any later step returns to step 1. When the clocks return, acquisition resumes after about 1.8 ms: the 1 ms stability wait, two releases of 64 cycles, the ADC setup transfers at 12.5 MHz with the two waits of 10 us for the test pattern, and the lane training of about 0.7 ms per side, both sides at once, with another 0.7 ms for each retraining after a failed check. The training time is estimated from the sweep (64 delay points of 32 words for each of the 17 lanes of a side) and has not been measured. The first 1,024 samples of the new run then settle the baseline (12.8 us). The timestamps restart at zero with the new epoch. The two sides can differ by one sample after a realignment, and the epoch marker tells the host that a time calibration across the sides must be repeated.

Image select and flash
----------------------

The configuration flash holds 16 MiB. Each image has a slot of 2 MiB, and the fallback jump table sits in the last 256 bytes.

.. table:: Flash layout

   ===================== ========================= ============ =============================
   Range                 Content                   Boot address Protection while locked
   ===================== ========================= ============ =============================
   0x000000 to 0x1FFFFF  waveform image            0x400000     program and erase refused
   0x200000 to 0x3FFFFF  golden waveform image     0x400000     program and erase refused
   0x400000 to 0x5FFFFF  pulse image               0x000000     none
   0x600000 to 0xFFEFFF  erased                                 none
   0xFFF000 to 0xFFFFFF  jump table at 0xFFFF00    to 0x200000  program and erase refused
   ===================== ========================= ============ =============================

Each slot starts with 256 bytes of 0xFF, and its bitstream follows at the slot offset plus 0x100. Every image is packed compressed (``ecppack --compress``) and with multiboot enabled. Uncompressed, an image with its EBR contents is 2,249,927 bytes and does not fit a slot. Compressed, the waveform and golden images of the first assembled flash were 1,562,729 and 1,570,590 bytes, about 75 % of a slot. An image holds only bits 23 to 16 of its boot address, so a slot must start on a 64 KiB boundary. The jump table is the 58-byte record that ``ecpmulti`` writes for a golden image: a write of zero to control register 0 and a jump that reads from 0x200000 with the read command 0x03. The rest of its 4 KiB sector is erased, and the protection covers the whole sector.

Power-up always loads the image at 0, the waveform image. Writing the other variant's code to ``image_select`` pulls PROGRAMN low for 1.27 us after the response has left, and the configuration logic loads the image at the boot address of the running image. If that image fails to load, the configuration logic follows the jump table to the golden image, which is built from the waveform image's source with only the golden flag of the identifier set. The flash is assembled by a project script from images packed with ``ecppack --bootaddr``, because ``ecpmulti`` rewrites every boot address into one chain (0 to the golden image, golden to pulse, pulse to 0). The result has the layout that ``ecpmulti`` gives with a golden image, with the project's boot addresses. ``ecpmulti`` cannot build it in any case, because it rewrites every image uncompressed. The golden image is synthesized, placed and routed on its own with the top-level parameter ``GOLDEN`` set. Its netlist and placement differ throughout from those of the waveform image, so it has timing results of its own.

While locked, the flash window refuses every program and erase that overlaps the two waveform images or the jump-table sector, and every program, erase or 4-byte address command other than page program and the 4 KiB, 32 KiB and 64 KiB erases. Status register writes (0x01, 0x31 and 0x11) are refused too, because their protection bits can lock parts of the flash for good. The pulse slot can be rewritten without unlocking.
