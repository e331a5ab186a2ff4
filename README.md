# snowpack-dpp

Firmware for a 16-channel, 80 Msps digitizer on an LFE5U-85F-8BG381 (speed grade 8, CABGA381). One SystemVerilog source builds two images on a common shell: a waveform recorder (`VARIANT=0`) and a pulse processor (`VARIANT=1`). The shell holds lane capture, the MAC, UDP and register bridge, the SDRAM event buffer, registers, clocks, flash and ADC setup. The host reaches the unit only through 32-bit registers and an event stream in UDP on the gigabit port.

Both images are built at full size and tested against the bit-exact reference model. The shell is synthesized once with the variant core as a black box, and both images link the same shell netlist. Both images place and route with the shell placed alone and locked, and the two routed shells are identical. The waveform image meets every clock on one of four seeds but not on the committed seed, and no pulse run meets every clock (see Known issues).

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
| `make full` | every full-size result from committed files, outside CI: the three netlists side by side, then every run that needs a netlist at once (`FULL_JOBS`, 12 by default; the nine place and route runs, coverage, netlist smoke tests, four-state runs, rate runs, the shell placed alone), then the checks that read the routed images |

Build products go to `build/`, which is never committed. Stages rebuild when the content of their inputs changes. Page 0's `build` register carries the first 8 hex digits of the checked-out commit, so every new commit synthesizes the shell and the variant core again, and a tree outside git must be given `BUILD_ID=<8 hex digits>`.

## Status

Figures below name the run and commit they come from. The test results are those of `.ci/run` on a clean clone of commit 9777bad with an empty HOME (2,734 s in all; the test step took 1,924 s), unless a line says otherwise. The place and route runs, the shell-alone run, the netlist smoke tests, the four-state run, the rate runs, the flash, placement and interface budget checks and the coverage are of `make full` on a clean clone of 7a52586, which ran to its end in 198 minutes (runs/closure.rst, section Both images after the size and route mends). The commits after 7a52586 add tests and change documents, run records and one comment in `pulse_listmode`; their images differ from those of 7a52586 in the build identifier only. The earlier runs of 458ffa9, f2d1c6f, 7449ab4 and ddffc44 are in runs/closure.rst.

