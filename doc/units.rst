Units and internal interfaces
=============================

The top level ``snowpack_top`` contains the shell and one ``variant_core``. Its image parameters ``VARIANT`` (0 waveform, 1 pulse), ``GOLDEN`` and ``BUILD_ID`` are passed to ``variant_core`` only, and the identification page reads them back from constant outputs of the core. The port list of ``variant_core`` is the same in both variants, so the shell netlist does not depend on the variant. The discriminator output ``cross`` is carried by ports named ``crossing``, because ``cross`` is a SystemVerilog keyword.

Top-level ports
---------------

LVDS inputs are declared by their positive leg. The negative leg is implied by the I/O standard.

.. table:: Top-level ports

   ========================= ===== ====== ====================================================
   Port                      Width Dir    Function
   ========================= ===== ====== ====================================================
   ``clk_sample``            1     in     80 MHz sample clock copy, LVCMOS25
   ``clk25``                 1     in     25 MHz oscillator
   ``adc_a_dco``             1     in     ADC A bit clock, 280 MHz, LVDS25
   ``adc_a_fco``             1     in     ADC A frame clock lane, LVDS25
   ``adc_a_data``            16    in     ADC A lanes, channel ``c`` on lanes ``2c`` and ``2c+1``
   ``adc_b_dco``             1     in     ADC B bit clock
   ``adc_b_fco``             1     in     ADC B frame clock lane
   ``adc_b_data``            16    in     ADC B lanes, channels 8 to 15
   ``adc_sclk``              1     out    ADC SPI clock
   ``adc_sdio``              1     inout  ADC SPI data, three-wire
   ``adc_a_csb``             1     out    ADC A SPI select, active low
   ``adc_b_csb``             1     out    ADC B SPI select, active low
   ``adc_pdwn``              1     out    ADC power-down, active high
   ``sdram_clk``             1     out    forwarded SDRAM clock
   ``sdram_cke``             1     out
   ``sdram_ras_n``           1     out
   ``sdram_cas_n``           1     out
   ``sdram_we_n``            1     out    chip select is tied low on the board
   ``sdram_ba``              2     out
   ``sdram_a``               13    out
   ``sdram_dqm``             4     out
   ``sdram_dq``              32    inout
   ``eth_rxc``               1     in     RGMII receive clock, 125 MHz
   ``eth_rx_ctl``            1     in
   ``eth_rxd``               4     in
   ``eth_txc``               1     out    RGMII transmit clock
   ``eth_tx_ctl``            1     out
   ``eth_txd``               4     out
   ``eth_mdc``               1     out
   ``eth_mdio``              1     inout
   ``eth_rst_n``             1     out    PHY reset
   ``flash_cs_n``            1     out    configuration flash, clock through ``USRMCLK``
   ``flash_mosi``            1     out
   ``flash_miso``            1     in
   ``flash_wp_n``            1     out
   ``trig_out``              1     out    trigger-out, from an I/O register
   ``reboot_n``              1     out    to ``PROGRAMN``, open drain
   ``led``                   4     out
   ========================= ===== ====== ====================================================

Clocks and resets
-----------------

.. table:: Clock domains

   ================= ========= ============================================
   Clock             Frequency Reset (active high, synchronous release)
   ================= ========= ============================================
   ``cap_l_clk``     140 MHz   ``cap_l_rst``
   ``cap_r_clk``     140 MHz   ``cap_r_rst``
   ``proc_clk``      80 MHz    ``proc_rst``
   ``eth_rx_clk``    125 MHz   ``eth_rx_rst``
   ``eth_tx_clk``    125 MHz   ``eth_tx_rst``
   ``sys_clk``       100 MHz   ``sys_rst``
   ================= ========= ============================================

Every reset is asserted asynchronously and released synchronously to its own clock by ``reset_sync``. A module that receives a reset treats it as synchronous to its clock.

Every unit of the shell takes its reset from a register of its own (``reset_copy``), which is asserted with the domain's reset and released one cycle after it, so that no reset net runs from a synchronizer across the die into the logic of a unit. The units of one domain therefore all leave reset in the same cycle, one cycle after the synchronizer. The variant core takes a copy of each reset in the same way, and each capture side and the network unit have their own synchronizers for their own domains.

Common modules
--------------

These modules live in ``rtl/common`` and are used by every unit.

