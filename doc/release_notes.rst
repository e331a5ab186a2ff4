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

Every figure below is copied from the README's status table or from the run record named with it, with the command and commit of its run. The test figures are those of ``.ci/run`` on a clean clone of 9777bad, and the place and route runs, the release simulations and the coverage are those of ``make full`` on a clean clone of 7a52586.

.. table:: Tests and checks

   ================================ ================================================ ==========================================
   Item                             Result                                           Run
   ================================ ================================================ ==========================================
   test suites                      633 passed, 3 known misses (strict xfail)        ``.ci/run``, 9777bad
   planted faults                   21 of 21 active faults caught, 5 equivalent      ``.ci/run``, 9777bad
   lint, pin plan, register map,    pass                                             ``.ci/run``, 9777bad
   documents, site plan
   shell netlist across images      one hash for the waveform, pulse and golden      ``make shell-check`` in ``.ci/run``,
                                    shells                                           9777bad
   protocol models                  bridge 23,972,271 states, DMA 2,844,352 states,  ``make model``, cbb7a00 (Protocol model
                                    the old rules fail as intended                   runs)
   packing                          124 I/O, every port on its pin, waveform 58,956  ``make pack`` in ``.ci/run``, 9777bad
                                    logic cells (70 %), pulse 68,990 (82 %)
   flash assembly and boot address  pass with the routed waveform, golden and pulse  ``make flash`` in ``make full``, 7a52586
                                    images of seed 1, every slot read back
   line coverage of the top-level   waveform 95.0 % (4,226 of 4,448 RTL lines),      ``make coverage``, 7a52586
   testbench                        pulse 92.4 % (4,307 of 4,660)
   smoke test on the synthesized    waveform identifier test and a session with the  ``make netlist-smoke-images`` in
   netlist                          arm and 2 events equal to the model, pulse       ``make full``, 7a52586
                                    identifier test
   four-state run (Icarus)          0 unknown values on 47 pins and the listed unit  ``make four-state`` in ``make full``,
                                    handshakes after the reset, both images          7a52586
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
   trigger-out latency                       19 or 20 samples in the FPGA, 412.5 to 450.0 ns from   tests/top_pulse, ddffc44
                                             the converter's sampling edge at any phase of its      (Trigger-out latency)
                                             sample clock with the converter model's 16-sample
                                             pipeline, both images within one sample of each
                                             other over realignments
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
   waveform  53,289 (120 % of the    47,130   139 (90 % of     16          ``make synth``, 7a52586
             44,500 estimate)                 154)
   pulse     56,015 (115 % of the    47,600   159 (130 % of    96          ``make synth VARIANT=pulse``,
             48,800 estimate)                 122)                         7a52586
   ========= ======================= ======== ================ =========== ==========================

The place and route runs are those of ``make full`` on a clean clone of 7a52586: seeds 1 to 4 of both images and seed 1 of the golden image, with router2, the static placer, the site plan and the lock of the shell placed alone. The routers of pulse seeds 2 to 4 did not converge and were stopped after 3 hours. Hold had 0 violations in the six routed runs, every clock crossing stayed within its bound, the largest ``sys_clk`` to ``proc_clk`` at 7.23 of 10 ns, and the shell cells sat on the same BEL in both images (Timing closure of the waveform image, section Both images after the size and route mends).

.. table:: Place and route of 7a52586, routed maximum frequency in MHz

   ======== ====== ======= ======== ========= ========= ========== ==========
   Image    Seed   sys_clk proc_clk cap_l_clk cap_r_clk eth_rx_clk eth_tx_clk
   ======== ====== ======= ======== ========= ========= ========== ==========
   target          100     80       140       140       125        125
   waveform 1      104.4   73.1     161.6     181.9     179.6      143.2
   waveform 2      99.0    81.0     173.0     171.6     166.6      151.0
   waveform 3      101.3   86.0     181.1     183.5     153.0      147.6
   waveform 4      95.5    79.9     163.2     142.3     149.8      153.9
   golden   1      104.4   73.1     161.6     181.9     179.6      143.2
   pulse    1      96.1    52.4     179.4     143.1     162.3      143.6
   ======== ====== ======= ======== ========= ========= ========== ==========

Waveform seed 3 meets every clock. The committed seed (1) misses ``proc_clk`` in both images and ``sys_clk`` in the pulse image, and no pulse run meets every clock.

Known issues
------------

The README's list of known issues holds every open item with its cause and figures, and each item stays there until it is resolved. Release 1.0 goes out with them.

.. table:: Known issues by area

   ============================================ ============== ===============================================================
   Area                                         README items   State
   ============================================ ============== ===============================================================
   timing closure of both images                1 to 6         The committed seed misses ``proc_clk`` in both images and
                                                               ``sys_clk`` in the pulse image, no pulse run meets every
                                                               clock, the shell lock comes from a run with cells outside
                                                               their regions, and ``wave_core`` and ``pulse_channel`` miss
                                                               their third of margin alone.
   resources                                    7              LUT use is above the specification's estimates in both
                                                               images, the pulse image is larger than before the
                                                               port-level mends, and it uses more EBR than the estimate's
                                                               122.
   limits of the release checks                 9, 11, 18,     No image has been loaded into a device, the netlist event
                                                20 to 23       test runs on the waveform netlist only, the four-state run
                                                               samples its controls once a nanosecond, some reachable
                                                               lines have no top-level test, layout runs were seen to
                                                               repeat on this machine only, and the equivalence tests of
                                                               the last mends hold only with settings changed while idle.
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

``make full`` ran to its end on a clean clone of 7a52586 and failed on the targets that the README's known issues list: the clocks of the routed images, the channel-group estimate of ``floorplan-check``, the shell placed alone, one coverage build on the loaded machine and the flash MISO budget of the pulse image. The coverage was then made alone on the same clone. ``build`` holds the first 32 bits of the commit that an image is built from, so the routed figures above belong to images of 7a52586.
