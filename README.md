# snowpack-dpp

Firmware for a 16-channel, 80 Msps digitizer on an LFE5U-85F-8BG381 (speed grade 8, CABGA381). One SystemVerilog source builds two images on a common shell: a waveform recorder (`VARIANT=0`) and a pulse processor (`VARIANT=1`). The shell holds lane capture, the MAC, UDP and register bridge, the SDRAM event buffer, registers, clocks, flash and ADC setup. The host reaches the unit only through 32-bit registers and an event stream in UDP on the gigabit port.

Both images are built at full size and tested against the bit-exact reference model. The shell is synthesized once with the variant core as a black box, and both images link the same shell netlist. Both images place and route with the shell placed alone and locked, and the two routed shells are identical. No run meets every clock yet: the best waveform run met `sys_clk` and missed `proc_clk` by 0.9 MHz (see Known issues).

## Documents

The design is described in `doc/` (start at `doc/index.rst`): user guide, release notes, specification, interface (registers and protocols), data formats, channel processing, units and internal interfaces, clock and reset plan, pin and bank plan, floorplan, timing budgets, protocol models and the design review table. Run records are in `runs/`.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | the design: `common` (clock crossings and the credit link), `top`, `capture`, `net`, `sdram`, `chan` (shared discriminator), `waveform`, `pulse`, `variant` (the registered boundary of the variant core), `gen` (generated register package) |
| `regs/` | one description per register page; `tools/regmap.py` generates `rtl/gen/regmap_pkg.sv` and `doc/gen/registers.rst` |
| `constraints/` | pin plan (`pins.csv`, generated `snowpack.lpf`), clock and crossing tables, placement regions (`regions.csv`), seed |
| `sim/` | behavioral models: ECP5 primitives (`sim/ecp5`), ADC, SDRAM, RGMII PHY and host, flash (`sim/models`) |
| `tb/` | top-level testbenches of both images and the rate testbenches |
| `model/` | bit-exact Python reference model (`snowpack_model`) and the Murphi protocol models (`model/murphi`) |
| `tests/` | pytest suites that build and run the testbenches; `tests/cases` holds inputs written here, `tests/mutants` the planted-fault table |
| `tools/`, `mk/` | flow scripts and make fragments |

## Building and testing

The test command, which CI runs, is:

    make test

It runs every pytest suite in `tests/` and `model/tests` in parallel (pytest, pytest-xdist, PyYAML and numpy; Verilator 5 and Icarus Verilog 13). `.ci/run` installs what it needs, then runs `make lint`, `make pins-check`, `make regmap-check`, `make docs-check`, `make site-plan-check` and `make test`, synthesizes both images and the golden shell beside the tests, runs `make shell-check`, packs both images and runs `make planted`.

