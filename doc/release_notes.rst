Release notes
=============

Release 1.0 is the first release of the two images for the 16-channel, 80 Msps digitizer on the LFE5U-85F-8BG381. Both images are built from one SystemVerilog source on one shell, which holds the lane capture, the network port with its register bridge and stream, the SDRAM event buffer, the register pages 0 to 7, the clocks, the flash window and the ADC setup. Release 1.0 reads 0x0100 in bits 31:16 of ``variant`` (page 0), and ``build`` holds the first 32 bits of the commit that an image was built from (User guide, Identification).

Images
------

.. table:: Images of release 1.0

   ================ ========================== ============ ==============================================================
   Image            Build                      ``variant``  Function
   ================ ========================== ============ ==============================================================
   waveform         ``VARIANT=waveform``       0x01000000   Per-channel trigger with a double-buffered pretrigger ring of
                                                            up to 4,096 samples, CFD time, zero suppression, coincidence
                                                            of ``M`` channels within ``W`` samples and timestamped events
                                                            of whole records. Loaded at power-up.
   pulse            ``VARIANT=pulse``          0x01000001   Baseline restorer, trapezoidal energy filter with pole-zero
                                                            correction, CFD time and pile-up flag per channel, 16-byte
                                                            list-mode events and a 2,048-bin histogram per channel, read
                                                            through a window or dumped into the stream.
   golden waveform  ``VARIANT=waveform``       0x01000100   The waveform image with the golden flag, loaded when the
                    ``GOLDEN=1``                            image that an image select boots fails to load.
   ================ ========================== ============ ==============================================================

Both images stream their records over UDP and trigger the trigger-out pin from the same discriminator. The host protocol, the formats and the limits are described in the User guide, Interface and Data formats.

Measured figures
----------------

Every figure below is copied from the README's status table or from the run record named with it, with the command and commit of its run. The test figures are those of ``.ci/run`` on a clean clone of 1452729, and the place and route runs are of 7449ab4, whose RTL and constraints are those of 1452729.

.. table:: Tests and checks

   ================================ ================================================ ==========================================
   Item                             Result                                           Run
   ================================ ================================================ ==========================================
   test suites                      606 passed, 3 known misses (strict xfail)        ``.ci/run``, 1452729
   planted faults                   21 of 21 active faults caught, 5 equivalent      ``.ci/run``, 1452729
   lint, pin plan, register map,    pass                                             ``.ci/run``, 1452729
   documents, site plan
   shell netlist across images      one hash for the waveform, pulse and golden      ``make shell-check`` in ``.ci/run``,
                                    shells                                           1452729
   protocol models                  bridge 23,972,271 states, DMA 2,844,352 states,  ``make model``, cbb7a00 (Protocol model
                                    the old rules fail as intended                   runs)
   packing                          124 I/O, every port on its pin, waveform 58,623  ``make pack`` in ``.ci/run``, 1452729
                                    logic cells (70 %), pulse 70,738 (84 %)
   flash assembly and boot address  pass with the routed waveform, golden and pulse  ``make flash``, 7449ab4 (Flash assembly
                                    images of seed 1, every slot read back           and boot-address check)
   line coverage of the top-level   waveform 94.9 % (4,171 of 4,394 RTL lines),      ``make coverage``, 7449ab4
   testbench                        pulse 91.5 % (4,232 of 4,624)
   smoke test on the synthesized    waveform identifier test and a session with the  ``make netlist-smoke``, 7449ab4
   netlist                          arm and 2 events equal to the model, pulse
                                    identifier test
   four-state run (Icarus)          0 unknown values on 47 pins and the listed unit  ``make four-state``, 7449ab4
                                    handshakes after the reset, both images
   ================================ ================================================ ==========================================

.. table:: Rates and latency

   ========================================= ====================================================== =====================================
   Item                                      Result                                                 Run
   ========================================= ====================================================== =====================================
   waveform, 800 triggers/s, 16 channels,    periodic 0 lost and 106.2 MB/s of UDP payload, Poisson ``tests/rate/run_rate.py`` on the RTL
   4,096 samples                             8.1 % lost, written plus lost equal to offered         of 76ed543 (Sustained rate)
   pulse, 250,000 counts/s on 16 channels,   periodic 400,000 of 400,000 written in 100 ms and      the 100 ms runs on e50ff83 and
   list mode                                 64.9 MB/s of UDP payload, Poisson no loss but the      ``make rate-pulse`` on be290a3
                                             4.0 % that the slope filter merges, a dump of all 16   (Sustained rate of the pulse image)
                                             histograms in mid-run without a lost event (914 us
                                             periodic, 865 us Poisson)
   event drain, 16 channels of 4,096         at most 367.7 us after the event's last sample with    ``tests/top/measure_figures.py drain``
   samples, any pretriggers                  the link idle and 508.8 us while it streams, first     and ``loss``, 2e5dd81 (Event drain)
                                             write at most 26.8 us after it, model loss 9.12 % at
                                             800 Poisson triggers/s with 509 us
   trigger-out latency                       19 or 20 samples in the FPGA, 421.9 to 436.5 ns from   tests/top_pulse, ddffc44
                                             the converter's sampling edge with the converter       (Trigger-out latency)
                                             model's 16-sample pipeline, both images within one
                                             sample of each other over realignments
   register bus with tags                    ``rb_ready`` in cycle 7 after ``rb_valid`` for a page  tests/top_units and tests/common,
                                             that answers in the cycle after ``pg_valid``,          9ab183d
                                             ``reg_decoder`` alone 198.1 MHz
   discriminator re-arm                      one trigger-out edge per long-tail pulse, the model's  tests/top/test_top_rearm.py
                                             882 crosses for 47 pulses become 44                    (Reference model figures), no
                                                                                                    commit named
   ========================================= ====================================================== =====================================

