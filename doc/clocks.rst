Clock and reset plan
====================

The design runs on six logic clocks. Two PLLs make three of them, the ADC bit clocks make the two capture clocks through the edge-clock dividers, and the Ethernet receive clock comes straight from its pin. Every clock enters on a dedicated clock or PLL input ball (see Pin and bank plan).

.. table:: Clocks

   ================ ========= ========================================== ===================================
   Clock            Frequency Source                                     Logic
   ================ ========= ========================================== ===================================
   ``cap_l_clk``    140 MHz   ``adc_a_dco`` (G3, PCLKT7_1), edge clock,  lane capture left, IDDRX2F SCLK
                              CLKDIVF by 2
   ``cap_r_clk``    140 MHz   ``adc_b_dco`` (J19, PCLKT2_1), edge clock, lane capture right, IDDRX2F SCLK
                              CLKDIVF by 2
   ``proc_clk``     80 MHz    sample PLL from ``clk_sample`` (A6)        channel logic, timestamps, trigger
   ``eth_rx_clk``   125 MHz   ``eth_rxc`` (B12, PCLKT1_0)                MAC receive
   ``eth_tx_clk``   125 MHz   system PLL from ``clk25`` (A19)            MAC transmit, RGMII outputs
   ``sys_clk``      100 MHz   system PLL                                 registers, bridge, builder, DMA,
                                                                         SDRAM
   ================ ========= ========================================== ===================================

Besides these, each side has one 280 MHz edge clock that only clocks the IDDRX2F cells, and the system PLL drives the phase-advanced SDRAM clock, which only clocks the ODDRX1F of ``sdram_clk``. Neither is a logic domain.

The capture clocks, the sample clock and ``proc_clk`` share the ADC clock source and differ only in phase. ``sys_clk`` and the two Ethernet clocks are independent of the sample clock and of each other. Every pair of logic clocks is crossed as asynchronous.

Edge clocks
-----------

Each ADC side has one edge-clock chain. The bit clock port feeds the edge-clock bridge of its side, one ECLKSYNCB follows the bridge, and its output is the edge clock of both banks of the side. CLKDIVF divides it by two to make the capture clock.