| Target | What it does |
|---|---|
| `make lint` | Verilator `--lint-only -Wall` over the RTL with the primitive models |
| `make synth VARIANT=waveform` (or `pulse`) | yosys `read_slang` and `synth_ecp5 -nowidelut` of the shell (variant core as a black box) and of the variant core, linked without optimization across the boundary; utilization against the specification's estimates |
| `make shell-check` | builds the shell as for the waveform, pulse and golden images and compares a hash of their cells, parameters and connections |
| `make pack` | `nextpnr-ecp5 --pack-only` with the LPF |
| `make pnr`, `make seeds` | full place and route (router2, static placer) on the committed seed, or on it and three others, with the clock, hold and crossing summary; a run that has not ended after `PNR_TIMEOUT` (3 h) fails; the shell lock `constraints/shell_lock.csv` is applied by default (`SHELL_LOCK=` places without it, `REGIONS=on SHELL_LOCK=` applies the placement regions instead), and so is the site plan of the image's block RAMs and multipliers (`SITE_PLAN=` places without it); a run with the plan fails when a block is off its site |
| `make flash` | assembles the configuration flash from the routed images packed with `ecppack --bootaddr` and checks every slot with `ecpunpack` (outside CI) |
| `make shell-place` | places and routes the shell alone with a stub core in the shell regions (heap placer, 6 threads), its stub registers at the landing sites, timed about 15 % above the image's clocks, and reports every clock, the region fill and the run time (outside CI) |
| `make shell-lock` | runs `make shell-place` and writes `constraints/shell_lock.csv` from it with the shell netlist hash; fails after writing when a target was missed (outside CI) |
| `make site-plan`, `make site-plan-check` | writes the site plan of an image from its netlist and the landing tiles of the variant core's ports; checks the committed plans and landing tiles against the device, the regions and the lock, including eight whole channel groups per half (R16) |
| `make placement-check` | places and routes both images with the lock on the committed seed and compares the BEL of every shell cell (outside CI) |
| `make model` | the Murphi models of the register bridge and the event DMA (rumur, outside CI, about 6 minutes) |
| `make rate`, `make rate-pulse` | long Verilator runs of the event path at 800 triggers/s, and of the list-mode path at 250,000 counts/s per channel (outside CI) |
| `make planted` | plants every fault of `tests/mutants/faults.yaml` in a copy and requires that its check catches it |
| `make coverage` | every test of `tests/top` and `tests/top_pulse` with Verilator line coverage, and a table of the RTL lines hit per file and image in `build/coverage/table.rst`; fails under 90 % of an image or when a file of an image has no data (outside CI, about 10 minutes) |
| `make netlist-smoke VARIANT=waveform` (or `pulse`) | writes the synthesized netlist as Verilog and runs the smoke tests of `tests/top/test_top_smoke.py` on it with the cell models installed with yosys, read in place (outside CI) |
| `make netlist-smoke-break VARIANT=waveform` | the identifier test on a copy of the netlist with one LUT of the identifier read path inverted, which must fail |
| `make four-state` | the top-level testbench of both images in Icarus Verilog with a session, an arm and one pulse per side; no pin and no listed handshake between units may be unknown from 1 us after the system reset (outside CI, 6 to 11 minutes per image) |
| `make four-state-break` | the four-state run on a copy of `rtl/` whose flash chip select has no reset, which must fail |
| `make full` | every full-size result from committed files, outside CI |

Build products go to `build/`, which is never committed. Stages rebuild when the content of their inputs changes. Page 0's `build` register carries the first 8 hex digits of the checked-out commit, so every new commit synthesizes the shell and the variant core again, and a tree outside git must be given `BUILD_ID=<8 hex digits>`.

## Status

Figures below name the run and commit they come from. The test results are those of `.ci/run` on a clean clone of commit 458ffa9 with an empty HOME (1,092 s in all), unless a line says otherwise. `.ci/run` passed again on clean clones of f3b430b (1,163 s) and f2d1c6f (1,067 s, the lock of the shell placed alone, its regions, site plans and landing tiles); the commits after f2d1c6f change only the README, the documents, run records and the placement pictures. The place and route runs of both images are of 458ffa9, on the committed seed and three others, with the site plan and without the shell lock (see Known issues 1 to 4).