| Item | State | Figure | Source |
|---|---|---|---|
| Lint, pin plan, register map, document and site plan checks | pass | | `.ci/run`, 9777bad |
| `make test` | pass | 633 passed, 3 known misses (strict xfail: a slip of one data lane alone; two tests of the channel-group estimate of `tools/floorplan.py`, item 5); among them the equivalence tests of the units changed in 7a52586 against their ddffc44 forms, each with a planted fault that it catches (item 23) | `.ci/run`, 9777bad |
| Planted faults | pass | 26 rows, 21 active faults caught (4 in constraints and flow settings, 3 in the pulse RTL, 2 in the discriminator loop), 5 equivalent | `.ci/run`, 9777bad; runs/planted_faults.rst, runs/planted_resets.rst |
| Shell netlist across images | pass | waveform, pulse and golden shells one hash (25,488 cells) | `make shell-check` in `.ci/run`, 9777bad, and in `make full`, 7a52586 |
| Synthesis of the waveform image | pass | 53,289 LUT4 (carry cells counted twice, 120 % of the 44,500 estimate), 47,130 FF, 139 EBR (90 % of 154), 16 multipliers; shell 15,005 LUT4 and 12,128 FF, variant core 38,284 LUT4 | `make synth` in `make full`, 7a52586 |
| Synthesis of the pulse image | pass | 56,015 LUT4 (115 % of the 48,800 estimate; 56,201 at ddffc44, 54,463 at f2d1c6f), 47,600 FF, 159 EBR (130 % of 122), 96 multipliers; variant core 41,010 LUT4 | `make synth VARIANT=pulse` in `make full`, 7a52586 |
| Packing for the device | pass | 124 I/O, every port on its pin; waveform 58,956 logic cells (70 %), pulse 68,990 (82 %) | `make pack` in `.ci/run`, 9777bad |
| Links between units | pass in simulation | event stream over a credit link (2 relays each way, 16-word receiver FIFO); register bus with 4-bit tags and three register stages each way, late answers dropped and counted in `stale_answers` (R17); settings crossed once per group of four channels; timestamps through one register per group and per channel; one trigger-out OR register per side (R13); list mode as four 32-bit words per event through an 8:1 merge per side and a 2:1 merge | tests/common/test_link_credit.py, tests/top/test_top_link_resets.py (R14), tests/top/test_top_late_answer.py (R17), tests/pulse/test_pulse_merge.py; runs/links.rst |
| Units at a third of margin, out of context | not met for `wave_core` and `pulse_channel` | discriminator 130.4 MHz, restorer 118.2, `pulse_channel` 101.8 against 107 (116.1 at ddffc44), `pulse_registers` 181.4 against 133 (7a52586); trapezoid 133.1, histogram 145.6, list mode 167.3 and 178.5; `lane_side` 191.1, 194.1 and 180.1 MHz on seeds 1 to 3 against 187; `wave_registers` 186.6 against 133; `wave_core` 96.1 `proc_clk` and 130.7 `sys_clk` against 107 and 133, on the coincidence's admission and the builder's abort | `make ooc` and `make capture-timing`, d223724, be290a3, 31ce310, 07d9e40, ddffc44, 7a52586; runs/unit_timing.rst, runs/unit_timing_pulse.rst, runs/closure.rst, runs/lane_override.rst |
| Shell placed alone in its regions | timing not met | ddffc44 shell, seed 1 (run 36): `sys_clk` 109.5 of 115 MHz, `cap_l_clk` 154.3 of 161, every other raised target met (`proc_clk` 133.7 of 92, `cap_r_clk` 180.6, `eth_rx_clk` 168.5, `eth_tx_clk` 154.7), hold 0, 13 of 27,560 constrained cells one tile outside their region, 11.3 min; seeds 2 and 3 stalled in the placer; `make full` of 7a52586, whose shell is that of ddffc44, gave the same run again | `make shell-place`, ddffc44; runs/shell_alone.rst |
| Site plan of the variant's block RAMs and multipliers (R16) | applied by default | `make site-plan-check` 0 errors (eight whole pulse groups in each half); waveform plan 144 blocks, pulse plan 244; the check fails on the regions of 3973940 and on each bad input of tests/cases/flow | `.ci/run`, 458ffa9; runs/site_plan.rst |
| Place and route, waveform image, seeds 1 to 4 | every clock met on seed 3; not met on the committed seed | `sys_clk` 104.4, 99.0, 101.3 and 95.5 of 100 MHz; `proc_clk` 73.1, 81.0, 86.0 and 79.9 of 80; `cap_l_clk`, `cap_r_clk`, `eth_rx_clk` and `eth_tx_clk` met on every seed (lowest `cap_r_clk` 142.3 of 140, `eth_tx_clk` 143.2 of 125); the golden image on seed 1 has the figures of the waveform image | `make full` on a clean clone of 7a52586, with the lock and the site plan; runs/closure.rst |
| Place and route, pulse image, seeds 1 to 4 | timing not met; seeds 2 to 4 not routed | seed 1: `sys_clk` 96.1 of 100 MHz, `proc_clk` 52.4 of 80, every other clock met (`cap_r_clk` 143.1 of 140, `eth_tx_clk` 143.6 of 125); seeds 2 to 4 stopped by `PNR_TIMEOUT` after 3 h with the router's overuse rising (item 2); 68,990 logic cells placed (82 % of the device) | `make full` on a clean clone of 7a52586; runs/closure.rst |
| Hold | met | 0 violations in the six routed runs (waveform seeds 1 to 4, golden seed 1, pulse seed 1) | same runs |
| Clock crossings in the routed design | within bounds | every pair of constraints/crossings.csv in the six routed runs; largest `sys_clk` to `proc_clk`, 7.23 of 10 ns (waveform, seed 4) | same runs |
| Shell placement lock | applied by default | `constraints/shell_lock.csv`, 29,169 cells of shell-alone run 36 with the shell netlist hash, written with `tools/shell_lock.py write` because `make shell-lock` refuses a run with cells outside their region; a lock of another shell netlist is refused (seen after a one-line shell change, tests/flow/test_shell_place.py) | ddffc44; runs/shell_alone.rst |
| Shell placement across the two images | pass | 29,169 of 29,169 shell cells on the same BEL in the routed waveform and pulse images of seed 1 | `make placement-check` in `make full`, 7a52586; runs/closure.rst |
| Flash assembly and boot-address check (R1) | pass | `make flash` with the routed waveform, golden and pulse images of seed 1: waveform at 0x000000 and golden at 0x200000 boot to 0x400000, the pulse image at 0x400000 boots to 0x000000, jump table at 0xFFFF00 to 0x200000, every slot read back with `ecpunpack` (6 runs), golden and waveform slots differ in 2 configuration lines, smallest slot margin 318,516 bytes (pulse); the check fails on an `ecpmulti` chain | `make flash` in `make full`, 7a52586; tests/tools/test_flash_image.py; runs/flash.rst, runs/closure.rst |
| Interface timing budgets | routed, one budget under zero | seed 1 of both images of 7a52586, written to doc/gen/io_budget.rst: flash MISO setup -0.14 ns in the pulse image (0.50 ns in the waveform image, item 10); ADC lane eye +/- 0.33 ns, RGMII transmit skew 0.37 ns, RGMII receive 0.45 ns (falling edge, 18-tap input delay), SDRAM write hold 1.95 ns, ADC SPI read hold 9.57 ns, trigger-out 46.94 ns; clock tree pips at nextpnr's 50 ps default | `make io-budget` in `make full`, 7a52586; runs/io_budget.rst |
| Reference model tests and figures | pass | energy, pile-up, re-arm and loss figures | runs/model_figures.rst |
| Protocol models | pass | bridge 23,972,271 states, DMA 2,844,352 states; old rules fail as intended | `make model`, cbb7a00; runs/models.rst |
| Sustained rate, waveform, 800 triggers/s, 16 channels, 4,096 samples | met | periodic: 0 lost, 106.19 and 106.37 MB/s of UDP payload (coincident and staggered); Poisson: 30 of 383 lost (7.83 %; model 9.12 % with the longest drain measured at the pins, 509 us); written plus lost equals offered, no partial event | `make rate` in `make full`, 7a52586; runs/rate.rst; drain and model loss `tests/top/measure_figures.py`, 2e5dd81, runs/measured_figures.rst |
| Sustained rate, pulse, 250,000 counts/s on 16 channels, list mode | met | 20 ms periodic: 80,000 of 80,000 written, 65.43 MB/s of UDP payload; Poisson 0 lost, 3,297 merged by pile-up; 5 ms runs with all 16 histograms dumped in mid-run: 0 list-mode events lost (912.6 us periodic, 865.2 us Poisson dump time) | `make rate-pulse` in `make full`, 7a52586; runs/rate_pulse.rst |
| Trigger-out latency (R9, R13) | met in simulation | 19 or 20 samples in the FPGA through one OR register per side and one LUT before the I/O register; 412.5 to 450.0 ns (33 to 36 samples) at any phase of the converter's sample clock, from its sampling edge of the first sample at which the fast filter reaches the threshold, with the converter model's 16-sample pipeline; measured 421.9 to 436.5 ns at phases of 0.3 to 9.1 ns, both images within one sample of each other over realignments | `test_trigger_out_latency_of_both_images` (tests/top_pulse), ddffc44; runs/measured_figures.rst; range over every phase in Specification, Timestamps and latencies |
| Line coverage of the top-level testbench | met | waveform 95.0 % (4,226 of 4,448 RTL lines), pulse 92.4 % (4,307 of 4,660) | `make coverage` on the clean clone of 7a52586 (96 passed, 1 known miss; inside `make full` 1 test failed on the 900 s build limit of the loaded machine); runs/coverage.rst |
| Smoke test on the synthesized netlist | pass | waveform: identifier test and a session with the arm and 2 events equal to the model (2 passed, 3,531 s); pulse: identifier test (1 passed, 2,948 s), both with about 25 jobs on the machine | `make netlist-smoke-images` in `make full`, 7a52586; runs/netlist_smoke.rst |
| Four-state run (Icarus) | pass | 0 unknown values on 47 pins and the listed unit handshakes after the reset, each image with a session, the arm and one pulse per side | `make four-state` in `make full`, 7a52586 (4 passed, 2,716 s); runs/four_state.rst |
| Build identifier | 1.0 | page 0 `variant` bits 31:16 read 0x0100, `build` the first 8 hex digits of the commit | tests/tools, tests/top in `.ci/run`, 9777bad |

