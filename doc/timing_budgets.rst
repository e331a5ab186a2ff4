Timing budgets
==============

nextpnr times the paths between registers inside the device. It takes no input or output delays at the pins, it gives the I/O logic fixed placeholder times (0.5 ns clock to output, 0.1 ns setup, no hold) and the pads none, and it does not time the capture in the IDDRX2F cells from the edge clock (see Clock and reset plan, Edge clocks). Each external interface therefore has a budget here, computed by ``tools/io_budget.py`` from the routed images of the committed seed of both images.

The figures of a budget come from three sources, which the tables name:

* *routed*: the delay of each routed net along its pips, read from the routed netlist with nextpnr's Python API (``tools/io_paths.py``), from the clock's root (its pin or PLL output) through the global buffers and the primary tree or edge clocks to the clock pin of each I/O register, and from each pin to its I/O logic or register and back;
* *database*: the pads by I/O standard, the I/O logic in each register mode with its setup and hold, and the slice registers, from the speed grade 8 timing database of Project Trellis, which nextpnr does not apply to I/O cells;
* the part figures of ``constraints/io_parts.csv``, of which those marked *assumed* have no data sheet of the fitted part behind them.

The database has no timing class for the pips of the primary clock tree, the edge clocks and the short wires between a pad and its I/O logic, and nextpnr gives each of them 50 ps. A routed figure says how many of its pips carry that default ("routed, 11 pips at 50 ps"). Such a figure follows the routing but not the silicon, so it counts as assumed, and the budgets are only as good as it is. The DELAYG and DELAYF tap step (25 ps) is assumed too.

The generated tables are in ``doc/gen/io_budget.rst``, which ``make io-budget`` writes from the routed images of ``make pnr`` (``IO_BUDGET_RUN`` names their commit). The tool fails when a path that a budget needs is missing from a routed image or cannot be traced, when a part figure or a database cell is missing, when a port of the pin table has no I/O cell, and when the RGMII receive delay of a routed image differs from the ``rgmii_rx_taps`` of the parts table. The tables below are those of the waveform and pulse images of 9913906, seed 1, placed without the shell lock, which the shell of that tree no longer matched (``make synth pnr SHELL_LOCK=``, then ``make io-budget IO_BUDGET_RUN=9913906``). That tree predates the present shell lock, the side stage of the SDRAM outputs and the OR registers of trigger-out. Neither change adds or moves an I/O cell, but the routes to the I/O cells of a new run will differ.

ADC lanes
---------

Each lane runs at 560 Mb/s, so one bit (UI) lasts 1,786 ps. The bit clock (280 MHz, DDR) drives the edge clock of both banks of its side, and every lane is captured by IDDRX2F behind its own DELAYF. Training sweeps the delay over 128 taps in steps of two and takes the centre of the widest run of taps with a steady word, so the static skew between lanes, between the lanes and the bit clock, and between the two banks of a side is removed. The bit slip (0 to 6 bits) and the gearbox phase take up whole bits, so only the part of the eye that moves and the reach of the taps remain to be budgeted.

The closure of the eye outside the FPGA is assumed, as before: 350 ps of ADC output jitter, edge rate and duty cycle, 100 ps of board, crosstalk and intersymbol interference, 50 ps of edge clock jitter, 50 ps for the sweep step of two taps and 200 ps of drift after training, 750 ps in all. The IDDRX2F setup and hold at the edge clock are those of the database (0.28 and 0.10 ns) in place of the 640 ps assumed before.

.. include:: gen/io_budget.rst
   :start-after: .. adc table
   :end-before: .. rgmii_rx table

The routed offset of a lane is its arrival at the IDDRX2F less the edge clock's arrival there, both from the pins. Every pip of both paths carries the 50 ps default, so the offset is the same on every lane of both sides and in both images, and the routed spread between lanes is zero. The tap range must hold the lane spread, one UI and the eye, so that a whole eye lies inside it wherever the sweep starts. The margin is the half eye about the trained point. Drift beyond it shows as a wrong frame word or, on one data lane, as a wrong sample, which the frame check does not see (see Specification, Data path). A realignment retrains every lane.