| Item | State | Figure | Source |
|---|---|---|---|
| Lint, pin plan, register map, document and site plan checks | pass | | `.ci/run`, 458ffa9 |
| `make test` | pass | 583 passed, 4 known misses (strict xfail: a slip of one data lane alone; a peak delay lowered with a pulse in flight; two tests of the channel-group estimate of `tools/floorplan.py`, item 5) | `.ci/run`, 458ffa9 |
| Planted faults | pass | 26 rows, 21 active faults caught (4 in constraints and flow settings, 3 in the pulse RTL, 2 in the new discriminator loop), 5 equivalent | `.ci/run`, 458ffa9; runs/planted_faults.rst, runs/planted_resets.rst |
| Shell netlist across images | pass | waveform, pulse and golden shells one hash | `make shell-check` in `.ci/run`, 458ffa9 |
| Synthesis of the waveform image | pass | 52,886 LUT4 (carry cells counted twice, 119 % of the 44,500 estimate), 45,946 FF, 139 EBR (90 % of 154), 16 multipliers; shell 14,836 LUT4 and 12,007 FF, variant core 38,050 LUT4 | `make synth`, 458ffa9 |
| Synthesis of the pulse image | pass | 54,463 LUT4 (112 % of the 48,800 estimate), 45,546 FF, 159 EBR (130 % of 122), 96 multipliers; variant core 39,627 LUT4 | `make synth VARIANT=pulse`, 458ffa9 |
| Packing for the device | pass | 124 I/O, every port on its pin; waveform 58,529 logic cells (69 %), pulse 65,714 (78 %) | `make pack` in `.ci/run`, 458ffa9 |
| Links between units | pass in simulation | event stream over a credit link (2 relays each way, 16-word receiver FIFO); register bus with 4-bit tags and three register stages each way, late answers dropped and counted in `stale_answers` (R17); settings crossed once per group of four channels; timestamps through one register per group and per channel; one trigger-out OR register per side (R13); list mode as four 32-bit words per event through an 8:1 merge per side and a 2:1 merge | tests/common/test_link_credit.py, tests/top/test_top_link_resets.py (R14), tests/top/test_top_late_answer.py (R17), tests/pulse/test_pulse_merge.py; runs/links.rst |
| Units at a third of margin, out of context | not met for `wave_core` | discriminator 132.0 MHz (121.1 before), restorer 116.9, trapezoid 133.1, histogram 145.6, list mode 167.3 and 178.5, `pulse_channel` 118.3 against 107; `wave_core` 96.5 `proc_clk` and 138.0 `sys_clk` against 107 and 133 (91.1 and 114.5 at 3973940), on the coincidence's per-channel control | `make ooc`, d223724, be290a3, 4153c18; runs/unit_timing.rst, runs/unit_timing_pulse.rst, runs/closure_paths.rst |
| Shell placed alone in its regions | timing not met | f2d1c6f regions, seed 1 (run 27): placed and routed in 4.3 min, `sys_clk` 106.7 of 115 MHz, every other raised target met (`proc_clk` 136.9 of 92, capture 167.4 and 178.3 of 161, Ethernet 169.4 and 160.0 of 144), hold 0, 6 of 27,236 constrained cells one tile outside their region; best `sys_clk` of a shell-alone run 113.8 (b6e1a72, run 13); eleven runs stalled in the legaliser before the capture regions were widened | `make shell-place`; runs/shell_alone.rst |
| Site plan of the variant's block RAMs and multipliers (R16) | applied by default | `make site-plan-check` 0 errors (eight whole pulse groups in each half); waveform plan 144 blocks, pulse plan 244; the check fails on the regions of 3973940 and on each bad input of tests/cases/flow | `.ci/run`, 458ffa9; runs/site_plan.rst |
| Place and route, waveform image, four seeds | timing not met | `sys_clk` 94.8, 95.7, 91.3 and 90.3 of 100 MHz; `proc_clk` 83.7, 80.1, 82.6 and 81.3 of 80 (met on every seed); `cap_l_clk`, `cap_r_clk`, `eth_rx_clk` and `eth_tx_clk` met on every seed | `make pnr SHELL_LOCK=` on seeds 1 to 4, 458ffa9; runs/closure.rst |
| Place and route, pulse image, four seeds | timing not met | routed on every seed; `sys_clk` 91.5, 92.3, 84.9 and 81.1 of 100 MHz; `proc_clk` 84.7, 79.3, 85.4 and 88.0 of 80 (met on seeds 1, 3 and 4); `cap_l_clk` 137.1 of 140 on seed 3; every other clock met on every seed | `make pnr VARIANT=pulse SHELL_LOCK=` on seeds 1 to 4, 458ffa9; runs/closure.rst |
| Hold | met | 0 violations in all eight runs | same runs |
| Clock crossings in the routed design | within bounds | every pair of constraints/crossings.csv in all eight runs; largest `proc_clk` to `sys_clk`, 6.46 of 10 ns (waveform, seed 3) | same runs |
| Shell placement lock | applied by default | `constraints/shell_lock.csv`, 28,859 cells of shell-alone run 27 with the shell netlist hash, written with `tools/shell_lock.py write` because `make shell-lock` refuses a run with cells outside their region; a lock of another shell netlist is refused (seen after a one-line shell change, tests/flow/test_shell_place.py) | f2d1c6f; runs/shell_alone.rst |
| Place and route with the lock of the shell placed alone | timing not met | f2d1c6f: waveform seed 1 `sys_clk` 89.9, `proc_clk` 81.4 MHz; waveform seed 2 `sys_clk` 104.4 (met, the first run to meet it), `proc_clk` 79.1; pulse seed 1 `sys_clk` 85.8, `proc_clk` 80.1, `eth_tx_clk` 124.7 of 125; every other clock met, hold 0, every crossing within its bound; about 14 minutes per image; seeds 3 and 4 and pulse seeds 2 to 4 not run | `make synth pnr`, f2d1c6f; runs/closure.rst |
| Shell placement across the two images | pass | 28,859 of 28,859 shell cells on the same BEL in the routed waveform and pulse images of f2d1c6f, seed 1 | `tools/placement_compare.py` on those runs; runs/closure.rst |
| Flash assembly and boot-address check (R1) | pass | `make flash` with the routed waveform, golden and pulse images of f2d1c6f (seed 1, the shell lock): waveform at 0x000000 and golden at 0x200000 boot to 0x400000, the pulse image at 0x400000 boots to 0x000000, jump table at 0xFFFF00 to 0x200000, every slot read back with `ecpunpack` (6 runs), golden and waveform slots differ in 40 configuration lines; the check fails on an `ecpmulti` chain | `make flash`, f2d1c6f; tests/tools/test_flash_image.py; runs/flash.rst |
| Interface timing budgets | routed, no budget under zero | smallest margins: ADC lane eye +/- 0.33 ns, flash MISO setup 0.38 ns, RGMII transmit skew 0.37 ns, RGMII receive 0.45 ns (falling edge, 18-tap input delay), SDRAM write hold 1.95 ns, trigger-out 46.94 ns; clock tree pips at nextpnr's 50 ps default | `make io-budget IO_BUDGET_RUN=9913906` on the images of `make synth pnr SHELL_LOCK=`, 9913906; runs/io_budget.rst |
| Reference model tests and figures | pass | energy, pile-up, re-arm and loss figures | runs/model_figures.rst |
| Protocol models | pass | bridge 23,972,271 states, DMA 2,844,352 states; old rules fail as intended | `make model`, cbb7a00; runs/models.rst |
| Sustained rate, waveform, 800 triggers/s, 16 channels, 4,096 samples | met | periodic: 0 lost, 106.2 MB/s of UDP payload; Poisson: 8.1 % lost (model 9.12 % with the longest drain measured at the pins, 509 us); written plus lost equals offered, no partial event | `tests/rate/run_rate.py` on the RTL of 76ed543; runs/rate.rst; short runs on the credit link, 91fd3f3: no loss, 106.2 and 106.3 MB/s; drain and model loss `tests/top/measure_figures.py`, d7b906c, runs/measured_figures.rst |
| Sustained rate, pulse, 250,000 counts/s on 16 channels, list mode | met | periodic: 400,000 of 400,000 written in 100 ms, 64.9 MB/s of UDP payload (e50ff83); with a dump of all 16 histograms in mid-run, 0 list-mode events lost in 5 ms runs (914 us periodic, 865 us Poisson dump time, be290a3) | `make rate-pulse`; runs/rate_pulse.rst |
| Trigger-out latency (R9, R13) | met in simulation | 19 or 20 samples in the FPGA through one OR register per side and one LUT before the I/O register; 419.5 to 432.9 ns from the converter's sampling edge of the first sample at which the fast filter reaches the threshold, with the converter model's 16-sample pipeline, both images within one sample of each other over realignments | `test_trigger_out_latency_of_both_images` (tests/top_pulse), d26a9c1; runs/measured_figures.rst |
| Line coverage of the top-level testbench | met | waveform 93.1 % (3,769 of 4,047 RTL lines), pulse 90.7 % (3,797 of 4,188) | `make coverage`, e8f0b12, not run again on 458ffa9; runs/coverage.rst |
| Smoke test on the synthesized netlist | pass | waveform: identifier test and a session with the arm and 2 events equal to the model; pulse: identifier test | `make netlist-smoke`, e8f0b12, not run again on 458ffa9; runs/netlist_smoke.rst |
| Four-state run (Icarus) | pass | 0 unknown values on 47 pins and 67 unit handshakes after the reset, each image with a session, the arm and one pulse per side | `make four-state`, 458ffa9 (4 passed, 729 s); runs/four_state.rst |
| Build identifier | 1.0 | page 0 `variant` bits 31:16 read 0x0100, `build` the first 8 hex digits of the commit | tests/tools, tests/top in `.ci/run`, 458ffa9 |

