Timing budgets
==============

nextpnr times the paths between registers inside the device. It takes no input or output delays at the pins, and it does not time the capture in the IDDRX2F cells from the edge clock (see Clock and reset plan, Edge clocks). Each external interface therefore has a budget here. A figure marked *assumed* has no measurement or committed data sheet behind it and must be replaced by the fitted part's data sheet value or by a routed delay. Figures without a mark follow from the clocks, the RTL or the formats. Each routed result of ``make pnr`` and ``make seeds`` is to be entered in these budgets, and none has been yet.

ADC lanes
---------

Each lane runs at 560 Mb/s, so one bit (UI) lasts 1,786 ps. The bit clock (280 MHz, DDR) drives the edge clock of both banks of its side, and every lane is captured by IDDRX2F behind its own DELAYF. Training sweeps the delay over 128 taps in steps of two and takes the centre of the widest run of taps with a steady word, so the static skew between lanes, between the lanes and the bit clock, and between the two banks of a side is removed. The delay range of 128 x 25 ps = 3.2 ns exceeds one UI, so every lane finds a whole eye, and the bit slip (0 to 6 bits) and the gearbox phase take up whole bits. What remains is the part of the eye that moves.

.. table:: ADC lane eye

   ============================================================= ========= ===========
   Item                                                          Value     Source
   ============================================================= ========= ===========
   unit interval at 560 Mb/s                                     1,786 ps
   ADC output jitter, edge rate and bit clock duty cycle         350 ps    assumed
   board, crosstalk and intersymbol interference on a pair       100 ps    assumed
   edge clock jitter added by bridge and ECLKSYNCB               50 ps     assumed
   IDDRX2F setup plus hold, x2 receive at the edge clock         640 ps    assumed
   sweep step of two taps (about 25 ps each), half either side   50 ps     assumed
   drift after training, voltage and temperature, +/- 100 ps     200 ps    assumed
   total                                                         1,390 ps
   margin                                                        396 ps    22 % of UI
   ============================================================= ========= ===========

The margin is +/- 198 ps about the trained sampling point. Drift beyond it shows as a wrong frame word or, on one data lane, as a wrong sample, which the frame check does not see (see Specification, Data path). A realignment retrains every lane.

RGMII receive
-------------

The PHY sends RXD and RX_CTL on both edges of the 125 MHz RXC, 4 ns per half period. It is assumed to add its internal receive delay, so that the clock edge lies inside the data eye at the pins. The unit does not set that delay itself. It comes from the PHY's straps or from a host write over MDIO (page 4). The unit captures every input with IDDRX1F clocked by RXC through its PCLK ball and the primary clock tree, with no DELAYF.

.. table:: RGMII receive, per edge

   ============================================================= ========= ===========
   Item                                                          Value     Source
   ============================================================= ========= ===========
   data valid before RXC at the PHY (internal delay)             1.0 ns    assumed
   data valid after RXC at the PHY                               1.0 ns    assumed
   board skew between RXC and data                               0.1 ns    assumed
   IDDRX1F setup at the pins, clock through a PCLK ball          0.6 ns    assumed
   IDDRX1F hold at the pins                                      0.6 ns    assumed
   setup margin (1.0 - 0.1 - 0.6)                                0.3 ns
   hold margin (1.0 - 0.1 - 0.6)                                 0.3 ns
   ============================================================= ========= ===========

This is the tightest budget of the unit, and it depends on the device figures for a clock through the primary tree. If the fitted figures leave no margin, a DELAYF on each data input is the remedy.

RGMII transmit
--------------

TXC, TXD and TX_CTL all leave through ODDRX1F cells clocked by ``eth_tx_clk``, so TXC is edge-aligned with the data at the pins. The PHY is assumed to add its internal transmit delay of about 2 ns, and then requires the data within +/- 0.5 ns of TXC at its pins (assumed).