.. table:: Common modules

   ===================== ===============================================================================
   Module                Ports and behavior
   ===================== ===============================================================================
   ``reset_sync``        ``clk, arst_in -> rst_out``. Asynchronous assert, release after 3 edges.
   ``sync_bit``          ``#(STAGES=2) clk, d -> q``. Plain synchronizer for a level.
   ``toggle_xfer``       ``#(W)`` ``src_clk, src_rst, src_valid, src_data[W], -> src_ready``;
                         ``dst_clk, dst_rst -> dst_valid (pulse), dst_data[W]``. Toggle handshake that
                         holds data stable until acknowledged. Each end holds itself in reset while the
                         other end is in reset, seen through a synchronizer, and both ends leave reset
                         with equal toggles. ``src_ready`` is low while either end is in reset.
   ``settings_copy``     ``#(W)`` ``src_clk, src_rst, src_data[W]``; ``dst_clk, dst_rst -> dst_data[W],
                         dst_loaded``. Copies a snapshot of ``src_data`` to ``dst_data`` continuously, one
                         round trip of the handshake at a time. ``dst_loaded`` rises after the first copy
                         following a release of either reset. A write in ``src_clk`` is therefore seen in
                         ``dst_clk`` within two round trips, and every setting is copied again at every
                         release of the far reset.
   ``settings_tree``     ``#(W, COPIES)`` ``src_clk, src_rst, src_data[COPIES][W]``; ``dst_clk, dst_rst ->
                         dst_data[COPIES][W], dst_loaded[COPIES]``. A ``settings_copy`` for a group of
                         units. One handshake copies a snapshot of all copies, and every copy loads in the
                         same cycle from a load flag of its own, registered from the arrival and kept apart
                         in synthesis. The copies have no reset. ``dst_loaded`` falls two cycles after the
                         hold asserts, one register later than in ``settings_copy``, and the round trip is
                         three cycles longer.
   ``status_bridge``     ``#(AW, FAR_LATENCY, TAG_BITS)`` ``sys_clk, sys_rst, req_valid, req_addr[AW],
                         req_tag -> req_ready, req_error, rsp_data[32], rsp_tag``; ``far_clk, far_rst ->
                         far_addr[AW], far_strobe``,
                         ``far_data[32]``. One read at a time into another domain. The answer comes with
                         ``req_ready``. While the far end is in reset the read ends at once with
                         ``req_error``. A read abandoned by the bus (``req_valid`` dropped) is finished
                         and its answer discarded. Every read carries the bus tag of its access across
                         (``req_tag``) and returns it with its answer (``rsp_tag``). A read whose tag
                         changes while it waits is finished like an abandoned one, so a late answer is
                         never taken for a later read. ``far_data`` is sampled ``FAR_LATENCY`` far cycles
                         (1 or 2, 6 in the pulse core) after ``far_strobe``.
   ``reg_page_port``     ``#(ADDRESS_BITS, TAG_BITS, OWN_TAG)`` The page stage of the register bus, see
                         Register bus.
   ``reset_copy``        ``clk, rst_in -> rst_out``. A unit's own copy of a reset, asserted with it and
                         released one cycle later.
   ``async_fifo``        ``#(W, DEPTH_LOG2)`` Gray-coded pointers, distributed RAM. ``wr_clk, wr_rst,
                         wr_en, wr_data -> wr_full, wr_level``; ``rd_clk, rd_rst, rd_en -> rd_data,
                         rd_empty, rd_level``. Each end is held in reset while the other is.
   ``async_fifo_ebr``    The same with block RAM storage.
   ``link_credit``       ``#(WIDTH, DEPTH, RELAYS)`` One-clock link with relay registers, credit return and
                         a receiving FIFO of ``DEPTH`` words, see Stream link.
   ===================== ===============================================================================

Register bus
------------

The register bridge is the only bus master. The bus runs in ``sys_clk`` and carries one access at a time.

.. table:: Master port (bridge to decoder)

   ================ ===== ====== ===============================================================
   Signal           Width Dir    Function
   ================ ===== ====== ===============================================================
   ``rb_valid``     1     m->s   held until ``rb_ready``
   ``rb_write``     1     m->s
   ``rb_addr``      14    m->s   word address, bits 15 to 2 of the byte address
   ``rb_wdata``     32    m->s
   ``rb_ready``     1     s->m   one-cycle end of the access
   ``rb_status``    2     s->m   0 done, 1 bus timeout, 2 peer in reset
   ``rb_rdata``     32    s->m   read data, with ``rb_ready``
   ================ ===== ====== ===============================================================

The decoder ``reg_decoder`` sends every access to one group of pages and ends an access that no page has ended after 4,096 cycles with status 1. It keeps the saturating count of those timeouts for page 0. The access reaches a page through three registers and its answer returns through three, whichever page it is.

* Request: the decoder's copy of the access for the group, the group's landing register, and the page stage, a copy of its own for every page.
* Answer: the page's own output register, the group's register, which merges the answers of its pages by an OR, and the decoder's landing register for the group.

The group stages belong to no placement region, so the placer puts each of them between the decoder and its pages, and the long routes of the bus run from register to register. The decoder keeps one copy of the access for every group and every page stage takes its own copy, so that synthesis shares no decode logic between pages placed far apart. These replicated registers carry ``keep``.

.. table:: Groups of the register bus

   ======== ============================================== ============================= ==========================
   Group    Pages                                          Group stage                   Page stage
   ======== ============================================== ============================= ==========================
   centre   0, 1, 2, page 3 below offset 0x100, 6, 7        ``centre_group``              one ``reg_page_port`` each
   network  4                                              ``network_group``             ``reg_page_port``
   buffer   5                                              ``buffer_group``              ``reg_page_port``
   left     page 3 from offset 0x100 (left capture side)   ``left_group``                ``reg_page_port``
   right    page 3 from offset 0x180 (right capture side)  ``right_group``               ``reg_page_port``
   variant  8 to 31                                        boundary register of          ``reg_page_port`` in
                                                           ``variant_core``              ``variant_core``
   ======== ============================================== ============================= ==========================

Counting the first cycle of ``rb_valid`` as cycle 0, ``pg_valid`` is high at the page from cycle 3, and ``rb_ready`` is high three cycles after the page's ``pg_ready``. A page that answers from a register in the cycle after it sees ``pg_valid`` (the identification, clock, flash and capture pages, the reserved page 7) therefore ends every access with ``rb_ready`` in cycle 7, three cycles later than with one register each way. The timeout ends an access with ``rb_ready`` in cycle 4,095, so a page must raise ``pg_ready`` by cycle 4,092, which is 4,089 cycles after its ``pg_valid`` rises. An answer in the cycle of the timeout still ends the access.

