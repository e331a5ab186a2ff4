Interface
=========

The host reaches the unit through IPv4 and UDP on the gigabit port. Register requests go to the unit's register port and are answered to the port they came from. Event data leave the unit as stream packets sent to the stream destination, which the host sets in page 4. The unit also answers ARP requests for its own address and ICMP echo requests. The word formats of every request, response, packet and record are given in Data formats, and this chapter gives their rules.

.. table:: Network settings at reset

   ===================== ======================= ==================================
   Setting               Reset value             Register (page 4)
   ===================== ======================= ==================================
   MAC address           02:00:53:50:44:01       ``mac_high``, ``mac_low``
   IPv4 address          192.168.1.50            ``ip_address``
   register port         21328 (0x5350)          ``register_port``
   stream destination    none (all zero)         ``stream_mac_*``, ``stream_ip``
   stream ports          21316 (0x5344), both    ``stream_ports``
   ===================== ======================= ==================================

A typical session runs as follows.

#. Open a session from one UDP source port and keep the token of the response.
#. Read ``magic``, ``variant`` and ``build`` in page 0, and read ``scratch`` (0x12345678) to check the byte order.
#. Write the stream destination in page 4 and the settings of the variant and channel pages. A new ``fast_length`` takes effect only at the next start of a run, so a host that changes it then writes ``realign`` in page 3.
#. Set ``arm`` in page 6. The stream starts with an epoch marker, followed by events.
#. Clear ``arm`` to stop. Events already admitted are still written and sent.

Register map
------------

The register space is 64 KiB of 32-bit registers, in 32 pages of 2 KiB. The shell region (pages 0 to 7, 0x0000 to 0x3FFF), the variant region (pages 8 to 15, 0x4000 to 0x7FFF) and the channel region (pages 16 to 31, 0x8000 to 0xFFFF) are each aligned to their size, following the register-map conventions of the LiteX SoC builder (classes ``SoCCSRHandler`` for the paged map and ``SoCController`` for the scratch register, reset and bus error count). Pages 0 to 7 hold the same registers at the same addresses in both images.

.. table:: Pages

   ========== ======== ===================================================================
   Pages      Base     Contents
   ========== ======== ===================================================================
   0          0x0000   identifier, variant, build, scratch, bus timeouts, reset, image select
   1          0x0800   clock monitors, supervisor, loss flags, soft resets, epochs
   2          0x1000   configuration flash window and its protection
   3          0x1800   ADC setup, lane alignment of both sides
   4          0x2000   addresses and ports, stream destination, PHY management, counters
   5          0x2800   event buffer fill and counts
   6          0x3000   arming, run state, timestamp, trigger-out
   7          0x3800   reserved
   8          0x4000   variant global page (coincidence and builder, or histograms and list
                       mode)
   9 to 12    0x4800   histogram window in the pulse image, reserved in the waveform image
   13 to 15   0x6800   reserved variant pages
   16 to 31   0x8000   one page per channel, channel ``c`` at page ``16 + c``
   ========== ======== ===================================================================

Access types
~~~~~~~~~~~~

.. table:: Access types

   ====== ===================================================================================
   Type   Behavior
   ====== ===================================================================================
   rw     reads return the last value written, after the limits that the register states,
          unless its description says otherwise (``image_select``)
   ro     writes are ignored
   w1p    writing 1 to a bit starts its command once, writing 0 does nothing, reads return
          zero
   w1c    writing 1 to a bit clears it, writing 0 does nothing
   ====== ===================================================================================

Bits that no field names read as zero and ignore writes. Every page ends every access to its own space. An offset without a register reads as zero and ignores writes, and so do page 7 and the reserved variant pages (9 to 15 in the waveform image, 13 to 15 in the pulse image). An access to a mapped address can therefore only time out when a page fails to answer.