RGMII receive
-------------

The PHY sends RXD and RX_CTL on both edges of the 125 MHz RXC, 4 ns per half period. It adds its internal receive delay, so that the data are valid from 1.0 ns before to 1.0 ns after each RXC edge at the pins (assumed). That delay comes from the PHY's straps or from a host write over MDIO (page 4), as before. Every input is captured with IDDRX1F clocked by RXC through its PCLK ball (B12), a global buffer and the primary tree.

The clock reaches the IDDRX1F later than the data. Both pads are LVCMOS25 in bank 1 (0.83 to 0.88 ns from the pad), but RXC then passes 5 pips to its global buffer and 6 through the tree, 0.55 ns, while each data pin reaches its I/O logic over 2 pips, 0.10 ns. Without an input delay the sampling point moves 0.45 ns toward the end of the window, which leaves 1.0 - 0.1 - 0.45 - 0.05 - 0.20 = 0.20 ns of hold margin at the rising edge (window, board skew, insertion difference, pad spread, IDDRX1F hold) and 0.10 ns at the falling edge.

The input delay of the I/O cell is used to cancel that difference: a DELAYG on each of RXD and RX_CTL with ``DEL_VALUE`` 18 (``INPUT_DELAY_TAPS`` of ``net_rgmii_rx``), 18 x 25 ps = 0.45 ns, which nextpnr packs into the I/O logic of the pin. The delay is fixed, so no training and no register are needed. It is placed in the FPGA rather than asked of the PHY because the shift that it removes is the FPGA's own clock insertion, and because the PHY's delay settings are specific to a part that the board has not named. The IDDRX1F setup (0.30 ns) exceeds its hold (0.20 ns), so 16 taps would give equal margins. 18 taps are kept, because the difference of 0.05 ns is within the uncertainty of the assumed tap step. The falling edge carries an assumed 0.1 ns more for the duty cycle of RXC through its clock path, because the database gives only the rising edge of the IDDRX1F.

.. include:: gen/io_budget.rst
   :start-after: .. rgmii_rx table
   :end-before: .. rgmii_tx table

The insertion of the primary tree is the weakest figure of this budget, because all of its pips carry the default. If the tree of the device is slower than 0.30 ns by some amount, the hold margin falls by that amount on both edges, and the falling edge has none left at 0.55 ns more.

RGMII transmit
--------------

TXC, TXD and TX_CTL all leave through ODDRX1F cells clocked by ``eth_tx_clk``, so TXC is edge-aligned with the data at the pins. The PHY is assumed to add its internal transmit delay of about 2 ns, and then requires the data within +/- 0.5 ns of TXC at its pins (assumed). The skew between the outputs is that of the routed clock tree to each ODDRX1F, the routes to the pads and the spread of the pad delays in the database.

.. include:: gen/io_budget.rst
   :start-after: .. rgmii_tx table
   :end-before: .. sdram table

The system PLL leaves one output free for a TXC shifted by 90 degrees (2 ns), should the PHY be strapped without its transmit delay.

SDRAM
-----

The SDRAM runs at 100 MHz (10 ns). Its clock is forwarded through an ODDRX1F from the system PLL's CLKOS3, which leads ``sys_clk`` (CLKOP) by 2.5 ns (10 steps of one eighth of the 2 ns VCO period, adjustable in steps of 0.25 ns). Outputs leave from IOLOGIC registers (OFS1P3DX) and read data are captured in IOLOGIC registers (IFS1P3DX), both on ``sys_clk``. Each clock reaches its I/O logic through its own global buffer and the primary tree. Times are counted from the ``sys_clk`` edge at the PLL output, and each path adds its routed clock insertion, the register's clock to output of the database, its route and its pad. The SDRAM figures are those of a 2.5 V I/O, -7 class SDR SDRAM at CAS latency 3, which the controller also assumes (tAC 5.4 ns, tOH 2.7 ns, tIS 1.5 ns, tIH 0.8 ns, 0.2 ns of board each way, all assumed). The controller counts the command timings of that part in 10 ns cycles: tRCD 2, tRP 2, tRAS 5, tRC 7, tRFC 7, tWR 2 and tMRD 2. It keeps one row open at a time, so activates are at least tRC apart, which covers tRRD. A refresh falls due every 645 cycles and waits at most 136 more for the burst in progress, so refreshes are at most 7.81 us apart. After a reset the controller waits 200 us with NOPs (CKE high from 50 us, one precharge of every bank at 100 us), then precharges every bank and gives 8 refreshes and the mode register write.

