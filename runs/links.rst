Links between units
===================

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
