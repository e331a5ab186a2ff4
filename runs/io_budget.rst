Interface budgets on routed images
==================================

Both images of 9913906, whose RTL adds the RGMII receive delay of 18 taps, were placed and routed on seed 1 with nextpnr-ecp5 0.11.1 and the options of the flow, with the site plan and without the shell lock (``make synth pnr VARIANT=waveform SHELL_LOCK=`` and the same for ``VARIANT=pulse``). The locked runs of the same netlists stopped before placement, because the lock no longer matches the shell of the tagged register bus::

   shell lock: ERROR shell cell capture_left.control.capturing_LUT4_B_Z_LUT4_D_C_CCU2C_COUT$CCU2_COMB1 has no locked BEL
   shell lock: ERROR locked cell $feed_in$capture_right.trainer.best_end_TRELLIS_FF_Q_CE_LUT4_Z_D_... is not in the netlist

The shell lock counted 15,942 such errors in the waveform image. ``make io-budget IO_BUDGET_RUN=9913906`` then read the routed paths of both images (``tools/io_budget.py extract``, about 100 s per image) and wrote ``doc/gen/io_budget.rst``.

.. table:: Place and route of 9913906, seed 1, site plan, no lock

   ============ ======== ======== ========= ========= ========== ========== ==== ==========================
   Image        sys_clk  proc_clk cap_l_clk cap_r_clk eth_rx_clk eth_tx_clk hold router2
   ============ ======== ======== ========= ========= ========== ========== ==== ==========================
   waveform     87.1     71.7     160.3     162.1     144.9      163.9      0    0 overused at iteration 32
   pulse        86.1     62.8     182.7     170.1     130.0      163.1      0    0 overused at iteration 52
   ============ ======== ======== ========= ========= ========== ========== ==== ==========================

Clock figures are in MHz against 100, 80, 140, 140, 125 and 125. Every block of both site plans was on its site after routing, and every crossing of ``constraints/crossings.csv`` was within its bound in both images. This is the first pulse image routed without the lock. Neither run met ``sys_clk`` or ``proc_clk``, and their worst paths were not examined.

.. table:: Smallest margin of each interface, before and after

   ==================== ======================= ===================== =============================
   Interface            Assumed figures         Routed, 9913906       Tightest path when routed
   ==================== ======================= ===================== =============================
   ADC lanes            +/- 198 ps              +/- 327 ps            eye about the trained point
   RGMII receive        0.3 ns                  0.45 ns               setup, falling edge
   RGMII transmit       +/- 0.2 ns              0.37 ns               skew at the PHY
   SDRAM                0.9 ns (write hold)     1.95 ns               write hold
   configuration flash  7.5 ns (MISO setup)     0.38 ns (pulse)       MISO setup
   ADC SPI              5.7 ns (read hold)      8.28 ns (waveform)    read data hold
   trigger-out          8.5 ns                  9.44 ns               analog input to pin
   ==================== ======================= ===================== =============================

The trigger-out row counts the 22 or 23 samples of that tree. With the 19 or 20 samples of the side OR registers, merged after these runs, the same routed path leaves 46.94 ns.

The ADC lanes gain from the database's IDDRX2F setup and hold (0.38 ns together, against 0.64 ns assumed). RGMII receive without the input delay would have had 0.20 ns of hold margin at the rising edge and 0.10 ns at the falling edge, because RXC reaches its IDDRX1F over 11 pips and the data over 2. The flash loses most, because the routed paths from the flash window's registers to the configuration corner add 4 to 5 ns at both ends of the MISO loop, on top of the assumed USRMCLK delay.

Not checked: every pip of the primary tree, the edge clocks and the pad wires carries nextpnr's default of 50 ps, so the clock insertions are those of the routing but not of the silicon. The flash chip select and the ADC SPI input pass a LUT and keep assumed figures. The IDDRX1F figures of the database hold for the rising edge only, and the falling edge of RXC carries an assumed 0.1 ns. No seed other than 1 was routed, and no image was loaded into a device.

Routed images of 7449ab4
------------------------

``make io-budget IO_BUDGET_RUN=7449ab4`` on seed 1 of both images, placed with the lock of the mended shell, wrote doc/gen/io_budget.rst again. No budget is under zero, and the smallest margins are those of the earlier run but the flash MISO setup, 0.37 ns in place of 0.38: ADC lane eye +/- 0.33 ns, RGMII receive 0.45 ns at the falling edge, RGMII transmit skew 0.37 ns, SDRAM write hold 1.95 ns, ADC SPI read hold 9.26 ns, trigger-out 46.94 ns. Seed 2 was not read.

Routed images of 7a52586
------------------------

``make io-budget`` in ``make full`` on a clean clone of 7a52586 read seed 1 of both images and wrote doc/gen/io_budget.rst again. The flash MISO setup misses by 0.14 ns in the pulse image and has 0.50 ns in the waveform image, against 0.78 and 0.37 ns on 7449ab4. The shell cells sit on the same sites in both images, but the routes are not locked, and in the pulse image the MISO pin reaches its register 0.4 ns later (4.73 to 5.20 ns against 4.32 to 4.74) while the loop through USRMCLK is 0.2 ns longer. Every other budget keeps the smallest margin of 7449ab4: ADC lane eye +/- 0.33 ns, RGMII receive 0.45 ns at the falling edge, RGMII transmit skew 0.37 ns, SDRAM write hold 1.95 ns and trigger-out 46.94 ns.

::

   io-budget: Configuration flash: MISO setup at the sampling register -0.14 ns (miss)
   io-budget: ADC SPI: read data hold at the unit 9.57 ns (met)

The miss takes the USRMCLK delay at the upper end of its assumed 3 to 10 ns. It was not mended.