## Known issues

Each item stays here until it is resolved. Targets are those of the requirements and are not eased.

1. **No run meets every clock after place and route.** On 458ffa9, with the links, the site plan and no lock, the waveform image met every clock but `sys_clk` on all four seeds, which reached 90.3 to 95.7 MHz of 100, and the pulse image reached 81.1 to 92.3 MHz (runs/closure.rst, section Both images with the links and the site plan). Every worst `sys_clk` path but one starts at a shell register that the unlocked placer put 40 to 90 tiles from the logic it drives: the reset copies of the event buffer and the SDRAM controller, read as synchronous resets inside their logic, and the right capture side's control. Those registers belong to shell regions that only the shell-alone placement applies, and no shell-alone run of this shell had legalised when these runs were made (item 3). The best routed `sys_clk` of any tree is 99.1 MHz (142fe59, seed 2, unlocked). The attempts before this structure are listed in runs/closure.rst and runs/closure_paths.rst; the links and the site plan raised `sys_clk` by 4 to 13 MHz over the locked runs of a8e3b5e and met `proc_clk` on every seed. With the lock of the shell placed alone (f2d1c6f) the shell paths leave the worst list. Waveform seed 2 met `sys_clk` at 104.4 MHz and missed `proc_clk` by 0.9 MHz on the coincidence's admission (item 6), so no run has met every clock yet. Seed 1 reached `sys_clk` 89.9 MHz in the waveform image and 85.8 in the pulse image on variant paths: the waveform page's write data to the coincidence's multiplicity register (10.73 ns of route) and the variant port's request to the pulse page's read select (9.83 ns of route), registers that the static placer put far from their page. `sys_clk` is therefore open, with the global page registers of the variant cores given the group stages of the settings tree, and the reset copies taken out of the shell's logic, as the next steps.
2. **The pulse image misses `sys_clk`, and `proc_clk`, `cap_l_clk` or `eth_tx_clk` on one run each.** It routed on all four seeds of 458ffa9 with the site plan and without the lock: `proc_clk` 84.7, 79.3, 85.4 and 88.0 of 80 MHz, `sys_clk` 81.1 to 92.3, `cap_l_clk` 137.1 of 140 on seed 3 (runs/closure.rst). With the lock of the shell placed alone (f2d1c6f, seed 1) it met `proc_clk` at 80.1 and missed `eth_tx_clk` by 0.3 MHz (124.7) and `sys_clk` at 85.8 MHz. The two-level list-mode merge took the list-mode nets out of the router's congestion (runs/unit_timing_pulse.rst, runs/pulse_place_route.rst), and without the site plan router2's overuse still stops falling. 
3. **The shell lock comes from a shell-alone run with six cells outside their regions.** After the last shell changes, eleven shell-alone runs stalled in the heap placer's legaliser on flip-flops of the right capture region with control sets of their own (runs/shell_alone.rst, runs 16 to 26). With the middle rectangle of each capture region three columns wider, seeds 1 and 2 legalised, and the lock was written from seed 1 (run 27) with `tools/shell_lock.py write`, because `make shell-lock` refuses a run with 6 of 27,236 constrained cells one tile outside their region; the cause of those six was not found. The four-seed runs of 458ffa9 in the table above were made before this lock, without one; seed 1 of each image of f2d1c6f was placed with it, and the two routed shells are identical.
4. **The shell alone misses `sys_clk` at 15 % above the image's clock.** The lock's source run reached 106.7 of 115 MHz, with every other raised target met, on the stream link's receiver ready inside the network region (9.4 ns, from the packetizer's word count through the receiver's ready and credit return to the packetizer's accept logic). The best shell-alone run of the merged tree reached 113.8 MHz (b6e1a72, run 13), from 62.1 on the tree of the earlier lock (runs/shell_alone.rst).
5. **Two estimates of the channel groups disagree.** `tools/floorplan.py` counts whole channel groups in fixed runs of six multipliers from the outer edge and finds 7 and 6 on the committed regions, whose centre region reaches x 72, while the site plan's check, which places every group, finds eight in each half. `test_project_regions_keep_eight_groups_per_half_and_the_earlier_ones_did_not` (tests/flow/test_shell_place.py) and `test_document_table_is_current` (tests/flow/test_floorplan.py) are strict xfails for that reason, and doc/gen/floorplan.rst still holds the table of the earlier regions.
6. **`wave_core` misses its third of margin out of context.** It reaches 96.5 MHz in `proc_clk` against 107 (91.1 at 3973940) and 138.0 in `sys_clk` against 133 at 4153c18. The worst path takes each channel's settled flag into the 16 admission copies of the coincidence, and fixing it needs a cycle of look-ahead in the specification and the model together (runs/closure_paths.rst). `pulse_channel` reaches 118.3 and its restorer 116.9 MHz, which meet 107.
7. **LUT use is above the specification's estimates.** The waveform image synthesizes to 52,886 LUT4 (119 % of 44,500) and the pulse image to 54,463 (112 % of 48,800) at 458ffa9, carry cells counted twice. One pulse channel took 1,193 LUT4 and 395 carry cells at ee5d530, 1,983 with carry counted twice, against 1,800 (Unit timing of the pulse channel). The pulse image uses 159 block RAMs against the estimate's 122, because each channel's event queue takes three.
8. **A slip of one data lane alone is not detected.** Only the frame lane's word and the capture FIFO fill are checked while running, so a slip of one data lane without the frame lane goes unflagged until the next realignment (known miss in tests/top).
9. **Four-state run, limits:** `make four-state` runs the full top-level testbench of both images in Icarus, but it samples the 114 listed controls once a nanosecond, so an unknown level shorter than 1 ns is not seen, and data buses are not checked. A first monitor that reacted to every change saw `prod_valid[0]` and `prod_abort[0]` unknown for zero time just after the first event of the waveform run; the cause was not traced (runs/four_state.rst). The run takes 6 to 11 minutes per image and is outside CI.
10. **Interface timing rests partly on assumed figures.** Every budget of the timing budgets document now takes the routed paths of the waveform and pulse images of 9913906 (seed 1, site plan, no lock, before the merge of the shell-alone placement and the present lock) and the pad and I/O logic figures of the speed grade 8 Trellis timing database, and no budget is under zero (`make io-budget`, runs/io_budget.rst). The smallest margins are the ADC lane eye (+/- 0.33 ns), the flash MISO setup (0.38 ns in the pulse image, 7.5 ns on the assumed figures, because of 4 to 5 ns of route at both ends of the loop), RGMII transmit skew (0.37 ns) and RGMII receive setup at the falling edge (0.45 ns). RGMII receive now has a DELAYG of 18 taps on every data and control input, derived from the routed clock insertion. Still assumed: the part figures of the PHY, SDRAM, flash and converters, the DELAYG and DELAYF tap step, the USRMCLK delay, the falling-edge figures of IDDRX1F, and every pip of the primary clock tree, the edge clocks and the pad wires, which nextpnr gives 50 ps without device data. The receive delay was derived from those default figures, so a slower tree lowers its hold margin one for one, and the falling edge has none left at 0.55 ns more. The flash chip select and the ADC SPI input pass a LUT before or after their register and keep assumed figures. No seed other than 1 has been read. The ECP5 behavioral models assume the IDDRX2F bit order, the DELAYF direction and the PLL phase direction from public behaviour.
11. **Release items not run yet:** No image has been loaded into a device. The smoke test on the synthesized netlist runs the event test on the waveform netlist only, because that test speaks the waveform registers; the pulse netlist runs the identifier test. The block RAM model `sim/ecp5/DP16KD.v` was written here from the mapping that yosys uses and is checked only through those netlist runs. `make placement-check` was not run as one target (the shell placement of the two routed images of f2d1c6f was compared with `tools/placement_compare.py`), and `make full` was not run from a clean clone.
12. **Behaviour the documents state as limits:** the receive soft reset and `phy_control.reset` cannot be cleared over the network (only a power-up or reboot ends them); a unit reset and an image select in one request shorten the PROGRAMN pulse, so hosts send image select alone; a flash clock divider of 0 breaks the MISO budget although the register allows it; session tokens restart with a new image; a stream packet still taking words at a transmit reset is lost without a number, while the packets that the reset flushes or cuts keep theirs and leave a gap; a changed stream destination in mid-packet can give one packet a bad IPv4 checksum; the first two samples of a run are dropped and two stale samples follow a stopped capture FIFO, because the samples enter the variant core one cycle after the run flag; a histogram dump starts only when no list-mode event waits in the list-mode FIFO, so above the producer's capacity a dump can wait without end.
13. **Protocol models leave out** response duplication, CRC collisions, malformed requests, burst reads and power cycles, and two replay rules are not reached at the model's size (runs/models.rst). The RTL of both protocol units was first written while the models were running and then reconciled with them.
14. **Planted fault f001 is marked equivalent** on a cycle-by-cycle argument made by reading the code (runs/planted_f001.rst), not by a formal proof.
15. **The waveform Poisson loss is not resolved against the drain.** The RTL lost 8.1 % (standard error 0.9 %) at 76ed543; the model gives 9.12 % (standard error 0.09 %) with 509 us and 8.55 % with 480 us, the longest and shortest drains of a full event measured at the pins while the link streams (479.9 to 508.7 us, d7b906c). Telling the two apart would take about 20 hours of simulation (runs/rate.rst, runs/measured_figures.rst).
16. **The trigger offset of the `crossing4` case is dead logic.** In `wave_channel` a trigger in the cycle of `crossing4` sets the CFD time invalid and starts the time search whenever the window is open, and the search overwrites the offset in the cycle that it validates the time. The value formed for that case (`offset_crossing`) therefore never reaches a record, and no test can fail when its minus one is left out: tests/wave passed all 17 tests with that fault planted. The argument rests on reading the code, as that of f001 does, not on a formal proof. The second place of a channel's record queue, the other gap found with a8e3b5e, is now covered by `test_second_record_waits_behind_a_searching_head` (tests/wave).
17. **The late-answer test holds the supervisor.** A pause of the sample clock cannot make a page answer after the bus timeout while the supervisor works as specified, because a stopped clock is seen within 2,048 cycles and the read then ends with status 2. `test_top_late_answer.py` therefore holds the supervisor's loss inputs during its 50 us pause, which stands for a supervisor window longer than the bus timeout (Design review, R17).
18. **A peak delay lowered in mid-run can hold back the next pulse's energy.** Channel processing gives every pulse the peak delay in force at its `pcross`, but `pulse_events` takes energies in queue order and compares the head's due sample with a 12-bit sample count. When a later pulse falls due before the pulse ahead of it, its due sample has passed by the time it reaches the head, and it waits until the count comes round 4,096 samples later. `test_peak_delay_lowered_with_a_pulse_in_flight` (tests/pulse) is a listed miss: with the delay lowered from 400 to 100 between two pulses 220 samples apart the channel wrote 1 event where the model gives 2. A host that lowers the peak delay disarms first. A raised delay, and every change between pulses, match the model (`test_settings_changed_in_mid_run`).
19. **Lines no top-level test reaches:** the pulse image is 0.7 points above the 90 % line target, and most uncovered lines that a test could reach (the flash window in the pulse image, register reads, coincidence and alignment retry cases) have no top-level test yet. Only the MDIO frames got one (runs/coverage.rst).
20. **The abandon of a request on a lost receive FIFO is no longer reached.** Since the receive reset is held off while a request is answered, the receive frame FIFO is held in mid-request only by a unit reset, which resets the bridge and the protocol logic with it. The abandon in `net_bridge` and the return of `net_control` to idle when the FIFO is lost are therefore unreachable, so a planted fault in them would be equivalent. This rests on reading the code.
