Links between units
===================

Stream link
-----------

On the routed waveform images of abb19ff and a8e3b5e the worst ``sys_clk`` paths ran from the network unit's word count ``network.stream.count`` through ``stream_ready`` down the die into the read FIFO pop of the event buffer and back up into the packetizer (12.22 to 12.29 ns, 9.50 ns of it in routes, Routed paths of the waveform image). The pop was a gate of the network unit's state and of the read FIFO head, and synthesis shared it with the network unit's own count, so one handshake closed combinationally across about 89 tiles.

The stream now runs over ``link_credit`` (Units and internal interfaces, Stream link) with two relays on each path and a FIFO of 16 words at the network end. The event buffer pops only while the link's sending end holds a credit in its own register, and the packetizer takes its words from the FIFO beside it. A cut of the link is handled as a transmit reset handles a packet in preparation, and the event buffer skips the rest of a cut record, so that every record offset stays true.

Out of context
~~~~~~~~~~~~~~

The units were placed and routed alone with the static placer and the default seed at 133 MHz, a third above ``sys_clk``, each on a ``git archive`` export of the commit named. ``net_top`` holds the RGMII DDR cells, which ``make ooc`` cannot place out of context (``ODDRX1F 'rgmii_tx.lane[3].ddr' Q output must be connected only to a top level output``), so it was timed with ``make net-timing``, which replaces them with their behavioral models and uses nextpnr's default placer.

.. table:: Out-of-context maximum frequency in MHz

   ================= ========================================================== ======= ======= =====================================================
   Unit              Command                                                    3973940 91fd3f3 Worst path after
   ================= ========================================================== ======= ======= =====================================================
   ``event_dma``     ``make ooc TOP=event_dma FREQ=133``                        158.8   151.9   read room compare into ``read_full_chunk``
   ``net_top``       ``make net-timing`` (``sys_clk`` 133, Ethernet 167)        142.8   135.3   receive frame FIFO block RAM into ``control.fetched``
   ``link_credit``   ``PARAMS="RELAYS=2" make ooc TOP=link_credit FREQ=133``    none    182.9   receiving end's hold into ``recv_valid``
   ================= ========================================================== ======= ======= =====================================================

On the first version, b1e8b8a, ``event_dma`` reached 121.0 MHz, with the read FIFO head through the record length, a 24-bit decrement and a compare into ``record_last`` (8.26 ns). 91fd3f3 decides the end of a record from flags that the decrement only loads. The worst paths of ``net_top`` before and after are the same path of the register bridge, which the link does not touch, and its figure moved by placement alone (7.00 and 7.39 ns). Both Ethernet clocks met 167 MHz on both trees.

.. table:: ``link_credit`` alone, ``WIDTH`` 32, ``DEPTH`` 16, ``RELAYS`` 2

   ===== ===== ================ ====
   LUT4  CCU2C TRELLIS_DPR16X4  FF
   ===== ===== ================ ====
   50    6     8                145
   ===== ===== ================ ====

The FIFO takes one distributed RAM of 16 words. In the synthesized shell 74 of the 80 relay flip-flops (two stages of 34 bits forward and 6 bits back) remain, because bits 1 to 3 of the credit count are always zero and are removed as constants.

Out of context every unit is placed compactly, so none of these figures can show the route across the die that the link removes. That needs a place and route of the image, which was not run (see below).

Tests
~~~~~

``make lint`` was clean. On 91fd3f3 ``python3 -m pytest -n 8 tests model/tests``, the suites of ``make test``, passed 495 with the two listed misses xfailed (526 s). On b1e8b8a ``tests/top``, ``tests/top_pulse`` and ``tests/rate_pulse`` passed 48 with the two listed misses xfailed. The short waveform rate runs (``tests/rate/run_rate.py --runs coincident staggered --samples 400000 --parallel`` on the tree of b1e8b8a) wrote every offered event with none partial, at 106.19 and 106.28 MB/s of UDP payload.

The cut handling has unit checks of its own. ``tests/net/test_stream_cut.py`` cuts the packetizer's input inside records, at a record start and twice in a row, and ``tests/sdram/test_record_skip.py`` cuts the event buffer's stream port at random and twice within a few cycles. Each of the four faults below, planted in a copy of the RTL by ``tests/common/shell_mutants.py``, failed its checks.

.. table:: Planted faults of the cut handling

   ============================= ============================================== ===================================
   Row                           Fault                                          Failed
   ============================= ============================================== ===================================
   ``dma_cut_not_skipped``       the event buffer never starts a skip           3 of 4 in test_record_skip.py
   ``dma_skip_one_word_short``   the skip ends a word early                     3 of 4 in test_record_skip.py
   ``stream_cut_keeps_framing``  the packetizer keeps its record framing        5 of 5 in test_stream_cut.py
   ``stream_cut_keeps_packet``   the packetizer keeps the packet being filled   5 of 5 in test_stream_cut.py
   ============================= ============================================== ===================================

``link_credit`` itself was checked while it was written by a scoreboard testbench outside the repository, for ``RELAYS`` 0 to 3 with ``DEPTH`` at the round trip, random stalls and random resets of either end from 1 to 80 cycles, some of them a cycle apart. It checked order, duplicates, invented words, overflow, that no word sent before a reset of the receiving end or before a flush reached it was delivered after it, the credit sum when idle, one word per cycle and the time to come up (``4 x RELAYS + 7`` cycles at most). The first version answered the far end's flush with a flush of its own. On ``RELAYS`` 1 a reset of the receiving end that met the end of the sender's flush left the two ends passing flushes back and forth, each taking the other's answer for a new flush, and the link stayed down until the next reset. The version committed holds the flush for a round trip after a reset and answers nothing. It failed the scoreboard with the hold shortened by 4 cycles, with the sender ignoring the far flush and with the flush not held after the sender's reset, and passed with the hold shortened by 3, which is its margin. That scoreboard is not kept. The link's own testbench, ``tests/common/test_link_credit.py``, was written separately from the interface definition and passed on the committed link in its six cases (RELAYS 0, 1 and 3, DEPTH at the round trip and at 16, 300 pairs of resets each), together with the top-level resets of ``tests/top/test_top_link_resets.py``.

