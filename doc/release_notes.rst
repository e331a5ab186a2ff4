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

Every figure below is copied from the README's status table or from the run record named with it, with the command and commit of its run. The shell changed in 9ab183d (register bus with tags and fixed stages, reset copies for every unit) after the place and route runs, the pulse image took its two-level list-mode merge in be290a3 after its last routed run, and release 1.0 changes a constant of the shell's identification page for its version. No figure below was made on the release tree.

.. table:: Tests and checks

   ================================ ================================================ ==========================================
   Item                             Result                                           Run
   ================================ ================================================ ==========================================
   test suites                      512 passed, 3 known misses (strict xfail)        ``python3 -m pytest -n 8 tests
                                                                                     model/tests``, 5333e41
   planted faults, whole table      21 of 21 active faults caught, 5 equivalent      ``make planted MUTANTS_PARALLEL=4
                                                                                     MUTANTS_JOBS=2``, 5333e41
   lint, pin plan, register map,    pass                                             ``.ci/run``, 2971654
   documents
   shell netlist across images      one hash for the waveform, pulse and golden      ``make shell-check``, 9ab183d
                                    shells, 24,491 cells                             (Shell netlist across images)
   protocol models                  bridge 23,972,271 states, DMA 2,844,352 states,  ``make model``, cbb7a00 (Protocol model
                                    the old rules fail as intended                   runs)
   packing                          124 I/O, every port on its pin, waveform 58,935  ``make pack``, 2971654 (waveform) and
                                    logic cells (70 %), pulse 65,767 (78 %)          be290a3 (pulse)
   flash assembly and boot address  pass on the small design and on full-size        tests/tools/test_flash_image.py, and the
                                    images, the pulse slot of the full-size flash    full-size flash of fbb0269 (Flash
                                    holding a waveform image                         assembly and boot-address check)
   line coverage of the top-level   waveform 93.1 % (3,769 of 4,047 RTL lines),      ``make coverage``, e8f0b12
   testbench                        pulse 90.7 % (3,797 of 4,188)
   smoke test on the synthesized    waveform identifier test and a session with the  ``make netlist-smoke``, e8f0b12
   netlist                          arm and 2 events equal to the model, pulse
                                    identifier test
   four-state run (Icarus)          0 unknown values on 47 pins and 67 unit          ``make four-state``, 7452d6c and e8f0b12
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
   trigger-out latency                       19 or 20 samples in the FPGA, 419.9 to 436.2 ns with   tests/top and tests/top_pulse in
                                             an assumed 16-sample ADC pipeline, both images within  ``make test``, 2971654
                                             one sample of each other over realignments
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
   waveform  53,726 (121 % of the    47,121   139 (90 % of     16          ``make synth``, 9ab183d
             44,500 estimate)                 154)
   pulse     54,516 (112 % of the    43,529   159 (130 % of    96          ``make synth VARIANT=pulse``,
             48,800 estimate)                 122)                         be290a3
   ========= ======================= ======== ================ =========== ==========================

The place and route figures are those of the README as of commit e456bc3, and they are replaced at the release run. Every run used a shell lock, router2 and the static placer. The runs up to 92272a0 used the lock of abb19ff, and the run of e456bc3 the present lock of the shell placed alone (8a006e8), which is provisional (README, known issue 4). Hold had 0 violations in every routed run, and every clock crossing stayed within its bound, the largest ``sys_clk`` to ``proc_clk`` at 9.19 of 10 ns (a8e3b5e, seed 3).