Every access carries a tag of 4 bits, which counts up by one with every access and is 1 for the first access after a reset. The tag travels with the access to the page, and every answer returns the tag of the access that it answers. The page stage attaches the tag of its access to the answer of a page that answers only while its ``pg_valid`` is high. A page whose answer can come later returns the tag itself, and it carries the tag across with its request wherever the request crosses a clock domain: the status bridges of the acquisition page, of the waveform core and of the pulse core, and the register port of ``variant_core``.

The decoder ends an access only on an answer that carries the tag of the access and arrives while the access is active, that is, before its timeout. Every other answer is dropped and counted in ``stale_answers`` (page 0), which saturates at 0xFFFFFFFF. An answer that a page gives after the timeout therefore never ends a later access. A tag comes round again after 16 accesses, which take at least 112 cycles. An answer that only passes the registers of the bus reaches the decoder within a few cycles of the timeout, and a status bridge finishes a read whose access has been abandoned, or replaced by an access with another tag, before it sends the next read, so no answer can come round with the tag of a later access.

.. table:: Page port (page stage to page)

   =================== ===== ====== ===============================================================
   Signal              Width Dir    Function
   =================== ===== ====== ===============================================================
   ``pg_valid``        1     s->p   access to this page, held until ``pg_ready`` or a timeout
   ``pg_write``        1     s->p
   ``pg_addr``         9     s->p   word offset in the page, bits 10 to 2
   ``pg_wdata``        32    s->p
   ``pg_tag``          4     s->p   tag of the access, read by pages that return their own tag
   ``pg_ready``        1     p->s   one-cycle end of the access
   ``pg_error``        1     p->s   with ``pg_ready``, a status read of a domain in reset
   ``pg_rdata``        32    p->s   read data, with ``pg_ready``
   ``pg_answer_tag``   4     p->s   with ``pg_ready``, the tag of the access answered, from pages
                                    that return their own tag
   =================== ===== ====== ===============================================================

A page ends every access to its own space, including offsets without a register, which read as zero and ignore writes. A page may see ``pg_valid`` fall without ``pg_ready`` after a timeout and must then drop the access without side effects. A page whose register space spans several pages (the variant region) gets a wider ``pg_addr``, and each capture side gets the offset in its window.

The decoder holds its request until it has seen the answer, three cycles after ``pg_ready``. The page stage drops ``pg_valid`` in the cycle after the page's ``pg_ready`` with the tag of the access and keeps it low for the rest of that access, so a page sees ``pg_valid`` high in the cycle of its ``pg_ready`` only. An answer with another tag leaves ``pg_valid`` as it is. The waveform page (``wave_registers``) registers the access in its first cycle and answers every access from registers, three cycles after ``vpg_valid`` rises for its own registers and one cycle after the status bridge's answer for a status read. A channel setting changes two cycles after the page's write stage and a global setting reaches the units one cycle after the page's register, since both pass a kept register placed near their users. The pulse page (``pulse_registers``) answers a write one cycle after ``vpg_valid`` rises and a read of its own registers two cycles after, because the read address of its distributed RAM is registered first. The network page (``net_regs``) registers a one-hot read select in the first cycle of an access and answers two cycles after ``pg_valid`` rises.

Register writes never cross a clock domain by handshake. Every writable register lives in ``sys_clk``, and settings reach other domains through ``settings_copy``, ``settings_tree`` or, in the pulse image, ``pulse_settings``. A command such as a counter clear is a toggle bit in the copied settings, and the far side acts on every change of that bit. Status of another domain is read through ``status_bridge``.

Register descriptions
---------------------

Every page is described in ``regs/`` by one YAML file. ``tools/regmap.py`` reads them, checks them and writes ``rtl/gen/regmap_pkg.sv`` and ``doc/gen/registers.rst``. A page module takes its offsets and reset values from ``regmap_pkg``.

Event buffer producer port
--------------------------

Every producer of records (the event builder, the epoch marker writer, list mode and histogram dumps) owns one producer port of ``event_dma`` in ``sys_clk``.

.. table:: Producer port

   ==================== ===== ====== ============================================================
   Signal               Width Dir    Function
   ==================== ===== ====== ============================================================
   ``prod_req``         1     p->d   request for space, held until ``prod_grant`` or ``prod_refuse``
   ``prod_req_words``   24    p->d   size of the record in words, stable while ``prod_req``
   ``prod_grant``       1     d->p   one-cycle pulse, the space is reserved
   ``prod_refuse``      1     d->p   one-cycle pulse, no space, nothing is kept
   ``prod_valid``       1     p->d   record word, only after a grant
   ``prod_data``        32    p->d
   ``prod_ready``       1     d->p
   ``prod_abort``       1     p->d   one-cycle pulse, abandons the granted record
   ==================== ===== ====== ============================================================

A producer sends exactly the number of words it was granted, or aborts. A refused producer counts the loss itself. An aborted grant becomes a skip record of the granted length. ``prod_abort`` never withdraws a pending request. A producer that aborts while ``prod_req`` is held keeps it until the answer, and a grant that then arrives is abandoned at once as a skip record of the granted length. An abort with nothing requested or granted is ignored. ``event_dma`` serves one grant at a time, and the next request is considered after the last word or the abort of the current grant. The commit pointer passes a record only when its last word is in the SDRAM. The counters, fill and unread words of page 5 follow the events they count by one or two cycles.

Stream link
-----------

``event_dma`` hands committed words in ring order to the stream packetizer ``net_stream`` over one ``link_credit`` in ``sys_clk``. The sending end is placed with the event buffer and the receiving end, with its FIFO, with the network unit. The packetizer takes its words from that FIFO, and the event buffer moves a word only while the link's sending end holds a credit, so neither unit decides anything from the other's state in the same cycle. The packetizer finds record boundaries from the record headers.