Not run
~~~~~~~

No image was placed and routed. The shell netlist changed, so the committed shell lock of abb19ff is stale, and ``make pnr`` with the default lock stops until a new lock is taken. ``make synth VARIANT=waveform`` on the tree of 91fd3f3 gave 53,364 LUT4 (carry cells counted twice) and 46,463 FF, the shell 14,184 LUT4 and 11,113 FF, against 53,216 LUT4, 46,289 FF and a shell of 14,036 LUT4 at 2971654. The placement regions name no pattern for the link's cells (``stream_link.``), which would fall outside every region. Neither end was reset alone at the top level, since both ends take the system reset.

Register bus
------------

Design review finding R17 showed that an answer which a page gives after its access has timed out could be taken for the answer of the next access. The decoder of 3973940 took any answer of a page while its own request to that page was up, so by its code a late answer that reached it during the next access to the same page would have ended that access with the wrong datum. No run of 3973940 showed the case, because its status bridges and the variant core's port held back every answer after its request fell. The bus had one register each way, and the side windows of page 3 passed combinationally through ``capture_regs`` from the centre to both capture sides and back.

In 9ab183d every access carries a 4-bit tag, every answer returns it, and the decoder ends an access only on an answer with its own tag. The request passes the decoder's copy for the group, the group's landing register and the page stage, and the answer the page's register, the group's OR register and the decoder's landing register (Units and internal interfaces, Register bus). The status bridges carry the bus tag in place of a tag of their own. Each shell unit also takes its reset through a register of its own.

The unit testbench of the decoder (``python3 -m pytest tests/top_units/test_reg_decoder.py``) requires on 9ab183d that every page which answers in the cycle after it sees ``pg_valid`` ends the access on the eighth edge of ``rb_valid``, and it prints the latest page delay that still beats the timeout::

   latest answer: page delay 4088

The testbench of 3973940, run with one added read of page 0 under the same page model, gave::

   page 0 answering at once: status 0 after 5 cycles

With the tag compare removed from the decoder in a scratch copy, the same test failed on the late answers::

   ERROR tb_reg_decoder at 168256000: timeout behind a late answer 1: timed-out read returned bad00005
   ERROR tb_reg_decoder at 1031016000: variant read behind its late answer 7: read bad00008

Each unit was placed and routed alone on a ``git archive`` export of each tree, with ``make ooc TOP=<unit> FREQ=133``, and ``CLOCKS="sys_clk=133 proc_clk=107"`` for ``acquisition_page`` and ``CLOCKS="sys_clk=133 far_clk=107"`` for ``status_bridge``. The centre group was run as ``PARAMS="PAGES=6 NUMBERS=18'o763210 OWN_TAGS=6'b010000" tools/ooc.sh reg_group 133 ""``.

.. table:: Out-of-context maximum frequency in MHz and placed cells, 3973940 (before) and 9ab183d (after)

   ==================== ======== ====== ====== ===================== =====================
   Unit                 Clock    Before After  LUT4, FF before       LUT4, FF after
   ==================== ======== ====== ====== ===================== =====================
   ``reg_decoder``      sys_clk  231.6  198.1  228, 695              338, 656
   ``reg_group``        sys_clk         354.0                        21, 137 (one page)
   ``reg_group``        sys_clk         293.1                        265, 396 (centre)
   ``reg_page_port``    sys_clk         304.7                        19, 52
   ``ident_page``       sys_clk  347.9  332.7  177, 75               174, 75
   ``acquisition_page`` sys_clk  316.0  329.2  214, 360              218, 371
   ``acquisition_page`` proc_clk 239.9  230.4
   ``status_bridge``    sys_clk  377.5  333.1  29, 176               38, 183
   ``status_bridge``    far_clk  353.1  419.5
   ``wave_registers``   sys_clk  192.9  174.1  996, 1,927            1,003, 1,939
   ``pulse_registers``  sys_clk  138.7  153.9  1,321, 291            1,283, 295
   ==================== ======== ====== ====== ===================== =====================

The first tree of the new decoder reached 128.3 MHz, on a path from the landing registers through the tag compare and the count of dropped answers into the saturating add of ``stale_answers``. The dropped count is now registered before the add, and the worst path of ``reg_decoder`` runs from its copy of the variant access's tag through the compare to the enable of ``rb_rdata``. In ``wave_registers`` the worst path is the channel number into the read-back of one setting in both trees, and its figure moved with the placement.

In the full waveform image (``make synth``) the shell of 9ab183d takes 14,421 LUT4 and 11,678 FF, against 14,036 LUT4 at 2971654, whose RTL 3973940 keeps, and the image 47,121 FF against 46,289. The pulse image (``make synth VARIANT=pulse``) takes 54,698 LUT4 against 54,385. ``make shell-check`` gives one hash for the waveform, pulse and golden shells of 9ab183d, 24,491 cells against 23,387.

``capture_regs`` did not run out of context on either tree, because nextpnr does not accept the tristate buffer of the SPI data pin (``cell type '$_TBUF_' is unsupported``), so it has no figure. ``variant_core`` was not run alone. No full-device place and route was made of 9ab183d, and the shell lock of ``constraints/shell_lock.csv`` belongs to the shell netlist of abb19ff, which this change renames, so a placement with the lock will stop on stale cells until a new lock is written.