Every writable register lives in ``sys_clk``. A setting of another domain is copied into that domain after every write and reaches it within two round trips of the copy handshake, and it is copied again at every release of that domain's reset. A write of a setting always succeeds, even while the domain behind it is held in reset. Status of another domain is read through a handshake into that domain, one read at a time.

Bus timeouts and the peer-in-reset rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every operation ends with an operation status.

.. table:: Operation status

   ====== =========================================================================================
   Status Meaning
   ====== =========================================================================================
   0      done
   1      bus timeout. No page ended the access within 4,096 ``sys_clk`` cycles (40.96 us). A read
          returns zero, a write has no effect, and ``bus_errors`` (page 0) counts
          it, saturating at 0xFFFFFFFF.
   2      peer in reset. A status read of a domain that is held in reset ends at once and is not
          counted as a timeout. Its data word carries no value and is ignored.
   ====== =========================================================================================

The peer-in-reset rule covers every status read of ``proc_clk`` (the timestamp and mismatch registers of page 6, the admission counts of page 8 and the status registers of the channel pages, and in the pulse image the merge counts of page 8 and the histogram window) and of the capture domains (``left_lane``, ``left_latency`` and their right counterparts in page 3). A read that is waiting when its domain enters reset ends at that moment with status 2. When the sample clock stops, the supervisor holds the processing domain within two monitor windows (2,048 cycles), so a read waiting on the stopped domain ends with status 2 before the timeout.

A page can answer after its access has timed out, for example a status read whose far domain stalls for longer than the timeout without being held in reset. Every access carries a tag and every answer returns the tag of the access it answers, so such an answer is recognized as late. It is dropped and counted in ``stale_answers`` (page 0), which saturates at 0xFFFFFFFF. The timed-out operation keeps status 1 and a zero datum, and every later operation returns its own status and datum.

.. include:: gen/registers.rst

Histograms and list mode
~~~~~~~~~~~~~~~~~~~~~~~~

In the pulse image every channel fills a histogram of 2,048 bins of 32 bits and writes one list-mode event per pulse to the stream (Data formats). A host enables list mode per channel in ``list_mode`` of page 8 and arms as usual. Events of one channel reach the stream in the order of their completion, and the events of different channels interleave.

A histogram is read in one of two ways.

* The window (pages 9 to 12) shows the bins of the channel in ``window.channel``. A burst read of up to 363 words fits one response, so the whole histogram takes six requests, and each word is the count of its bin at one cycle during its read. Reads follow the peer-in-reset rule.
* A write to ``histogram_dump`` queues a histogram record of each channel named, which the unit writes into the stream between two list-mode events. List-mode events go first: a record starts only when no event waits in the list-mode FIFO. ``histogram_status.dumping`` stays set until the record is written, refused or abandoned.

A write to ``histogram_clear`` clears the named channels, and ``histogram_status.clearing`` reads 1 until the clear has completed, at least 2,048 processing cycles later. Reads made after the write never return counts from before the clear once it has acted, see Where requests meet. Histograms are cleared by this command and at configuration only. A processing reset, a lost sample clock and a unit reset keep every count.

The write of ``shaping`` sets rise and flat top together. A refused write leaves both unchanged, sets ``refusal.refused`` and counts in ``refusals``. The host reads ``shaping`` back to see which values were accepted. They take effect at the next start of a run.

Register protocol
-----------------

Requests and responses use the formats of Data formats (section Register protocol), and sessions follow its section Sessions and replay. The unit accepts a request in a frame that is addressed to its MAC address or to the broadcast address, carries an IPv4 header of 20 bytes without options, is not a fragment, has a correct header checksum, is addressed to the unit's IPv4 address and register port and has a total length of at most 1,500 bytes. Other frames are dropped and counted in ``rx_dropped``, and so is a frame that finds the receive buffer full. The buffer holds at most 15 frames in 512 words of 4 bytes, and each frame takes the words of its bytes and one word more for its trailer. The UDP checksum of a request is not checked. The replay rules compare the CRC-32 of the UDP payload instead. Responses carry a UDP checksum of zero, the don't-fragment flag and a time to live of 64.