A word travels forward with a valid bit and a flush bit, and a count of freed FIFO places travels back with a flush bit. Each path runs from an output register at one end through ``RELAYS`` relay registers into the other end. The relays carry ``keep`` and have neither a reset nor an enable. A word sent in cycle ``t`` is at the head of the FIFO in cycle ``t + RELAYS + 2``, and a place freed in cycle ``t`` is counted by the sender in cycle ``t + RELAYS + 2``. A word can therefore move in every cycle when ``DEPTH`` is at least the round trip of ``2 x RELAYS + 4`` cycles.

.. table:: ``link_credit`` ports, all in ``clk``

   ================ ======= ====== ===============================================================
   Signal           Width   Dir    Function
   ================ ======= ====== ===============================================================
   ``send_rst``     1       in     reset of the sending end
   ``send_valid``   1       in     a word moves when ``send_valid`` and ``send_ready`` are high
   ``send_data``    WIDTH   in
   ``send_ready``   1       out    a credit is held, from a register
   ``send_up``      1       out    low from a reset or flush until the credits return, from a
                                   register
   ``recv_rst``     1       in     reset of the receiving end
   ``recv_valid``   1       out    the FIFO head is valid, from a register
   ``recv_data``    WIDTH   out    the FIFO head, read from the FIFO at a registered address
   ``recv_ready``   1       in     the head leaves when ``recv_valid`` and ``recv_ready`` are high
   ``recv_up``      1       out    low from a reset or flush until the credits are issued again,
                                   from a register
   ================ ======= ====== ===============================================================

The event stream uses ``WIDTH`` 32, ``RELAYS`` 2 and ``DEPTH`` 16. The event buffer is placed near the SDRAM pins at the bottom of the die and the network unit near the RGMII pins at the top (Floorplan, Regions), and the routed waveform images placed the stream pop and the packetizer up to 89 tiles apart (Routed paths of the waveform image). Two relays cut that distance into three hops of at most 30 tiles. The round trip is then 8 cycles, and 16 words cover it twice over in one distributed RAM of 16 words.

Resets and cuts
~~~~~~~~~~~~~~~

The sending end takes the event buffer's copy of the system reset and the receiving end the system reset itself, so a unit reset or power-up resets the link as a whole together with the ring and the packetizer. Each end still handles a reset of the other end alone, by these rules:

* An end in reset sends its flush, and goes on sending it for one round trip after its reset ends.
* An end is down while it is in reset, sends its flush or sees the far end's flush. The sending end then holds no credit and drops the credits that arrive. The receiving end empties its FIFO, drops arriving words and returns no credit.
* The receiving end comes up in the first cycle in which none of these holds and returns ``DEPTH`` credits in that cycle. The sending end comes up with no credit, and ``send_up`` and ``send_ready`` rise when the credits arrive.

Every word and credit that an end sent before it saw the far end's flush arrives within one round trip of that flush, while the far end is still down. A word from before a reset is therefore never delivered after the receiving end comes up again, and when both ends are up and idle the sender's credits, the credits and words in flight and the words in the FIFO add up to ``DEPTH``. A word already in the FIFO or in flight when the sending end's reset began can still leave the FIFO before the flush reaches it. No end answers the other's flush, so the link comes up within ``4 x RELAYS + 7`` cycles once both resets have ended.

A fall of ``send_up`` or ``recv_up`` tells an end that words may have been lost. The stream then handles the cut as it handles a packet lost to a transmit reset (Interface, Resets seen by the host):

* ``net_stream`` discards the packet that it is filling, counts none of its words in the stream position or the packet sequence number, and takes the next word as the first word of a record.
* ``event_dma`` follows the record framing of the words that it reads out of the ring, with the record lengths of Data formats (Record types) and an unknown type taken as one word. After a fall of ``send_up`` inside a record it reads the rest of that record out of the ring and drops it, so the first word that it sends afterwards starts a record. Dropped words free their ring space and are not counted in ``words_read``.

Every packet's record offset therefore stays at a true record start, and a host that checks the offset against the record in progress (Interface, Stream) discards the cut record and parses on from the first packet after the cut, which starts with a record.

SDRAM controller port
---------------------

.. table:: Command port (DMA to controller)

   ==================== ===== ====== ============================================================
   Signal               Width Dir    Function
   ==================== ===== ====== ============================================================
   ``cmd_valid``        1     d->c
   ``cmd_ready``        1     c->d
   ``cmd_write``        1     d->c
   ``cmd_addr``         24    d->c   word address: bank 23:22, row 21:9, column 8:0
   ``cmd_len``          8     d->c   1 to 128 words, never crossing a 128-word boundary
   ``wr_req``           1     c->d   the controller takes ``wr_data`` in this cycle
   ``wr_data``          32    d->c   next word of the write burst, valid from ``cmd_valid``
   ``rd_valid``         1     c->d   one read word, no back-pressure
   ``rd_data``          32    c->d
   ==================== ===== ====== ============================================================

The DMA issues a write only when the whole burst is in its write FIFO and a read only when its read FIFO has room for the whole burst. Bursts are aligned so that none crosses a row.

Variant core
------------