.. table:: RGMII transmit

   ============================================================= ============ ===========
   Item                                                          Value        Source
   ============================================================= ============ ===========
   PHY tolerance of skew between TXC and data                    +/- 0.5 ns   assumed
   skew between ODDRX1F outputs of one bank                      +/- 0.2 ns   assumed
   board skew                                                    +/- 0.1 ns   assumed
   margin                                                        +/- 0.2 ns
   ============================================================= ============ ===========

The system PLL leaves one output free for a TXC shifted by 90 degrees (2 ns), should the PHY be strapped without its transmit delay.

SDRAM
-----

The SDRAM runs at 100 MHz (10 ns). Its clock is forwarded through an ODDRX1F from a PLL output that leads ``sys_clk`` by 2.5 ns (10 steps of one eighth of the 2 ns VCO period, adjustable in steps of 0.25 ns). Outputs leave from IOLOGIC registers and read data are captured in IOLOGIC registers, both on ``sys_clk``. Times below are counted from the ``sys_clk`` edge at the I/O registers. The SDRAM figures are those of a 2.5 V I/O, -7 class SDR SDRAM at CAS latency 3, which the controller also assumes.

.. table:: SDRAM figures

   ============================================================= ============== ===========
   Item                                                          Value          Source
   ============================================================= ============== ===========
   clock advance                                                 2.5 ns         clock plan
   PLL output to SDRAM clock pin, less ``sys_clk`` insertion     2.0 to 2.8 ns  assumed
   register to output pin (commands, address, DQ)                2.0 to 2.8 ns  assumed
   board trace, each way                                         0.2 ns         assumed
   SDRAM tAC, CAS latency 3                                      5.4 ns         assumed
   SDRAM tOH                                                     2.7 ns         assumed
   SDRAM tIS, tIH                                                1.5, 0.8 ns    assumed
   input pin to IFS1P3DX                                         0.6 to 0.9 ns  assumed
   IFS1P3DX setup, hold                                          0.3, 0.3 ns    assumed
   ============================================================= ============== ===========

The SDRAM clock edge at the SDRAM pins lies at -2.5 + 2.0 + 0.2 = -0.3 ns to -2.5 + 2.8 + 0.2 = 0.5 ns.

.. table:: SDRAM read

   ============================================================= ========= =================
   Path                                                          Value     Derivation
   ============================================================= ========= =================
   latest read data at the input register                        7.0 ns    0.5 + 5.4 + 0.2
                                                                           + 0.9
   capture edge, less setup                                      9.7 ns    10 - 0.3
   setup margin                                                  2.7 ns
   earliest change of the next word at the input register        13.2 ns   -0.3 + 10 + 2.7
                                                                           + 0.2 + 0.6
   capture edge plus hold                                        10.3 ns   10 + 0.3
   hold margin                                                   2.9 ns
   ============================================================= ========= =================

.. table:: SDRAM write and commands

   ============================================================= ========= =================
   Path                                                          Value     Derivation
   ============================================================= ========= =================
   latest output at the SDRAM pins                               3.0 ns    2.8 + 0.2
   next SDRAM clock edge, earliest, less tIS                     8.2 ns    -0.3 + 10 - 1.5
   setup margin                                                  5.2 ns
   earliest output at the SDRAM pins                             2.2 ns    2.0 + 0.2
   SDRAM clock edge, latest, plus tIH                            1.3 ns    0.5 + 0.8
   hold margin                                                   0.9 ns
   ============================================================= ========= =================

The budget assumes that each read word is taken at the first ``sys_clk`` edge after its SDRAM edge plus tAC, and ``sdram_ctrl`` takes it there, as the edge-by-edge table below shows.

More advance moves read data earlier and the SDRAM's capture edge away from the outputs that it holds, so each 0.25 ns step moves margin from read hold and write setup to read setup and write hold. The write hold margin of 0.9 ns is the smallest. After a read, the controller drives DQ only CAS latency plus three cycles later, which covers the SDRAM's tHZ of 5.4 ns (assumed).