Execution
~~~~~~~~~

The unit executes one request at a time, in the order in which requests arrive. The operations of a request execute in list order, each ending before the next begins, and no operation of another request runs between them. A burst read reads consecutive word addresses and may cross into the next page. Its single status word holds the first non-zero status of its words, and a data word is returned for every address (zero for a word that timed out, no value for a word that met a domain in reset).

A request's results are its status words and data words. A request whose results would exceed 364 words is refused whole with request status 2, so every response fits one 1,472-byte payload. Requests refused with status 1 to 5 execute nothing, carry no results and change no replay state. A request with no operations executes with status 0 and a count of 0, and counts in ``requests_executed``.

.. table:: Result words

   ============ ===============================================
   Operation    Results
   ============ ===============================================
   read         status word, data word
   write        status word
   burst of n   status word, n data words
   ============ ===============================================

Sessions
~~~~~~~~

The replay table has four entries. An open from a source without an entry takes a free entry, or else the entry of the least recently used source. The sequence number of a request is taken into its entry when execution starts, and its response is cached when execution ends. A request whose execution is cut short (see Resets seen by the host) is therefore never executed twice, and its retry is refused with status 5.

Page 4 counts executed requests, refused requests per status, and responses resent from the cache.

Unit reset
~~~~~~~~~~

A write of 1 to ``reset`` (page 0) executes, and the reset starts after the response has left the unit. From the execution of that write until the reset is released, requests are dropped without a response. The reset holds every clock domain for about 20 ``sys_clk`` cycles and keeps the replay table, so sessions stay open and a retry of the reset write is answered from the cache without a second reset. Every setting returns to its reset value and the unit is disarmed.

Image select
~~~~~~~~~~~~

``image_select`` reads the code of the running variant (0 waveform, 1 pulse). The variant register gives the same code and the golden flag, set only in the golden copy of the waveform image.

#. Read ``variant`` to learn the running image.
#. Write 0x5EB00000 plus the other variant's code (0x5EB00001 to go to the pulse image, 0x5EB00000 to go back) to ``image_select``, alone in its request. Any other value, including the running variant's own code, does nothing.
#. The response arrives. The unit then pulls PROGRAMN low for 1.27 us and reconfigures. It answers nothing until the new image runs, and every session and the event buffer are lost. A retry of the write after the reboot finds no session and gets status 3.
#. Open a new session, from a new source port, and read ``variant``. A code equal to the request is a successful switch. The waveform code with the golden flag set means that the pulse image failed to load and the unit fell back to the golden image.

The new image starts disarmed with every setting at its reset value. Its token counter restarts with the image, so a source port of the earlier image must not be used again, because a late datagram of that port could carry a token that the new image hands out again.

Resets seen by the host
~~~~~~~~~~~~~~~~~~~~~~~

The soft reset bits of page 1 hold their domain in reset while set. A capture or processing bit goes through the supervisor, which counts a loss and recovers when the bit is cleared (see Specification, Recovery after a clock loss). The two Ethernet bits act alone.

* Setting ``eth_rx`` stops the receive path, so the unit cannot receive the write that would clear it. Only a power-up, or a reboot through PROGRAMN, ends it. As with a unit reset, the request that sets the bit executes whole and is answered, and the receive path stops only after that response has left the unit. Every later request gets no response.
* Setting ``eth_tx`` discards every response and stream packet. Requests still execute, so a request that clears the bit takes effect, and its retry then returns the cached response. A packet takes its sequence number and position when it is committed to the transmit buffer, so the packets that the reset flushes from the buffer and a frame that it cuts on the wire keep their numbers, and the host sees a gap and resynchronizes as Stream describes. Only the packet still taking words is discarded without a number. It leaves no gap, and the record offsets of later packets still point at record starts, so a record that it held whole is found missing only by a gap in the event numbers.

Stream
------