.. table:: Place and route, as of commit e456bc3, routed maximum frequency in MHz

   ======== ========== ==================== ======= ======== =============================== ==================================
   Image    Site plan  Commit and seed      sys_clk proc_clk Other clocks                    Run
   ======== ========== ==================== ======= ======== =============================== ==================================
   target                                   100     80       140, 140, 125, 125
   waveform no         a8e3b5e, seed 1      81.5    79.8     met                             ``make seeds``
   waveform no         a8e3b5e, seed 2      84.9    82.1     met                             ``make seeds``
   waveform no         a8e3b5e, seed 3      86.3    83.9     met                             ``make seeds``
   waveform no         a8e3b5e, seed 4      77.3    81.2     met                             ``make seeds``
   waveform yes        9f26ef4, seed 1      81.8    80.6     met                             ``make pnr``
   waveform yes        e0ea07e, seed 2      85.2    71.2     met                             ``make pnr SEED=2``
   waveform yes        92272a0, seed 1      83.9    77.2     met                             ``make pnr``
   pulse    yes        9f26ef4, seed 1      78.0    64.9     met                             ``make synth pnr VARIANT=pulse
                                                                                             PNR_TIMEOUT=90m``
   pulse    yes        92272a0, seed 1      84.7    67.0     ``cap_l_clk`` 134.1, the others ``make pnr VARIANT=pulse
                                                             met                             PNR_TIMEOUT=90m``
   waveform yes        e456bc3, seed 1      63.2    78.8     met                             ``make synth pnr``
   ======== ========== ==================== ======= ======== =============================== ==================================

The seed 2 run of e0ea07e used the plan and flow of 9f26ef4. The other clocks are ``cap_l_clk``, ``cap_r_clk``, ``eth_rx_clk`` and ``eth_tx_clk``. The runs of a8e3b5e are recorded in Routed paths of the waveform image, those of 9f26ef4 to 92272a0 in Site plan of the variant's block RAMs and multipliers, and that of e456bc3 in Shell placed alone. The best ``sys_clk`` of any run was 99.1 MHz (142fe59, seed 2, without the lock, Routed paths of the waveform image), and no run met every clock.

Known issues
------------

The README's list of known issues holds every open item with its cause and figures, and each item stays there until it is resolved. Release 1.0 goes out with them.

.. table:: Known issues by area

   ============================================ ============== ===============================================================
   Area                                         README items   State
   ============================================ ============== ===============================================================
   timing closure of both images                1 to 5         Neither image meets every clock after place and route. The
                                                               waveform image misses ``sys_clk`` and the pulse image
                                                               ``sys_clk`` and ``proc_clk``, on more than three attempts,
                                                               and the shell lock is provisional.
   resources                                    6              LUT use is above the specification's estimates in both
                                                               images, and the pulse image uses more EBR than the
                                                               estimate's 122.
   limits of the release checks                 8, 10, 19      No image has been loaded into a device, the netlist event
                                                               test runs on the waveform netlist only, the four-state run
                                                               samples its controls once a nanosecond, and some reachable
                                                               lines have no top-level test.
   assumed figures and arguments                9, 12, 13, 14, Interface timing rests on assumed part figures, the protocol
                                                15             models leave out some cases, planted fault f001 and the
                                                               offset of the ``crossing4`` case rest on arguments made
                                                               by reading the code, and the waveform Poisson loss is not
                                                               resolved against the drain.
   behaviour stated as limits                   7, 11, 17      Listed in the User guide, Limits, with what a host does.
   known test misses                            16, 18         Strict xfail tests with their reasons.
   ============================================ ============== ===============================================================

Not run for these notes
-----------------------

These notes were written from the README and the run records. No full synthesis, place and route, rate run or flash assembly was run for them. The version constant was checked with the shell alone: ``make shell-check`` on the tree of the version change (a6c558d) gave one hash for the three shells, 24,774 cells, and ``make shell VARIANT=waveform`` on an export of the commit before it (1c7ab12) gave 24,783 cells with about 18,900 cells that differ by name or content (``tools/netlist_hash.py``). The committed shell lock names the shell netlist ``b4442f7c…`` of 8a006e8, while ``make shell VARIANT=waveform`` on the merge of these notes with that lock (fd287c9) gave the shell netlist ``d53e0109…`` of 24,833 cells. ``make pnr`` therefore refuses the committed lock on the release tree until ``make shell-place`` and ``make shell-lock`` write it again from the release shell. ``make flash`` has not been run with a routed pulse image.

The test suites were run on the merge of this release's documents with main (68ac902, ``python3 -m pytest -n 8 tests model/tests``, 659 s): 546 passed, 5 known misses, and 3 tests of tests/flow/test_site_plan.py failed. ``make site-plan-check`` stops on the same tree with ``site plan: port vpg_tag of variant_core has no landing group``, and the three tests fail the same way on exports of main (90f35d4) and of 1c7ab12, although the README's status gives the site plan check as passing.