.. table:: Synthesis, carry cells counted twice

   ========= ======================= ======== ================ =========== ==========================
   Image     LUT4                    FF       EBR              Multipliers Run
   ========= ======================= ======== ================ =========== ==========================
   waveform  52,976 (119 % of the    46,094   139 (90 % of     16          ``make synth``, 7449ab4
             44,500 estimate)                 154)
   pulse     58,259 (119 % of the    46,697   159 (130 % of    96          ``make synth VARIANT=pulse``,
             48,800 estimate)                 122)                         7449ab4
   ========= ======================= ======== ================ =========== ==========================

The place and route runs are ``make seeds`` on seeds 1 and 2 of 7449ab4 for both images and ``make synth pnr GOLDEN=1`` on seed 1 for the golden image, with router2, the static placer, the site plan and the lock of the shell placed alone. Hold had 0 violations in every run, every clock crossing stayed within its bound, the largest ``sys_clk`` to ``proc_clk`` at 6.61 of 10 ns, and the shell cells sat on the same BEL in both images (Timing closure of the waveform image, section Both images after the port-level mends).

.. table:: Place and route of 7449ab4, routed maximum frequency in MHz

   ======== ====== ======= ======== ========= ========= ========== ==========
   Image    Seed   sys_clk proc_clk cap_l_clk cap_r_clk eth_rx_clk eth_tx_clk
   ======== ====== ======= ======== ========= ========= ========== ==========
   target          100     80       140       140       125        125
   waveform 1      85.2    68.7     180.1     142.8     165.6      144.9
   waveform 2      86.6    78.7     183.0     172.1     160.6      141.0
   golden   1      85.2    68.7     180.1     142.8     165.6      144.9
   pulse    1      80.1    77.0     173.3     170.3     141.7      143.4
   pulse    2      82.5    71.2     176.1     170.6     161.9      141.5
   ======== ====== ======= ======== ========= ========= ========== ==========

No run met every clock. ``sys_clk`` and ``proc_clk`` are not met in either image. The best ``sys_clk`` of any run is 104.4 MHz, on seed 2 of the waveform image of f2d1c6f, before the port-level mends, which missed ``proc_clk`` by 0.9 MHz.

Known issues
------------

The README's list of known issues holds every open item with its cause and figures, and each item stays there until it is resolved. Release 1.0 goes out with them.

.. table:: Known issues by area

   ============================================ ============== ===============================================================
   Area                                         README items   State
   ============================================ ============== ===============================================================
   timing closure of both images                1 to 6         Neither image meets ``sys_clk`` after place and route, the
                                                               shell lock does not come from the shell placed alone, and
                                                               ``wave_core`` misses its third of margin alone.
   resources                                    7              LUT use is above the specification's estimates in both
                                                               images, and the pulse image uses more EBR than the
                                                               estimate's 122.
   limits of the release checks                 9, 11, 18, 20  No image has been loaded into a device, the netlist event
                                                               test runs on the waveform netlist only, the four-state run
                                                               samples its controls once a nanosecond, and some reachable
                                                               lines have no top-level test.
   assumed figures and arguments                10, 13, 14,    Interface timing rests partly on assumed part figures, the
                                                15, 16, 19     protocol models leave out some cases, planted fault f001,
                                                               the offset of the ``crossing4`` case and the unreachable
                                                               abandon rest on arguments made by reading the code, and the
                                                               waveform Poisson loss is not resolved against the drain.
   behaviour stated as limits                   8, 12          Listed in the User guide, Limits, with what a host does.
   known test misses                            5, 17          Strict xfail tests with their reasons.
   ============================================ ============== ===============================================================

Not run for these notes
-----------------------

The release run (``make full`` from a clean clone of the release commit) was not made, because timing closure is open. ``make placement-check`` was not run as one target, and seeds 3 and 4 were not run. ``build`` holds the first 32 bits of the commit that an image is built from, so the routed figures above belong to images of 7449ab4.