.. table:: ``variant_core`` ports

   ============================ ===== ====== =======================================================================
   Signal                       Width Dir    Function
   ============================ ===== ====== =======================================================================
   ``proc_clk``, ``proc_rst``   1     in
   ``run``                      1     in     channels may process samples, see Channel processing
   ``samples``                  224   in     16 samples of 14 bits, channel ``c`` in bits ``14c+13:14c``
   ``timestamp_l``              48    in     left replica, for channels 0 to 7
   ``timestamp_r``              48    in     right replica, for channels 8 to 15
   ``armed_proc``               1     in     acquisition armed, in ``proc_clk``
   ``crossing``                 16    out    discriminator ``cross`` per channel
   ``above``                    16    out    discriminator ``above`` per channel, not used by the shell
   ``sys_clk``, ``sys_rst``     1     in
   ``vpg_*``                          in/out page port for the variant region 0x4000 to 0xFFFF, ``vpg_addr`` 14 bits, the word address
   ``armed_sys``                1     in     acquisition armed, in ``sys_clk``
   ``abort``                    1     in     supervisor abort of the event in progress
   ``drained``                  1     out    every event admitted while armed is written, at the earliest 64 cycles after ``armed_sys`` falls
   ``prod_*``                         in/out producer port through ``producer_boundary``, see below
   ``ident_variant``            8     out    constant, ``VARIANT``
   ``ident_golden``             1     out    constant, ``GOLDEN``
   ``ident_build``              32    out    constant, ``BUILD_ID``
   ============================ ===== ====== =======================================================================

The shell is synthesized once with ``variant_core`` as a black box and is linked with the netlist of the core of each image. Every port except the clocks and the constant ``ident_*`` outputs therefore runs from a register in one part to a register in the other, so that neither part has a path that ends in the other. The core takes its own copy of each reset, asserted with it and released a cycle later. The registers at the boundary are listed below, and the added cycles are those that the boundary costs over a core connected without registers.

.. table:: Registers at the boundary

   ===================================== ========================================= ========================================= ======
   Ports                                 Shell side                                Core side                                 Added
   ===================================== ========================================= ========================================= ======
   ``run``, ``timestamp_*``              existing registers                        one register for all of them              1
   ``samples``                           output registers of ``lane_side``         input register of ``chan_discriminator``  0
   ``armed_proc``                        register, rises as before and falls a     one register                              1
                                         cycle later
   ``crossing``                          OR register of each side in               output register of ``chan_discriminator`` 0
                                         ``trigger_out``
   ``vpg_*`` requests with ``vpg_tag``   decoder registers                         landing register and page stage           2
   ``vpg_ready``, ``vpg_error``,         landing registers of the decoder          one register                              1
   ``vpg_rdata``, ``vpg_answer_tag``
   ``armed_sys``, ``abort``              supervisor registers                      one register                              1
   ``drained``                           register beside the supervisor            one register                              1
   ``prod_*`` to the event buffer        ``producer_boundary``, landing register   one register                              3, 4 for
                                         and queue                                                                           a request
   ``prod_*`` to the core                ``producer_boundary``, one register       one register                              2
   ===================================== ========================================= ========================================= ======

The samples and the crossings are on the trigger-out path, so their landing registers are registers that the path needs anyway. Every channel takes its sample straight from the port into the input register of its ``chan_discriminator``, and no logic may be placed in front of that register in either image. In ``trigger_out`` the crossings of each side land in one OR register of that side, which also applies the mask (see Links inside the core).

``run``, the timestamps and ``armed_proc`` pass one register more than ``samples``. A sample at the port therefore belongs to the values of ``run``, ``armed_proc`` and the timestamps one cycle earlier, and the channels see it together with them. The shell raises ``run`` one cycle after ``samples_valid`` of both sides, so the channels pair each sample with the valid flags of two cycles earlier. The first two samples of a run are dropped, and after a capture FIFO stops, the two samples that follow its last valid one are processed.

The pulse core must also take ``crossing`` and ``above`` straight from the output registers of ``chan_discriminator``, so that both images keep the same trigger-out latency.

The register port is the variant group of the register bus. The access lands in a boundary register and reaches the core through a page stage of its own, which drops the core's ``vpg_valid`` in the cycle after an answer that carries the tag of the access. The core returns the tag of every answer on ``vpg_answer_tag``. The waveform and pulse pages keep the tag with the access and carry it through their status bridges, so an answer of the processing domain leaves with the tag of the read that asked for it.

The producer port of ``event_dma`` cannot keep its protocol across a register in each direction, because ``prod_ready`` and the one-cycle ``prod_grant`` and ``prod_refuse`` would arrive late. At the boundary it is carried as follows, and ``producer_boundary`` in the shell restores the protocol of the event buffer.

* ``prod_ready`` is a credit. The core may move a word in every cycle in which its registered copy is high, and ``producer_boundary`` stops the credit when more than 8 entries of its 16-entry queue are used, which leaves room for the four words in flight, one request and one abort.
* ``prod_req`` falls for at least one cycle after every grant or refusal, and a request starts at its rising edge. ``prod_req_words`` is taken at that edge.
* Requests, words and aborts enter the queue in the order in which the core made them and reach ``event_dma`` in that order, with ``prod_req`` raised after the entry of the request has left the queue. An abort therefore never overtakes a word of its record, and a new request never overtakes the abort of the previous one.
* ``prod_grant`` and ``prod_refuse`` reach the core two cycles after ``event_dma`` gives them.

Counted from the request, the first word of a record therefore reaches the event buffer nine cycles later than with a direct connection, and the words then flow at one per cycle. A waveform event is requested once for thousands of words, so its rate does not change. A producer of short records, such as list mode, has to request space for several records at once to keep its rate.

Links inside the core
---------------------

Settings, timestamps, resets and the record read reach the 16 channels through registered trees, so that a wire that crosses the die runs from a register to a register and every register with an enable or a reset takes it from a register beside it. Registers that are copies of one value carry ``keep``, so that synthesis does not merge them.