The SDRAM clock edge at the SDRAM pins is -2.5 ns plus its own path and the board. Commands, address and write data reach the SDRAM pins at the output path plus the board. Read data reach the input register at the SDRAM clock edge plus tAC (or tOH for the earliest change of the next word), the board, the pad and the route. The read word is taken at the first ``sys_clk`` edge after its SDRAM edge plus tAC, at 10 ns plus the insertion of ``sys_clk`` at the input register.

.. include:: gen/io_budget.rst
   :start-after: .. sdram table
   :end-before: .. flash table

The routed paths replace the assumed 2.0 to 2.8 ns from register to pin and from the PLL to the SDRAM clock pin. With the clock advance of 2.5 ns the write hold margin is 1.95 ns (0.9 ns on the assumed figures), and the read capture with the advanced clock (Design review, R11) keeps 2.85 ns of setup and 3.79 ns of hold. More advance moves read data earlier and the SDRAM's capture edge away from the outputs that it holds, so each 0.25 ns step moves margin from read hold and write setup to read setup and write hold. After a read, the controller drives DQ only CAS latency plus three cycles later, which covers the SDRAM's tHZ of 5.4 ns (assumed).

The read latency of ``sdram_ctrl`` follows from the same edges. Edges are the ``sys_clk`` edges at the I/O registers, counted from the edge that loads a read command into the output stage beside the command logic. The side stage beside the pins adds one edge to every command and write word alike. The word reaches ``rd_data`` with ``rd_valid`` at edge 7, so ``READ_DELAY`` is CAS latency plus 3 plus the two output stages, 8 cycles.

.. table:: SDRAM read, edge by edge

   ==== ======= ==========================================================================
   Edge Time    Step
   ==== ======= ==========================================================================
   0    0 ns    read command into the output stage beside the command logic
   1    10 ns   command into the side stage beside the pins
   2    20 ns   command leaves the I/O register, at the SDRAM pins by 23.5 ns
   3    30 ns   SDRAM registers the command at 30.7 to 30.8 ns, at least 7.2 ns after it
                arrived
   5    50 ns   SDRAM edge at 50.7 to 50.8 ns, word at the input register by 57.3 ns (tAC)
   6    60 ns   SDRAM edge CAS latency after the command, word held at the input register
                until 64.5 ns or later (tOH), IFS1P3DX captures it
   7    70 ns   word in ``rd_data`` (the read register of its side), ``rd_valid`` high
   8    80 ns   ``event_dma`` takes the word
   ==== ======= ==========================================================================

One more cycle of delay would take the word captured at edge 7, which is the next word of a burst, or nothing that the SDRAM drives after the last word of a burst.

Configuration flash
-------------------

The flash window shifts bytes in SPI mode 0. The clock reaches MCLK from a fabric register through USRMCLK, MOSI and chip select leave from fabric registers, and MISO is registered once before it is shifted in. The SPI clock is ``sys_clk / (2 (divider + 1))``, 25 MHz at the reset value of the divider (1), so each half period lasts 20 ns. MOSI changes with the register edge that drives the clock low, and MISO is sampled 30 ns after that edge, one ``sys_clk`` cycle before the next falling edge.

The routed paths run from the registers of the flash window to the configuration pins at the bottom left corner (bank 8, LVCMOS33). USRMCLK itself has no figure in the database, so its delay from its input to the MCLK pin keeps the assumed 3 to 10 ns, on top of the routed path to its input. The flash part is assumed to need 2 ns of setup and 3 ns of hold, to drive its output 8 ns after the falling clock and to hold it for 0 ns, with 0.5 ns of board each way. Chip select comes from a LUT after its register and is not routed here, because it settles a whole SPI cycle before the first clock edge.