Stream packets go to the stream destination MAC, IPv4 address and port of page 4. The unit does not resolve the destination by ARP, so the host writes all three before it arms. A packet carries the header of Data formats (section Stream packets) and up to 364 words of records. A packet leaves when it holds 364 words, or when the event buffer has no committed word left and the packet has waited 64 us with at least one word. The packet sequence number and the stream position restart at zero at every epoch marker, when the unit arms after writing it. The host's arm, a recovery and a requested realignment each write one. The restart closes the packet in preparation, and the next packet has sequence number and position zero. Records of the earlier epoch still in the event buffer are sent after the restart without a break in their framing. A record in progress at the restart continues in the first packets after it, and these give a record offset of 0xFFFF until a record starts in them.

The stream carries records in ring order. A record can span packets. The host resynchronizes after a lost packet as follows.

#. A gap in the packet sequence number or in the stream position marks a loss. The record in progress is discarded. A packet with sequence number and position zero follows an epoch marker and does not mark a loss.
#. A record offset that differs from the end of the record in progress also marks a loss and is handled the same way. The expected offset is the number of words of the record in progress that the packet still carries, or 0xFFFF when that record fills the whole packet.
#. Records are parsed again from the first packet whose header gives a record offset other than 0xFFFF, starting at that offset.
#. A record of unknown type also means lost synchronization and is handled the same way.

Every record offset points at a true record start, also after a packet lost inside the unit by a transmit reset or by a cut of the link that carries words from the event buffer to the packetizer. A packet lost that way before it has a number leaves no gap in the numbering. After a cut of the link the first packet starts with a record, so a host that follows these steps discards the cut record. The link is cut only by a unit reset, after which the numbering restarts at the next arm (Units and internal interfaces, Stream link).

Skip records stand for aborted events and are discarded. An epoch marker starts every epoch, and the timestamps of the events after it count from zero. An epoch marker whose cause has a loss bit set also tells the host that a channel-to-channel time calibration across the two sides must be repeated, since the sides can differ by one sample after a realignment.

ARP and ICMP
------------

The unit answers an ARP request (Ethernet, IPv4, operation 1) for its own IPv4 address, broadcast or unicast, with a reply to the requester's MAC address. It sends no ARP request of its own and keeps no ARP table. Responses go to the source MAC address of their request.

The unit answers an ICMP echo request (type 8, code 0) to its own address with a correct IPv4 and ICMP checksum and a total length of at most 1,500 bytes, with an echo reply that carries the same identifier, sequence number and data. Other ICMP messages are dropped and counted in ``rx_dropped``. ARP and ICMP replies share the transmit path with register responses, ahead of stream packets.

Where requests meet
-------------------

Requests can meet on one register, on one resource or on one event. The table gives the outcome, or states that the order is free. Rows marked (pulse) apply to the pulse image only.