.. table:: Links to the channels

   ======================== ========================================================== ===============================
   Link                     Tree                                                       Cycles
   ======================== ========================================================== ===============================
   channel settings         the page's write stage, one kept write stage of each       not fixed, within two round
   (waveform)               group of four, the ``sys_clk`` shadows, one                trips of the handshake
                            ``settings_tree`` per group, whose four copies are the
                            channels' own registers
   channel settings         one ``pulse_settings`` handshake, one channel at a time,   not fixed, within two round
   (pulse)                  a register of each group of four, the channel registers    trips of the handshake
   global settings          the page's registers, one kept copy for the units, one     not fixed, the channels one
   (waveform)               ``settings_copy`` to the coincidence, and the window       cycle behind the coincidence
                            through one register of each channel
   status read (waveform)   ``far_addr`` register of the bridge, one select register   4 from ``far_addr``
                            and one word register of each channel and of the
                            coincidence, an 8:1 select register per side
   window read (pulse)      one-hot read register, one register beside each            2 from the strobe
                            histogram
   dump permission (pulse)  the list mode's register, one register beside each         1, and none in the cycle in
                            histogram                                                  which a window read issues
   timestamps               boundary register of ``variant_core``, one register of     3 from the shell's replica
                            each group of four, one register of each channel
   processing reset         boundary copy in ``variant_core``, one copy per channel    asserted at once, released 3
                            and per group, one copy per block inside the channel       cycles after ``proc_rst``
   record read commands     ``read_advance``, ``read_release`` and the event time      2 from the builder's decision
   (waveform)               from builder registers, one more register for each side
   record read data         channel output register, an 8:1 OR register per side,      3 from the channel's register
   (waveform)               a 2:1 OR register, then the builder's queue
   drained flags (pulse)    channel register, an AND register of each group of four,   3 from the channel's register
                            an AND register at ``pulse_listmode``
   ======================== ========================================================== ===============================

The groups are channels 0 to 3 and 4 to 7 on the left and 8 to 11 and 12 to 15 on the right. A setting written in mid-run reaches the four channels of a group in the same cycle. The groups and the global settings are copied by handshakes of their own, so two registers of different groups written in one request can take effect at different samples, which the interface document allows. The waveform channel's own record time subtracts 8 samples from its timestamp register, which lags the replica by two cycles, and the builder's record check sees a new event time two cycles after it changes, so the builder takes the record sizes from the second cycle of waiting for the records on.

Inside a channel the block resets are registered copies of the channel's copy, and registers that hold data until a valid or live flag takes them have no reset. The settings copies have no reset either, since a channel runs and arms only while its ``loaded`` flag is set.

Trigger-out is outside the relay rule, because its budget is counted in samples. ``trigger_out`` in the shell takes the 16 crossings straight from the output registers of the discriminators into one OR register per side, which applies that side's own registered copy of the mask. One LUT then forms the pin level from ``run``, the two side registers and the stretch flag, and drives the I/O register. Both sides therefore have the same depth, two registers from ``crossing`` to the pin, in both images. The stages are counted in Timing budgets, section Trigger-out.

Pulse core
----------

``pulse_core`` is the variant core of the pulse image and has the port list of ``wave_core``. It contains ``pulse_registers`` in ``sys_clk``, 16 ``pulse_channel`` units with one ``pulse_histogram`` each, one ``pulse_side_merge`` for each side, ``pulse_listmode`` and ``pulse_settings``. Each channel, each histogram and each side merge takes its own copy of the processing reset, released one cycle after it.

Settings
~~~~~~~~

Every setting has one copy in each domain, which its logic reads directly or through one more register. In ``sys_clk`` the 182 bits of channel settings live in distributed RAM, one entry per channel and register, which also serves the read back. In the 256 cycles after the release of ``sys_rst`` the page writes every entry with its reset value and takes no access. In ``proc_clk`` each channel has its own registers, which ``pulse_settings`` loads. It is the handshake of ``toggle_xfer`` with a held copy of 267 bits, which are the channel number, the 182 bits of one channel as they are in the RAM and the 81 bits of list-mode enables, histogram clear counts and count clear. A cycle after a copy arrives, the global settings load from the held copy. In the same cycle the channel's part lands in one register of each group of four channels, loaded by a flag of that group, and in the next cycle the registers of that channel load from its group's register together with three values that every channel would otherwise form for itself: ``R + G`` for the second delay line, ``max(K + 1, I, 17)``, from which the completion of a pulse is counted, and the mask of the range test that precedes the clamp of ``t``. The polarity, ``T``, both hold-offs, ``k`` and the restorer weight are registered once more beside the logic that reads them, so that the channel registers can lie apart from it. The channel registers have no reset. Only their ``loaded`` flags are cleared by a reset of either end.

A write marks its channel, or the global settings, as pending, and every release of ``sys_rst`` or ``proc_rst`` marks all of them. While the handshake is free, the lowest pending channel is copied, so a release copies the 16 channels in turn. A read of the page's own registers takes the RAM in the cycles of its access, and the copy waits. A write of any register waits while a copy is pending and the processing domain is out of reset, so every write reaches ``proc_clk`` within two round trips of the handshake. A channel runs and arms only once its own copy has arrived after the last release (``loaded``), and the histograms start once the first copy has arrived.

A channel reads its side's timestamp (``timestamp_l`` for channels 0 to 7, ``timestamp_r`` for 8 to 15) through the register of its group of four channels and one register of its own. The group register holds the replica plus two, so the channel's register holds the timestamp of the sample that the channel sees in the same cycle. Only the two samples after an epoch clear get wrong values. No event uses them, because a channel takes an event's timestamp from a sample after the pulse and is armed from the clear on.