The read latency of ``sdram_ctrl`` follows from these figures edge by edge. Edges are the ``sys_clk`` edges at the I/O registers, counted from the edge that loads a read command into the output stage beside the command logic, and the times are the latest and earliest cases above. The side stage beside the pins adds one edge to every command and write word alike. The word reaches ``rd_data`` with ``rd_valid`` at edge 7, so ``READ_DELAY`` is CAS latency plus 3 plus the two output stages, 8 cycles.

.. table:: SDRAM read, edge by edge

   ==== ======= ==========================================================================
   Edge Time    Step
   ==== ======= ==========================================================================
   0    0 ns    read command into the output stage beside the command logic
   1    10 ns   command into the side stage beside the pins
   2    20 ns   command leaves the I/O register, at the SDRAM pins from 22.2 to 23.0 ns
   3    30 ns   SDRAM registers the command at 29.7 to 30.5 ns, at least 6.7 ns after it
                arrived
   5    50 ns   SDRAM edge at 49.7 to 50.5 ns, word at the input register by 57.0 ns (tAC)
   6    60 ns   SDRAM edge CAS latency after the command, word held at the input register
                until 63.2 ns or later (tOH), IFS1P3DX captures it
   7    70 ns   word in ``rd_data`` (the read register of its side), ``rd_valid`` high
   8    80 ns   ``event_dma`` takes the word
   ==== ======= ==========================================================================

One more cycle of delay would take the word captured at edge 6, which is the next word of a burst, or nothing that the SDRAM drives after the last word of a burst.

Configuration flash
-------------------

The flash window shifts bytes in SPI mode 0. The clock reaches MCLK from a fabric register through USRMCLK, MOSI and chip select leave from fabric registers, and MISO is registered once before it is shifted in. The SPI clock is ``sys_clk / (2 (divider + 1))``, 25 MHz at the reset value of the divider (1), so each half period lasts 20 ns. MOSI changes with the register edge that drives the clock low, and MISO is sampled 30 ns after that edge, one ``sys_clk`` cycle before the next falling edge.

.. table:: Flash figures at 25 MHz

   ============================================================= ============== ===========
   Item                                                          Value          Source
   ============================================================= ============== ===========
   half period                                                   20 ns          divider 1
   register to MCLK pin through USRMCLK                          3 to 10 ns     assumed
   register to MOSI pin                                          2 to 6 ns      assumed
   board, each way                                               0.5 ns         assumed
   flash data setup, hold                                        2, 3 ns        assumed
   flash clock low to output valid                               8 ns           assumed
   flash output hold                                             0 ns           assumed
   MISO pin to register                                          1 to 3 ns      assumed
   MISO register setup, hold                                     0.5, 0.3 ns    assumed
   ============================================================= ============== ===========

.. table:: Flash margins

   ============================================================= ========= ========================
   Path                                                          Margin    Derivation
   ============================================================= ========= ========================
   MOSI setup at the rising edge                                 15 ns     (20 + 3 + 0.5) - (6 +
                                                                           0.5) - 2
   MOSI hold after the rising edge                               9 ns      (40 + 2 + 0.5) - (20 +
                                                                           10 + 0.5) - 3
   MISO setup at the sampling register                           7.5 ns    30 - (10 + 0.5 + 8 +
                                                                           0.5 + 3) - 0.5
   MISO hold                                                     14.7 ns   (40 + 3 + 0.5 + 0 + 0.5
                                                                           + 1) - 30 - 0.3
   ============================================================= ========= ========================

A divider of 0 (50 MHz) samples MISO 10 ns after the falling edge, before the flash output can be valid, so the window must be used with a divider of at least 1.

ADC SPI
-------

The ADC setup unit drives SCLK at ``sys_clk`` / 8 (12.5 MHz, 40 ns per half period), idle low. SDIO changes with the falling edge and the converter samples it on the rising edge. In a read, the converter drives SDIO after each falling edge, and the unit samples it in the register edge that drives the next falling edge, 80 ns later. All three pins are fabric registers with LVCMOS25 outputs.