## Known issues

Each item stays here until it is resolved. Targets are those of the requirements and are not eased.

1. **The committed seed does not meet every clock after place and route.** `make full` on a clean clone of 7a52586, with the lock and the site plan, routed the waveform image on seeds 1 to 4 and the pulse image on seed 1 (runs/closure.rst, section Both images after the size and route mends). Waveform seed 3 met every clock (`sys_clk` 101.3, `proc_clk` 86.0 MHz); seed 1, the committed seed, reached 104.4 and 73.1, seed 2 99.0 and 81.0, seed 4 95.5 and 79.9. Against the runs before the port-level mends on the same seeds (f2d1c6f) seed 1 gained `sys_clk` (89.9) and lost `proc_clk` (81.4), and seed 2 gained `proc_clk` (79.1) and lost `sys_clk` (104.4). The `proc_clk` path of every waveform seed is the coincidence's admission copy of item 6, and the `sys_clk` paths lie in the shell or run from the core's reset and abort registers to the builder and the waveform page. The committed seed stays 1, because the golden image and the flash check were run on it; a change of seed needs the golden image routed again on the new one.
2. **The pulse image misses `sys_clk` and `proc_clk` on the committed seed and did not route on the three other seeds.** On 7a52586 seed 1 routed with `sys_clk` 96.1 and `proc_clk` 52.4 MHz, every other clock met; against f2d1c6f on the same seed `sys_clk` rose from 85.8 and `proc_clk` fell from 80.1. Its `proc_clk` path is channel 10's restorer, `y23` to `step`, with 16.70 ns of route in 19.10 and one hop of 9.77 ns between cells two tiles apart, in tiles no fuller than the device average; the cause of that detour was not found. Its `sys_clk` path runs from the page port's address through the pulse page's status decode and the status bridge back to `pg_valid`. The routers of seeds 2 to 4 did not converge (lowest overuse 167, 241 and 3 wires, rising again to tens of thousands) and were stopped by `PNR_TIMEOUT` after 3 hours, so no pulse run meets every clock. The image places 68,990 logic cells (82 % of the device) against 69,404 on ddffc44 and 65,714 on f2d1c6f.
3. **The shell lock comes from a shell-alone run with 13 cells outside their regions.** The shell of ddffc44 was placed alone on seeds 1 to 3 (runs/shell_alone.rst, runs 36 to 38); seeds 2 and 3 stalled in the placer and only seed 1 routed. It left 13 of 27,560 constrained cells one tile outside their region, so `make shell-lock` refuses it, and the lock was written from it with `tools/shell_lock.py write`. The cause of those cells and of the stalls was not found.
4. **The shell alone misses `sys_clk` at 15 % above the image's clock.** The lock's source run (ddffc44, seed 1) reached 109.5 of 115 MHz, on a path in the event path from the SDRAM controller's activate count to the event buffer's write FIFO, and `cap_l_clk` 154.3 of 161 (image 140) on the capture FIFO's write pointer (runs/shell_alone.rst).
5. **Two estimates of the channel groups disagree.** `tools/floorplan.py` counts whole channel groups in fixed runs of six multipliers from the outer edge and finds 7 and 6 on the committed regions, whose centre region reaches x 72, while the site plan's check, which places every group, finds eight in each half. `test_project_regions_keep_eight_groups_per_half_and_the_earlier_ones_did_not` (tests/flow/test_shell_place.py) and `test_document_table_is_current` (tests/flow/test_floorplan.py) are strict xfails for that reason, and doc/gen/floorplan.rst still holds the table of the earlier regions.
6. **`wave_core` and `pulse_channel` miss their third of margin out of context.** `wave_core` reaches 96.1 MHz in `proc_clk` against 107 and 130.7 in `sys_clk` against 133 at 31ce310. Its `proc_clk` path takes a channel's freed flag into the admission copies of the coincidence, the path that limits `proc_clk` on every waveform seed of 7a52586, and fixing it needs a cycle of look-ahead in the specification and the model together (runs/closure_paths.rst); the `sys_clk` path is the builder's abort into its unread count. `pulse_channel` reaches 101.8 MHz at 7a52586 (116.1 at ddffc44), because the head's mark of `pulse_events` now comes from the tails block RAM, whose output reaches the divider's load in one cycle (9.82 ns); its restorer reaches 118.2 MHz.
7. **LUT use is above the specification's estimates, and the pulse image is still larger than before the port-level mends.** The waveform image synthesizes to 53,289 LUT4 (120 % of 44,500) and the pulse image to 56,015 (115 % of 48,800) at 7a52586, carry cells counted twice. The pulse image was 54,463 before the mends (f2d1c6f), 58,259 after them (7449ab4) and 56,201 at ddffc44, and it places 68,990 logic cells against 65,714 at f2d1c6f. Most of the rest is the energy ring and copy of `pulse_events`, which lets each pulse take its own energy sample (16 distributed RAMs of 16 x 4 per channel), and the run-start registers of the shaper (runs/closure.rst, section Both images after the size and route mends). The pulse image uses 159 block RAMs against the estimate's 122, because each channel's event queue takes three.
8. **A slip of one data lane alone is not detected.** Only the frame lane's word and the capture FIFO fill are checked while running, so a slip of one data lane without the frame lane goes unflagged until the next realignment (known miss in tests/top).
9. **Four-state run, limits:** `make four-state` runs the full top-level testbench of both images in Icarus, but it samples the 114 listed controls once a nanosecond, so an unknown level shorter than 1 ns is not seen, and data buses are not checked. A first monitor that reacted to every change saw `prod_valid[0]` and `prod_abort[0]` unknown for zero time just after the first event of the waveform run; the cause was not traced (runs/four_state.rst). The run takes 6 to 11 minutes per image and is outside CI.
10. **Interface timing misses the flash MISO setup in the pulse image and rests partly on assumed figures.** Every budget of the timing budgets document takes the routed paths of the waveform and pulse images of 7a52586 (seed 1, lock and site plan) and the pad and I/O logic figures of the speed grade 8 Trellis timing database (`make io-budget`, runs/io_budget.rst). The flash MISO setup misses by 0.14 ns in the pulse image (0.50 ns in the waveform image, 7.5 ns on the assumed figures), because 4 to 5 ns of route lie at both ends of the loop and its routes, unlike the shell's placement, are not locked, so they change with each image's routing; the miss takes the assumed USRMCLK delay at the upper end of its range. The other smallest margins are the ADC lane eye (+/- 0.33 ns), RGMII transmit skew (0.37 ns) and RGMII receive setup at the falling edge (0.45 ns). RGMII receive now has a DELAYG of 18 taps on every data and control input, derived from the routed clock insertion. Still assumed: the part figures of the PHY, SDRAM, flash and converters, the DELAYG and DELAYF tap step, the USRMCLK delay, the falling-edge figures of IDDRX1F, and every pip of the primary clock tree, the edge clocks and the pad wires, which nextpnr gives 50 ps without device data. The receive delay was derived from those default figures, so a slower tree lowers its hold margin one for one, and the falling edge has none left at 0.55 ns more. The flash chip select and the ADC SPI input pass a LUT before or after their register and keep assumed figures. The ECP5 behavioral models assume the IDDRX2F bit order, the DELAYF direction and the PLL phase direction from public behaviour.
11. **Release items not run in full:** No image has been loaded into a device. `make full` ran to its end on a clean clone of 7a52586 and failed: the routed images miss their clocks (items 1 and 2), `floorplan-check` fails on item 5, `shell-place` finds the 13 cells of item 3 outside their regions, the coverage build of one pulse test passed its 900 s limit on the loaded machine (the coverage was then made alone on the same clone), and the flash MISO budget misses (item 10). The smoke test on the synthesized netlist runs the event test on the waveform netlist only, because that test speaks the waveform registers; the pulse netlist runs the identifier test. The block RAM model `sim/ecp5/DP16KD.v` was written here from the mapping that yosys uses and is checked only through those netlist runs.
12. **Behaviour the documents state as limits:** the receive soft reset and `phy_control.reset` cannot be cleared over the network (only a power-up or reboot ends them); a unit reset and an image select in one request shorten the PROGRAMN pulse, so hosts send image select alone; a flash clock divider of 0 breaks the MISO budget although the register allows it; session tokens restart with a new image; a stream packet still taking words at a transmit reset is lost without a number, while the packets that the reset flushes or cuts keep theirs and leave a gap; a changed stream destination in mid-packet can give one packet a bad IPv4 checksum; the first two samples of a run are dropped and two stale samples follow a stopped capture FIFO, because the samples enter the variant core one cycle after the run flag; a histogram dump starts only when no list-mode event waits in the list-mode FIFO, so above the producer's capacity a dump can wait without end.
13. **Protocol models leave out** response duplication, CRC collisions, malformed requests, burst reads and power cycles, and two replay rules are not reached at the model's size (runs/models.rst). The RTL of both protocol units was first written while the models were running and then reconciled with them.
14. **Planted fault f001 is marked equivalent** on a cycle-by-cycle argument made by reading the code (runs/planted_f001.rst), not by a formal proof.
15. **The waveform Poisson loss is not resolved against the drain.** The RTL lost 8.1 % (standard error 0.9 %) at 76ed543; the model gives 9.12 % (standard error 0.09 %) with 509 us and 8.54 % with 479 us, the longest and shortest drains of a full event measured at the pins while the link streams, for any pretriggers (479.3 to 508.8 us, 2e5dd81). Telling the two apart would take about 20 hours of simulation (runs/rate.rst, runs/measured_figures.rst).
16. **The trigger offset of the `crossing4` case is dead logic.** In `wave_channel` a trigger in the cycle of `crossing4` sets the CFD time invalid and starts the time search whenever the window is open, and the search overwrites the offset in the cycle that it validates the time. The value formed for that case (`offset_crossing`) therefore never reaches a record, and no test can fail when its minus one is left out: tests/wave passed all 17 tests with that fault planted. The argument rests on reading the code, as that of f001 does, not on a formal proof. The second place of a channel's record queue, the other gap found with a8e3b5e, is now covered by `test_second_record_waits_behind_a_searching_head` (tests/wave).
17. **The late-answer test holds the supervisor.** A pause of the sample clock cannot make a page answer after the bus timeout while the supervisor works as specified, because a stopped clock is seen within 2,048 cycles and the read then ends with status 2. `test_top_late_answer.py` therefore holds the supervisor's loss inputs during its 50 us pause, which stands for a supervisor window longer than the bus timeout (Design review, R17).
18. **Lines no top-level test reaches:** the pulse image is 2.4 points above the 90 % line target (7a52586), and most uncovered lines that a test could reach (the flash window in the pulse image, register reads, coincidence and alignment retry cases) have no top-level test yet (runs/coverage.rst).
19. **The abandon of a request on a lost receive FIFO is no longer reached.** Since the receive reset is held off while a request is answered, the receive frame FIFO is held in mid-request only by a unit reset, which resets the bridge and the protocol logic with it. The abandon in `net_bridge` and the return of `net_control` to idle when the FIFO is lost are therefore unreachable, so a planted fault in them would be equivalent. This rests on reading the code.
20. **Limits of the port-level tests and mends of 7449ab4.** The test of causes recorded during recovery powers the converters down while running and sets both soft resets during that recovery; a stopped sample clock with a soft reset in its wait is not tested on its own. The edge-clock restart is tested at the recovery from a stopped sample clock, not at a capture soft reset, and run and capture_ready after a loss are read in the waveform image only (the shell netlist is the same in both). The receive-buffer test reaches the one-word window of the commit cycle only with the testbench's clock rates and frame gap, and the stable flag is checked with the stability wait shortened to 20 us, so its first millisecond is not checked. The power-up reset rests on the configuration value of one flip-flop, seen in the netlist and the cell model only. The MDIO input is taken on the `sys_clk` edge that raises MDC, with no synchronizer and no row in the timing budgets. The marker's wait for the variant core rests on two windows (31 cycles after a disarm and 32 quiet cycles of the pulse merge) that were derived by reading the stage counts, not proved. Pulses whose events are not complete when `run` falls are dropped without a count, as Channel processing states.
21. **Limits of the override and size mends of ddffc44.** After a reset of the capture domain the trainer's delays read zero while each DELAYF keeps its taps until the next training, so an override before the first training after that reset steps from a wrong start. The DELAYF behaviour the override relies on (DIRECTION 0 adds delay, a step at the falling edge of MOVE) is that of the project's simulation model; no vendor description of the ports was found in the public documentation searched (runs/lane_override.rst). The unit test of the override drives one side, and the top-level tests override the frame lane and one data lane per side. The energy copy flags of `pulse_events` sit in distributed RAM that a reset does not clear and rely on its configuration value of zero; the old and new forms of the unit gave the same outputs on random stimulus over 4 million cycles on 8 seeds in a comparison testbench that is not committed, because it needs the old RTL. Whether a port-level mend made the worst paths of 7449ab4 longer was judged from the diff and the fan-outs of the 7449ab4 netlist; f2d1c6f was not synthesized again to compare (runs/closure.rst). `pulse_core` and `pulse_histogram` were not timed out of context, and the pulse page's status valid is still formed from the port's request without a register.
22. **One CI run placed the lock test design differently from this machine.** In the CI run of 12946fd the static placer put the shell cells of `tests/cases/flow/lock_pairs.sv` (seed 1) on other sites than every run here with the same yosys and nextpnr, netlist and seed, whatever the thread count, load or processor count, so `test_lock_gives_a_constant_input_of_a_locked_register_to_m` found a site free that it expected taken and failed. The cause was not found. The test now sets that site itself (d70dbeb), but the images' layout figures and the lock assume that a run repeats on the same inputs and seed, which was seen on this machine only (runs/shell_lock.rst, section The lock test design in CI).
23. **Limits of the equivalence tests of 7a52586.** The tests in tests/pulse and tests/wave compare the ddffc44 forms kept in `tests/cases/before` with the present units cycle by cycle, each on one fixed seed in two-state Verilator. Outputs are the same only when a setting changes at least 4 cycles (discriminator) or 8 cycles (pulse channel) after `run` falls, because the settings registered in the channel take a new value a cycle later while the last samples of a run are still in the pipeline; a weight changed 4 cycles after `run` fell gave one event of the ending run another energy. A count clear in the cycle of an event's last word drops that event from `written` in the ddffc44 form and counts it in the present one, and a histogram dump that meets an update or clear of its channel can read a bin at another cycle; the interface leaves both orders free. The test of the dump permission replaces the shaping channels of both `pulse_core` forms by a source of histogram updates, with no reset, list-mode traffic or refused dump, and the stand-ins in `tests/pulse/histogram_source.sv` carry the module names `pulse_channel_before` and `pulse_settings_before`, which are also the names of the kept ddffc44 forms of those units, so the two files must never be built together.