Status of the processing domain is read through one ``status_bridge`` with a 16-bit address and ``FAR_LATENCY`` 6. The four counts of each channel are kept in ``pulse_counts``, one for every four channels, whose adder visits each of its 16 counts once in 16 cycles and which answers a new selection in the next cycle.

.. table:: Status address of the pulse core

   ===================== ==================================================================
   Address bits          Source
   ===================== ==================================================================
   15 set                window read, channel in bits 14:11, bin in bits 10:0
   15 and 6 clear        ``merged`` (bit 0 clear) or ``merge_lost`` (bit 0 set)
   15 clear, 6 set       channel counts, channel in bits 5:2, counter in bits 1:0
   ===================== ==================================================================

The channel of a window read travels with its address, so a read that follows a write of ``window`` in the same request reads the new channel.

Histogram
~~~~~~~~~

``pulse_histogram`` holds 2,048 words of 33 bits in 4 DP16KD of 2,048 x 9: a 32-bit count and an epoch bit. One item enters its pipeline per cycle. An item reads its bin in its first cycle, the block RAM output is registered in the second, and the count is formed in the third and written back at its end. A read misses the writes of the two items issued just before it, the older of which lands in the cycle of the read, so the count is taken from the newer of them with the same bin. The older one is compared at issue and replaces the block RAM word in its register, the newer one is compared a cycle later and chosen in front of the adder. A matching item of the epoch before a clear gives zero. Two updates of one bin in consecutive cycles therefore both count, without a stall. A count whose epoch bit differs from the histogram's epoch reads as zero, and an update adds one up to 2\ :sup:`32` - 1.

.. table:: Items, in order of priority

   ============ =================================================================== ======
   Item         Source                                                              Writes
   ============ =================================================================== ======
   window read  ``status_bridge``, one cycle after the strobe                       no
   update       ``hist_valid`` of the channel, through one register                 yes
   sweep        one item per bin after a clear                                      yes
   dump read    bins in order while ``pulse_listmode`` allows                       no
   ============ =================================================================== ======

A window read takes the issue slot in the cycle it arrives, so its count is ready three cycles later. An update waits in its register for one cycle, and for one more while a window read takes the slot. The updates of one channel are at least two samples apart, because ``pcross`` needs a sample without ``pabove`` between two pulses, and window reads are many cycles apart, so the register always has room. An update that would find it taken is lost, and a simulation check reports it.

A clear flips the epoch in one cycle, the cycle in which the clear acts. Items issued before it count in the old epoch, and the update arriving in that cycle and every later one count in the new. An update still waiting in its register arrived before the clear and is dropped. A sweep then issues one item per bin in the free cycles and writes every bin back in the new epoch, which takes at least 2,048 cycles. A further clear of the channel acts only when the sweep has ended, so an old count never matches the epoch again. Each write of a channel's clear bit counts a 4-bit request count up by one in the copied settings, and every count acts as a clear of its own. The histogram returns the count of its last completed clear through ``settings_copy`` to ``sys_clk``, and ``clearing`` is set while the two differ. Clears written back to back therefore act one after the other, and fifteen can be outstanding.

The counts, the epoch, the sweep and the writes in the pipeline take no reset. They start from their configuration values (every bin zero in epoch 0), so a histogram is cleared by command and at configuration only, and its counts outlive a processing reset, a lost sample clock and a unit reset. The processing reset ends a dump and the window reads in flight and holds the clears until the histogram has taken the settings again after the release (``settled``). A clear in progress at the reset completes after it, and a clear written while the domain is held acts after the release. A unit reset (``unit_rst``, ``sys_rst`` synchronized into ``proc_clk``) also restarts the count of completed clears, because the request count in ``sys_clk`` restarts with it.

.. table:: ``pulse_histogram`` ports (``proc_clk``)

   ===================== ===== ====== ===============================================================
   Signal                Width Dir    Function
   ===================== ===== ====== ===============================================================
   ``rst``               1     in     processing reset, ends dumps and window reads
   ``unit_rst``          1     in     unit reset, restarts the count of completed clears
   ``loaded``            1     in     ``clear_request`` is valid
   ``clear_request``     4     in     request count, one clear per step
   ``clear_done``        4     out    request count of the last completed clear
   ``settled``           1     out    the settings have been taken since the last release
   ``update_valid``      1     in     one update of ``update_bin`` (11 bits)
   ``host_valid``        1     in     window read of ``host_bin`` (11 bits), answered by ``host_done``
   ``dump_start``        1     in     read every bin in order
   ``dump_allow``        1     in     dump reads may be issued
   ``host_done``         1     out    ``read_data`` holds a window read's count
   ``dump_done``         1     out    ``read_data`` holds the next bin of a dump
   ``read_data``         32    out
   ===================== ===== ====== ===============================================================

List mode
~~~~~~~~~

List-mode events reach the event buffer through two levels of merge in ``proc_clk`` and one FIFO that crosses to ``sys_clk``. Every link between two levels is driven from a register and taken into a register, and back-pressure travels as a flag registered at both ends, so no handshake closes across a level. The take of a channel and the word lines of its channels never leave a side.

.. table:: List-mode links

   ================================ ======================================== ==================================
   Link                             Forward                                  Return
   ================================ ======================================== ==================================
   channel to side merge            ``offer``, ``word_valid``, ``word`` (32) ``take``, one cycle per event
   side merge to ``pulse_listmode`` ``out_valid``, ``out_word`` (32)         ``full``, registered in both units
   ``pulse_listmode`` to producer   list-mode FIFO, 2,048 x 32 in 4 DP16KD   FIFO level
   ================================ ======================================== ==================================