.. table:: ADC SPI figures

   ============================================================= ============== ===========
   Item                                                          Value          Source
   ============================================================= ============== ===========
   half period                                                   40 ns          RTL
   register to output pin, SCLK and SDIO                         2 to 6 ns      assumed
   board, each way                                               0.5 ns         assumed
   converter setup, hold                                         2, 2 ns        assumed
   converter clock to output valid, minimum and maximum          2 to 10 ns     assumed
   SDIO pin to register, setup, hold                             1 to 3, 0.5,   assumed
                                                                 0.3 ns
   ============================================================= ============== ===========

.. table:: ADC SPI margins

   ============================================================= ========= ========================
   Path                                                          Margin    Derivation
   ============================================================= ========= ========================
   SDIO setup at the converter                                   34 ns     40 - (6 - 2) - 2
   SDIO hold at the converter                                    34 ns     40 - (6 - 2) - 2
   read data setup at the unit                                   59.5 ns   80 - (6 + 0.5 + 10 +
                                                                           0.5 + 3) - 0.5
   read data hold at the unit                                    5.7 ns    (2 + 0.5 + 2 + 0.5 +
                                                                           1) - 0.3
   ============================================================= ========= ========================

Trigger-out
-----------

The trigger-out budget starts at the ADC's analog input and ends at the pin. It counts from the sample at which the fast filter first reaches the threshold, so the rise of the moving sum, which depends on the setting and not on the image, is not part of it.

.. table:: Trigger-out path

   ============================================================= ============== ===========
   Stage                                                         Time           Source
   ============================================================= ============== ===========
   ADC pipeline, 16 samples                                      200 ns         assumed
   pins to channel input, 11 or 12 samples at start level 3      137.5 to       RTL, tested
                                                                 150 ns
   ``chan_discriminator`` input register to ``crossing``,        75 ns          RTL, tested
   6 registers
   OR register of the side in ``trigger_out``, with the mask,    12.5 ns        RTL
   1 register
   one LUT (``run``, both sides, stretch) into the I/O cell      12.5 ns        RTL
   register, 1 register
   I/O register to pin                                           4 ns           assumed
   total                                                         441.5 to
                                                                 454 ns
   limit                                                         500 ns         specification
   margin                                                        46 ns
   ============================================================= ============== ===========

The FPGA part is 19 or 20 samples: 11 or 12 to the channel input and 8 registers from there to the pin, none of them relays. The samples enter the discriminator's input register straight from the boundary of ``variant_core``, and the crossings enter the side's OR register straight from the discriminator, so the boundary adds no register to this path. Both sides pass the same 8 registers, and both images build the same discriminator and the same shell path, so their latencies differ only by the one sample of the capture start, which can change at every realignment. The top-level tests of both images check this path over realignments at swept converter phases against 500 ns and one sample of spread (the test figures are in the README).

A side's OR register and the pin lie up to about 160 tiles apart, and that route must fit one ``proc_clk`` cycle with the LUT in front of the I/O register. If a routed run shows that it does not, the pin moves to the top centre, so that both sides reach it over about half the die. No routed run of this path has been made yet.

Summary
-------

.. table:: Smallest margin of each interface

   ==================== =========================== ============== ==============================
   Interface            Tightest path               Margin         Depends most on
   ==================== =========================== ============== ==============================
   ADC lanes            eye after training          396 ps (22 %)  IDDRX2F window, drift
   RGMII receive        setup and hold              0.3 ns         IDDRX1F window, PHY delay
   RGMII transmit       skew at the PHY             +/- 0.2 ns     PHY tolerance
   SDRAM                write hold                  0.9 ns         output delays, clock advance
   configuration flash  MISO setup                  7.5 ns         USRMCLK delay
   ADC SPI              read data hold              5.7 ns         converter output hold
   trigger-out          analog input to pin         46 ns          ADC pipeline
   ==================== =========================== ============== ==============================

Every margin rests on assumed figures. None has been checked against a routed design or a data sheet of the fitted parts.