.. list-table:: Requests that meet
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - two sources write one register
     - The requests execute one at a time in arrival order, and the register holds the write executed last. The order between sources is free.
   * - two sources use one multi-step resource (flash window, ADC SPI access, MDIO, the timestamp latch)
     - The steps of separate requests interleave in arrival order and there is no lock. A sequence that must not be split (a flash command, an MDIO read and its result, ``timestamp_low`` then ``timestamp_high``) is sent in one request, which no other request interrupts.
   * - a write and a read of one register in one request
     - The read returns the written value. A setting reaches its far domain within two copy round trips of the write.
   * - two settings written in one request during a run
     - Each register changes in its far domain in one step, but two registers can take effect at different samples. The order is free. A host that needs them together disarms first.
   * - ``fast_length``, or ``shaping`` (pulse), written during a run
     - The channel keeps its moving-sum length, rise and flat top until the run ends, and the energies of the run are those of the old values. The new value takes effect at the next start of a run, after a realign command, a soft reset of capture or processing, or a clock loss.
   * - a setting written while its domain is in reset
     - The write succeeds with status 0, reads back at once and is copied at the release, before the channels run again.
   * - a status read while the sample clock is lost
     - Status 2 at once, not counted as a timeout. A read already waiting when the clock stops ends with status 2 when the supervisor holds the domain, within 2,048 cycles.
   * - a status read times out, and its answer arrives while a later operation of the list, or of a later request, is executing
     - The timed-out read returns status 1 and zero and counts in ``bus_errors``. Its answer is dropped and counts in ``stale_answers``. The later operation returns its own status and datum, so the response, and the copy that the replay table keeps of it, hold no datum of the timed-out read. A later status read of the same domain waits until the late answer has arrived and then reads its own register.
   * - arm written during clock-loss recovery
     - The write succeeds and ``control.arm`` reads 1 at once. ``state.armed`` stays 0 until the supervisor runs again. It then writes an epoch marker whose cause holds the pending loss bits and the arm bit, and arms after that marker.
   * - arm cleared and set again quickly
     - Every rise of ``arm`` seen while running opens a new epoch with its own marker. The marker waits until every event admitted before the disarm has been written. An epoch whose marker the buffer refuses still takes its epoch number and is counted in ``markers_lost``.
   * - disarm while an event is being built
     - No event is admitted after the disarm. An admitted event is written whole, and ahead of the marker of the next epoch.
   * - clock loss or capture error while an event is being written
     - The event's grant is aborted and committed as a skip record of the granted length. No partial event is published. A request still pending is answered first and its grant then abandoned the same way. An admitted event that has not yet requested its space is dropped and counts in ``admitted`` only.
   * - realign command (page 3) while running
     - The run stops, the unit disarms, both sides realign, and the unit rearms with a new epoch marker if ``arm`` is set. An event with a record cut short by the stop is committed as a skip record of its granted length and counted in ``aborted`` of page 8, as after a clock loss. A realign command during a setup sequence restarts the sequence.
   * - lane override (page 3) while running
     - The lane takes the delay and bitslip of the override and reads ``ok``. The side stays aligned and the run and its epoch go on. An override that keeps the lane inside its eye gives no wrong sample on any lane.
   * - soft reset bit set during recovery
     - Its cause is added, and recovery waits until the bit is cleared.
   * - a loss flag cleared (w1c) in the cycle of a new loss
     - The flag stays set.
   * - a counter clear in the cycle of a count
     - The order is free. The counter holds 0 or 1 afterwards.
   * - unit reset while a second source has a request in flight
     - A request that arrived before the reset write executes before it and is answered. A request that arrives from the execution of the reset write until the release is dropped without a response. Its retry after the reset executes normally, since the replay table is kept, or returns the cached response if it had executed.
   * - unit reset write retried after its response was lost
     - The retry returns the cached response and does not reset the unit again.
   * - unit reset and image select in one request
     - Both writes execute and are answered. The unit reset then cuts the PROGRAMN pulse to about 20 ns, which is not enough to be sure of a reboot, so the unit resets and may not reboot. Image select is sent alone.
   * - image select while streaming
     - The response leaves first. The stream then stops, a packet on the wire may be cut and leave with a bad FCS, and the events still in the buffer are lost. The new image starts disarmed and its stream numbering restarts at its first arm.
   * - two sources open sessions when the table is full
     - The opens execute in arrival order. Each takes the entry of the least recently used other source, whose next request gets status 3. With more than four active sources, entries can be evicted before they are used, so a host keeps at most four sources active.
   * - a copy of an open arrives after writes of its session
     - Same open number, so the same token is returned and the entry is unchanged. No earlier write runs again.
   * - a new open from a source with an entry
     - A new token. Requests with the old token get status 4.
   * - one sequence number with different content
     - Status 5, nothing executes.
   * - a request that writes ``ip_address``, ``mac_high``, ``mac_low`` or ``register_port``
     - The write takes effect at once. The response to that same request already leaves from the new address and port, and requests still waiting in the receive buffer for the old address or port are dropped.
   * - stream destination written while streaming
     - Each packet takes the destination when its header is formed. A write that falls between the header checksum and the header words gives one packet with a wrong IPv4 checksum, which the host drops as a lost packet. A host changes the destination while disarmed and after the stream has drained.
   * - register response and stream packet ready together
     - The response goes first, after at most one stream frame already on the wire (12.3 us).
   * - epoch marker and event builder request the event buffer together
     - One grant at a time, and the order is free. A marker still precedes every event of its epoch, because the channels are armed only after it is written. It also follows every event of the epoch before, because it is requested only once the variant core has written them. A histogram record carries no timestamp, and one requested before the arm can fall on either side of the marker.
   * - builder writes and stream reads at the SDRAM
     - Writes go first while the read FIFO holds a frame, otherwise the two alternate.
   * - producer abort while its request is pending
     - The request is not withdrawn. It is answered, and a grant is abandoned at once as a skip record.
   * - direct ADC SPI write during the setup sequence
     - The transfer waits until the sequence leaves the bus.
   * - MDIO command written while a frame is in progress
     - The write is ignored.
   * - flash program or erase while locked
     - A command that overlaps a protected area never reaches the flash. ``status.refused`` is set and ``refusals`` counts it.
   * - histogram clear during an update (pulse)
     - The clear acts at one sample. Every update before it is cleared and every update from it on is counted, none twice. An update in the cycle of the clear is counted. From that sample on, every read of the channel's bins, by the window or a dump, returns counts from the clear on, although ``histogram_status.clearing`` stays set for at least 2,048 more cycles.
   * - histogram clear written while a clear of the same channel is in progress (pulse)
     - The second clear acts when the first has completed, and ``clearing`` stays set until then.
   * - histogram dump or single-bin read during updates (pulse)
     - Each bin is read once and holds its count at some cycle of the dump. Whether an event completing during the dump is included is free.
   * - window read of a bin in the cycle of an update of that bin (pulse)
     - The read returns the count without that update, and the update is counted for later reads. Two updates of one bin in consecutive cycles both count.
   * - histogram dump during list-mode traffic (pulse)
     - The record is written whole between two list-mode events, and only when no event waits in the list-mode FIFO. Events completed meanwhile wait in that FIFO (512 events), so at 16 x 250,000 events/s a dump of all 16 channels costs no event.
   * - histogram dump and clear of one channel together (pulse)
     - Bins read before the clear hold their earlier counts and bins read after it hold counts from the clear on.
   * - processing reset or clock loss with histograms filled (pulse)
     - Every count is kept. Updates of events cut by the reset are lost with their events. A clear in progress completes after the release, and a clear written while the domain is held acts after the release. ``clearing`` is set for all channels from the reset until the histograms have taken their settings after the release. A dump being written is aborted and committed as a skip record. Dumps still pending are written after the release.
   * - list-mode events of several channels complete together (pulse)
     - Each side takes its channels' events in round-robin order and the two sides alternate, so events of different channels can be written in an order other than that of completion. Events of one channel keep their order.
   * - list-mode FIFO full (pulse)
     - The merge waits and the events wait in the channels' queues. An event that finds its channel's queue full is lost and counted in ``queue_lost`` of the channel.
   * - list-mode event refused by the event buffer, or cut by a reset (pulse)
     - The event is lost whole and counted in ``refused`` of page 8, or in ``merge_lost`` when a reset of the ``sys_clk`` side cuts it on its way into the list-mode FIFO. No part of it is written.
   * - histogram record refused by the event buffer (pulse)
     - The record is lost whole and counted in ``dumps_refused``. Its dump is not repeated, and ``dumping`` clears.
   * - histogram dump written for a channel whose dump is pending (pulse)
     - One record is written.
   * - ``window`` written and the window read in one request (pulse)
     - The read takes the channel written, since every window read carries its channel to the processing domain.