A channel holds its next event in a register beside its queue and raises ``offer``. Two cycles after a ``take`` it sends four words in successive cycles, and it drives its word lines to zero otherwise. The first word carries the pile-up, saturation and CFD flags and timestamp bits 47 to 32, with the carry of the timestamp's low bits in bit 16, which the format keeps at zero. The second holds timestamp bits 31 to 0, the third the energy and the CFD fraction, and the fourth the pulse-shape field, which is zero. Only the channel's low four timestamp bits carry the CFD offset, so one adder in the producer completes every timestamp: it adds 16 for the carry and takes off the channel's lag of 26 samples.

``pulse_side_merge`` serves the eight channels of one side in round-robin order, starting after the channel taken last, and takes one event at a time. It raises the ``take`` of one channel for one cycle, ORs the word lines of its channels into a register and passes the four words on, with the record type and the channel number added to the first. It takes the next event only after the last word of the one before has arrived, by which time the offers it sees are those of the channels after their take. An event thus takes eight cycles, and events of one side never interleave. With every channel offering in every cycle, 15,999 successive takes of a side were eight cycles apart, and bursts on the pulse core from an empty queue lost what a queue of 32 places emptied once in eight cycles per busy channel gives: 46 and 21 of 200 pulses 5 and 6 samples apart on one channel, none of 150 pulses 8 apart, and 25 and 26 of 150 pulses 10 apart on each of two channels, where seven cycles would give 28, 0, 0 and 13 (``python3 tests/pulse/measure_side_merge.py --bursts``, commit 54e0489). Events of a channel whose bit of ``list_mode.enable`` is clear are taken and dropped. A side takes no event while the ``full`` flag of its queue is set.

``pulse_listmode`` takes each side's words into a register and a queue of 16 words in distributed RAM. ``full`` is set while a queue holds 8 words or more, and the side sees it two cycles later. A queue at 7 words can therefore still receive the four words of an event on its way and the four of an event taken in those two cycles, 15 words in all. The 2:1 merge serves a side once its queue holds a whole event, alternating when both do, and moves the four words into the list-mode FIFO in four successive cycles. It starts an event only while the FIFO has room for all four words, and otherwise the queues fill, the sides stop and the events wait in the channels' queues. An event written whole counts in ``merged``. A reset of the ``sys_clk`` side empties the FIFO and holds its write side full, and an event whose words meet that hold is cut: its remaining words are dropped and it counts in ``merge_lost``. The words already written were removed by the same hold, so the FIFO never holds part of an event.

In ``sys_clk`` the producer requests 4 words for the event at the FIFO's head, reads its four words while the request waits for the grant and writes them after the grant, so neither a processing reset nor the crossing can change a granted event. A refused event is counted in ``refused`` and its words are read and dropped. An abort or a processing reset ends a granted record with ``prod_abort``. A request that meets one is held until its answer, and a grant is then abandoned at once. A processing reset empties the FIFO, so the producer forgets the words it still owed.

``drained`` of the pulse core is set when no channel holds a pulse wanted while armed, the side queues and the list-mode FIFO have stayed empty for 32 ``proc_clk`` cycles (longer than an event takes from a channel into its side queue), and the producer is idle. A dump in progress therefore holds it, and a dump still waiting does not.

A dump yields to list mode. At a record boundary the producer starts an event whenever the FIFO holds a word, and a dump only when the FIFO is empty, the lowest pending channel first. The producer requests 2,050 words. After the grant it starts the channel's histogram through a ``toggle_xfer`` and writes the two header words and the 2,048 bins, which cross in an ``async_fifo`` of 32 words. The histogram reads while the crossing holds fewer than 12 words, which leaves room for the reads still in flight, and never in a cycle with a window read. Window reads and dump words of all histograms therefore share one AND-OR per side in ``pulse_core``. An aborted dump reads the rest of its bins and discards them, unless the processing reset has emptied the crossing. A dump takes at least 2,048 ``proc_clk`` cycles (25.6 us), and at 4,000,000 events/s about 103 events arrive meanwhile, which the FIFO of 512 events holds. Between two records the producer drains them faster than they arrive, so the FIFO empties and the next dump starts. Above the producer's capacity the FIFO need not empty, and a dump then waits.

.. table:: List-mode capacity

   ======================================= ========================= =================================
   Stage                                   Capacity                  Load at 16 x 250,000 events/s
   ======================================= ========================= =================================
   side merge, one event in 8 cycles       10,000,000 events/s       20 %
   2:1 merge, one event in 5 cycles        16,000,000 events/s       25 %
   list-mode FIFO during one dump          512 events                about 103 events
   stream, 118.3 MB/s of records           7,390,000 events/s        54 %
   ======================================= ========================= =================================

The producer is not derived, because every 4-word event passes a request and its grant through the registered producer port. Simulated with that port, the event buffer and the SDRAM controller, and the stream read at the link rate, the earlier producer carried 6,400,000 events/s without loss and lost events at 8,000,000 (Pulse core unit timing, run record). Lost events are counted where they are lost: ``queue_lost`` of the channel when its queue is full, ``merge_lost`` when a reset of the ``sys_clk`` side cuts an event and ``refused`` when the event buffer has no space.

The five producer counts of page 8 (``written``, ``refused``, ``aborted``, ``dumps`` and ``dumps_refused``) are kept in distributed RAM with one adder, since at most one of them steps in a cycle. A step waits as a pending bit while a read of a count takes the RAM, is read into a register and written back a cycle later, so a read sees every step made four cycles before it or earlier.