.. code-block:: systemverilog

   ECLKBRIDGECS bridge (.CLK0(dco), .CLK1(), .SEL(1'b0), .ECSOUT(bridge_clk));
   ECLKSYNCB edge_sync (.ECLKI(bridge_clk), .STOP(clock_stop), .ECLKO(eclk));
   CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk), .RST(divider_rst), .ALIGNWD(1'b0), .CDIVX(cap_clk));

Every data and frame lane is one LVDS port, then DELAYF, then IDDRX2F with ``ECLK`` on ``eclk`` and ``SCLK`` on ``cap_clk``. nextpnr-ecp5 0.11.1 places and routes this for one side and for both sides with the committed LPF. It promotes the one ``eclk`` net into the edge clock of each bank that it reaches and routes the bridge output over the dedicated bridge path to both banks, so the lanes of the spill bank (6 or 3) see the same clock tree as those of the bit-clock bank.

.. table:: Edge-clock placement found by nextpnr

   ====== ===================================== ===================== ===============
   Side   Bridge and its ECLKSYNC               Edge clocks           CLKDIVF
   ====== ===================================== ===================== ===============
   left   X0/Y46 ECLKBRIDGECS1, BRGECLKSYNC1    bank 7 and 6, ECLK1   X0/Y46 CLKDIV1
   right  X126/Y46 ECLKBRIDGECS0, BRGECLKSYNC0  bank 2 and 3, ECLK0   X126/Y46 CLKDIV0
   ====== ===================================== ===================== ===============

The bridge leaves the other edge clock of each side bank free. Both PCLK inputs of row 44 reach the bridge, and both ECLKBRIDGECS of the device are used.

The following variants were rejected by the tool:

* Two ECLKSYNCB after one bridge, one per bank. The packer puts both on the bridge's own ECLKSYNC site, and the placer stops with a failed assertion.
* ``CLK1`` of the bridge tied to a constant. The edge-clock router cannot route the constant to the bridge input, so ``CLK1`` must stay open.

Without a bridge, a single ECLKSYNCB in the bit-clock bank also reaches the spill bank through the neighbour-bank edge-clock path. The tool accepts it, but the design uses the bridge, whose path is the same for both banks.

nextpnr does not time the capture in the IDDRX2F from the edge clock. It times ``cap_clk`` (derived as 140 MHz from the 280 MHz FREQUENCY of the bit clock port) from the IOLOGIC outputs onwards. The sampling point of each lane is set by its DELAYF during training.

PLL settings
------------

The system PLL runs its VCO at 500 MHz, the only VCO frequency in the 400 to 800 MHz range that divides to both 100 MHz and 125 MHz. ``sys_clk`` on CLKOP is the feedback. The sample PLL runs at 560 MHz and returns ``proc_clk`` at the input frequency.

.. table:: System PLL (EHXPLLL, upper right, input ``clk25`` 25 MHz)

   ====== ============== ======= ====== ====== =========================================================
   Output Clock          Divider CPHASE FPHASE Phase
   ====== ============== ======= ====== ====== =========================================================
   CLKOP  ``sys_clk``    5       2      0      0, feedback, ``CLKFB_DIV`` 4
   CLKOS  ``eth_tx_clk`` 4       2      0      0
   CLKOS2 unused
   CLKOS3 SDRAM clock    5       5      6      270 degrees late, which is 2.5 ns early
   ====== ============== ======= ====== ====== =========================================================

.. table:: Sample PLL (EHXPLLL, upper left, input ``clk_sample`` 80 MHz)

   ====== ============ ======= ====== ====== ============================
   Output Clock        Divider CPHASE FPHASE Phase
   ====== ============ ======= ====== ====== ============================
   CLKOP  ``proc_clk`` 7       3      0      0, feedback, ``CLKFB_DIV`` 1
   ====== ============ ======= ====== ====== ============================

Both PLLs use ``CLKI_DIV`` 1 and the loop settings that ecppll writes (``ICP_CURRENT`` 12, ``LPF_RESISTOR`` 8, ``MFG_ENABLE_FILTEROPAMP`` 1, ``MFG_GMCREF_SEL`` 2). The phase of an output is ``CPHASE + FPHASE/8`` VCO periods after the feedback output, whose own CPHASE is the base.

The values were computed with ecppll. ``ecppll -i 80 -o 80`` gives the sample PLL directly. For the system PLL, ecppll picks its VCO from the primary output alone (600 MHz for 100 MHz, 625 MHz for 125 MHz), which misses the other frequency, so it was run with a 250 MHz primary to force the 500 MHz VCO (``ecppll -i 25 -o 250 --clkout1 100 --clkout2 125 --phase2 90 --clkout3 100 --phase3 270``, whose outputs 1 and 3 give the rows for ``sys_clk`` and the SDRAM clock, while output 2 was a TXC copy that the design does not use because the PHY adds the transmit delay), and the phase offsets of that run were moved onto the base CPHASE of a primary divider of 5, which is 2 (``ecppll -i 25 -o 125`` uses that divider). ecppll rounds 3.75 VCO periods to ``FPHASE`` 5. The table uses the exact value 6. In a place and route of a test top with these settings, nextpnr derived 100 MHz for ``sys_clk`` and the SDRAM clock, 125 MHz for ``eth_tx_clk`` and the unused TXC copy, and 80 MHz for ``proc_clk``.

The SDRAM advance of 2.5 ns is the starting value. The SDRAM timing budget owns it and may move it in steps of one eighth of a VCO period (0.25 ns). ``eth_tx_clk`` is crossed asynchronously to ``sys_clk``, so its phase has no function.

Resets
------

Every domain has one ``reset_sync``. Its reset is asserted asynchronously and released after three edges of its own clock, so each domain leaves reset cleanly on its own clock even when the source of the reset is another domain. Every unit takes the reset of its domain through a register of its own,, released one cycle after the synchronizer (Units and internal interfaces, Clocks and resets), so the units of the shell in one domain leave reset in the same cycle.

.. table:: Reset sources

   ============== ===================================================================
   Reset          Asserted while
   ============== ===================================================================
   power-up       from configuration until the system PLL first locks (replay table,
                  token counter and PHY reset timer)
   ``sys_rst``    the system PLL is not locked, or a unit reset is in progress
   ``eth_tx_rst`` ``sys_rst``, or its soft reset bit
   ``eth_rx_rst`` ``sys_rst``, or its soft reset bit
   ``proc_rst``   ``sys_rst``, the supervisor holds processing, or its soft reset bit
   ``cap_l_rst``  ``sys_rst``, the supervisor holds capture, or its soft reset bit
   ``cap_r_rst``  ``sys_rst``, the supervisor holds capture, or its soft reset bit
   ============== ===================================================================

After power-up the system PLL locks and ``sys_clk`` and both Ethernet domains leave reset. The supervisor then brings up the sample side in this order:

1. Hold capture and processing while the sample PLL is unlocked or a clock monitor reports a frequency out of range.
2. Wait until the sample PLL has been locked and all monitored clocks in range for 1 ms.
3. Restart each edge-clock chain: stop ECLKSYNCB, reset CLKDIVF, release CLKDIVF, start ECLKSYNCB. The IDDRX2F of the side share the CLKDIVF reset, so the divided clock and the word boundary of every lane start together. The chain runs on while the supervisor holds capture, because the clock monitor counts its clock, and it restarts at every release of the hold. The capture logic of the side stays in reset until ECLKSYNCB has started.
4. Release ``cap_l_rst`` and ``cap_r_rst``.
5. Release ``proc_rst``. Settings are copied from ``sys_clk`` again on this release.
6. Run ADC setup and lane alignment, then resume acquisition if the unit was armed, with an epoch marker in the stream.

A lost clock returns the supervisor to step 1, which aborts the event in progress.

The stream link from the event buffer to the network unit runs in ``sys_clk`` alone and is no crossing. Its sending end takes the event buffer's copy of ``sys_rst`` and its receiving end ``sys_rst`` itself, and a reset of either end reaches the other as a flush through the link's relays (Units and internal interfaces, Stream link).

Clock crossings
---------------

Every crossing uses one of the common modules (see Units and internal interfaces, section Common modules), and every crossing holds its far end in reset while the near end is in reset. The bound is the largest routed delay that the crossing tolerates, from the launching register to the first synchronizer stage or the capturing register. It follows from the synchronizer:

* Gray-coded pointers and counters: each bit within the shorter of the two clock periods, so that the destination never samples two changes of the code at once.
* Distributed RAM of a FIFO, read asynchronously: within one destination period, because a word is written at least two destination cycles before its pointer is seen.
* Toggle handshakes (``toggle_xfer``, ``settings_copy``, ``pulse_settings``, ``status_bridge``): data and toggle within one destination period, because the data are held from before the toggle until the acknowledge.
* Reset coupling: the reset that a crossing hands to its far end reaches the far ``reset_sync`` within one far clock period, so that both ends are held before either toggle or pointer can move.
* Levels into ``sync_bit`` and the assertion of a domain reset by the supervisor have no bound.

.. csv-table:: Clock crossings
   :file: ../constraints/crossings.csv
   :header-rows: 1
   :widths: 12, 12, 28, 26, 22

A new crossing is one row in ``constraints/crossings.csv``. nextpnr-ecp5 times cross-domain paths but cannot exempt them (its ``set_false_path`` has no effect), so the bounds are checked on the routed result instead. nextpnr reports the worst routed path of every pair of clock domains, and the summary of ``make pnr`` and ``make seeds`` fails a run when a pair is missing from the table or when that path takes longer than the shorter of the two clock periods. That is the tightest of the bounds above, so a pair that passes meets every bound of its crossings. A pair whose worst path is a ``sync_bit`` level is held to the same limit, which is stricter than needed.

In a first full-size place and route of an intermediate state of the waveform image (seed 1), 14 pairs appeared. All were within their limit but one, ``proc_clk`` to ``sys_clk`` at 10.50 ns against 10.00 ns, on the reset coupling from ``proc_rst`` into the ``sys_clk`` end of a settings copy in the acquisition page.
