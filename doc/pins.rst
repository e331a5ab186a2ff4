Pin and bank plan
=================

The unit uses the LFE5U-85F in the CABGA381 package. The package bonds 205 balls in seven banks. Banks 2 and 3 form the right edge of the die, banks 6 and 7 the left edge, banks 0 and 1 the top edge, and bank 8 holds the configuration pins at the bottom. Only the left and right banks offer differential inputs, so every ADC lane and bit clock enters there. The balls, banks, PIO sites and dual functions below are read from the Trellis I/O database of the device (``ECP5/LFE5U-85F/iodb.json``) by ``tools/pinplan.py``, which also checks the plan and writes the LPF.

Every port of the top level (see Units and internal interfaces, section Top-level ports) has exactly one row in ``constraints/pins.csv``. The bank supply voltages are in ``constraints/banks.csv``. ``constraints/snowpack.lpf`` and the tables in this document are generated from those two files with ``make pins`` and are never edited by hand.

Banks and sides
---------------

All ADC and SDRAM banks and the top banks run at 2.5 V. Bank 8 runs at 3.3 V for the configuration flash.

.. include:: gen/pins.rst
   :end-before: .. pin tables

The side arithmetic follows from the database. The left edge has 65 balls (bank 7 32, bank 6 33) and the right edge 67 (bank 2 34, bank 3 33). Each ADC needs 18 pairs, which is 36 balls. Bank 7 offers exactly 16 complete pairs and bank 2 offers 17, so each side spills into its lower bank. The 56 SDRAM pins then go into the 60 balls that remain on the two edges (29 left, 31 right). The top edge has 60 balls for the Ethernet PHY, the clocks and the control pins, which need 28.

Recorded contradiction
~~~~~~~~~~~~~~~~~~~~~~

The board requirement places the SDRAM on the bottom side. The CABGA381 package bonds no user I/O on the bottom edge of the die: bank 4 (24 PIOs on the die) has no bonded ball, bank 5 does not exist on this device, and bank 8 carries only the 13 configuration pins. The requirement cannot be met in this package. The SDRAM takes banks 6 and 3, the lowest banks that exist, whose balls lie nearest the bottom edge. Those banks also hold the spill of the ADC pairs, so they run at 2.5 V, and an SDR SDRAM with 2.5 V I/O is assumed.

ADC lanes
---------

Each ADC sits on its own edge, ADC A on the left and ADC B on the right. Both sides use the same rows of the die. The bit clock enters PCLKT7_1 (G3) or PCLKT2_1 (J19), the other PCLK pair of row 44 carries the frame clock lane, and lanes 0 to 13 follow the rows of the upper bank from row 41 up to row 11. Channel 7 (lanes 14 and 15) of each ADC takes the PCLK pairs of row 47 in the lower bank, so both lanes of every channel share one bank and one edge-clock branch. On the right this leaves the pair K16/K17 of bank 2 free instead of splitting channel 15 between two banks, which keeps the capture of both sides identical.

Each lane is one top-level port placed on the true ball of its pair. The complement ball is implied by the LVDS standard and is reserved in the plan. Every LVDS input has the on-die 100 ohm termination.

SDRAM
-----

The low data half (``sdram_dq[15:0]``, ``sdram_dqm[1:0]``) and address bits 0 to 9 use bank 6. The high data half, address bits 10 to 12, the bank address, the commands, ``sdram_cke`` and the forwarded clock use bank 3. Every SDRAM output has a fast slew rate. The chip select is tied low on the board and has no pin.

Ethernet, clocks and control
----------------------------

The RGMII interface, MDC, MDIO and the PHY reset sit in bank 1, with the receive clock on PCLKT1_0 (B12). The 25 MHz oscillator enters URC_GPLL1T_IN (A19) in bank 1, a dedicated input of the upper right PLL. The 80 MHz sample clock enters ULC_GPLL1T_IN (A6) in bank 0 as a single-ended LVCMOS25 copy, because the top banks have no differential inputs. The ADC SPI, the ADC power-down, the trigger output and the reboot line sit in bank 0, the LEDs in bank 1. ``reboot_n`` drives PROGRAMN on the board and is open drain.

The flash uses the configuration pins of bank 8: CSSPIN (R2) for ``flash_cs_n``, MOSI (W2), MISO (V2) and D2 (Y2) for ``flash_wp_n``. The flash clock is the dedicated MCLK pin, reached from the fabric through ``USRMCLK``, and has no LOCATE.

Checks
------

``tools/pinplan.py`` refuses the plan unless all of the following hold:

* every ball is bonded in CABGA381 and lies in the bank that the row states;
* every ball carries one port, and every bit of every top-level port has exactly one row;
* LVDS is used only for inputs, only in banks 2, 3, 6 and 7, only on the true (A or C) PIO of a pair whose complement is bonded and unused;
* every port with a frequency is an input on a PCLK, GR_PCLK or PLL input ball, and each ADC bit clock is on a PCLK input of bank 7 or 2;
* each interface stays in its banks (ADC A 7 and 6, ADC B 2 and 3, SDRAM 6 and 3, Ethernet, clocks and control 0 and 1, flash 8), both frame clock lanes sit in the bank of their bit clock, and the two lanes of a channel share one bank;
* the flash ports are on their configuration functions;
* every output of the SDRAM, the RGMII transmit side and the trigger output has a fast slew rate;
* every standard matches the supply of its bank, banks with ADC or SDRAM pins are at 2.5 V and bank 8 is at 3.3 V.

``make pins-check`` runs the checker and fails when the committed LPF or tables differ from what the plan generates. The tests in ``tests/flow`` feed broken copies of the plan to the checker.

Pin tables
----------

.. include:: gen/pins.rst
   :start-after: .. pin tables