.. include:: gen/io_budget.rst
   :start-after: .. flash table
   :end-before: .. adc_spi table

MISO setup is the tightest path, because the register that drives MCLK and the MISO register lie far from the corner, so 4 to 5 ns of route are added to both ends of the loop, and the assumed USRMCLK delay has a wide range. Its routes are not locked with the shell's placement, so the margin moves with the routing of each image, and the pulse image of the table misses it by 0.14 ns with the USRMCLK delay at the upper end of its assumed range. A divider of 0 (50 MHz) samples MISO 10 ns after the falling edge, before the flash output can be valid, so the window must be used with a divider of at least 1.

ADC SPI
-------

The ADC setup unit drives SCLK at ``sys_clk`` / 8 (12.5 MHz, 40 ns per half period), idle low. SDIO changes with the falling edge and the converter samples it on the rising edge. In a read, the converter drives D7 after the falling edge of clock 16 and D0 after that of clock 23, and the unit samples each bit in the register edge that drives the next falling edge, 80 ns later. SCLK and SDIO leave from fabric registers with LVCMOS25 outputs in bank 0, and their routed paths are in the table. SDIO reaches its register through a LUT, so its input path keeps the assumed figures (1 to 3 ns, with 0.5 ns of setup and 0.3 ns of hold). The converter is assumed to need 2 ns of setup and of hold and to drive SDIO 2 to 10 ns after the falling clock.

.. include:: gen/io_budget.rst
   :start-after: .. adc_spi table
   :end-before: .. trigger table

Trigger-out
-----------

The trigger-out budget starts at the ADC's analog input and ends at the pin. It counts from the sample at which the fast filter first reaches the threshold, so the rise of the moving sum, which depends on the setting and not on the image, is not part of it.

.. table:: Trigger-out stages in the FPGA

   ============================================================= ============== ===========
   Stage                                                         Time           Source
   ============================================================= ============== ===========
   pins to channel input, 11 or 12 samples at start level 3      137.5 to       RTL, tested
                                                                 150 ns
   ``chan_discriminator`` input register to ``crossing``,        75 ns          RTL, tested
   6 registers
   OR register of the side in ``trigger_out``, with the mask,    12.5 ns        RTL
   1 register
   one LUT (``run``, both sides, stretch) into the I/O cell      12.5 ns        RTL
   register, 1 register
   ============================================================= ============== ===========

The FPGA part is 19 or 20 samples: 11 or 12 to the channel input and 8 registers from there to the pin, none of them relays. The samples enter the discriminator's input register straight from the boundary of ``variant_core``, and the crossings enter the side's OR register straight from the discriminator, so the boundary adds no register to this path. The ADC pipeline (16 samples, 200 ns) is assumed. The I/O register is an ODDRX1F on ``proc_clk``, and its routed path from the sample PLL's output to the pin replaces the assumed 4 ns. The routed images predate the side OR registers, but that path from the PLL through the ODDRX1F to the pin is the same.

.. include:: gen/io_budget.rst
   :start-after: .. trigger table
   :end-before: .. summary table

Both sides pass the same 8 registers, and both images build the same discriminator and the same shell path, so their latencies differ only by the one sample of the capture start, which can change at every realignment. The top-level tests of both images check this path over realignments at swept converter phases against 500 ns and one sample of spread (Design review, R9).

A side's OR register and the pin lie up to about 160 tiles apart, and that route must fit one ``proc_clk`` cycle with the LUT in front of the I/O register. If a routed run shows that it does not, the pin moves to the top centre, so that both sides reach it over about half the die. No routed run of this path with the OR registers has been made yet.

Summary
-------

.. include:: gen/io_budget.rst
   :start-after: .. summary table

No budget is under zero. Every margin still rests on assumed figures: the part figures marked so, the tap step, and every pip of the clock trees and of the pad wires, which carry nextpnr's default. None has been checked against a data sheet of the fitted parts or on a board.
