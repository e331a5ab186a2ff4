# snowpack-dpp

Firmware for a 16-channel, 80 Msps digitizer on an LFE5U-85F-8BG381 (speed grade 8, CABGA381). One SystemVerilog source builds two images on a common shell: a waveform recorder (`VARIANT=0`) and a pulse processor (`VARIANT=1`). The shell holds lane capture, the MAC, UDP and register bridge, the SDRAM event buffer, registers, clocks, flash and ADC setup. The host reaches the unit only through 32-bit registers and an event stream in UDP on the gigabit port.

Both images are built at full size and tested against the bit-exact reference model. The shell is synthesized once with the variant core as a black box, and both images link the same shell netlist. Neither image meets every clock after place and route yet (see Known issues).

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

Figures below name the run and commit they come from. The test results are those of `.ci/run` on a clean clone of commit 2971654 with an empty HOME (631 s in all; the commits after it change only the README and run records), unless a line says otherwise. The shell changed in 9ab183d (the register bus with tags and fixed stages, and a reset copy for every unit), after the place and route runs below, which are of abb19ff and a8e3b5e. The pulse image changed in c4e6f17 after its last place and route.

| Item | State | Figure | Source |
|---|---|---|---|
| Lint, pin plan, register map and document checks | pass | | `.ci/run`, 2971654 |
| `make test` | pass | 484 passed, 4 known misses (strict xfail: a slip of one data lane alone; stream packets held back by register traffic; two pulse top-level tests after a phase step during the first training, item 17) | `python3 -m pytest -n 8 tests model/tests`, 9ab183d |
| Register bus tags and stages (R17) | pass in the unit tests | a page that answers in the cycle after its `pg_valid` ends the access with `rb_ready` in cycle 7 after `rb_valid` (cycle 4 before); late answers are dropped and counted in `stale_answers`; `reg_decoder` alone 198.1 MHz against the 133 of a third of margin | tests/top_units, tests/common, 9ab183d; runs/links.rst |
| Planted faults | pass | 13 of 13 active faults caught (4 in constraints and flow settings, 3 in the pulse RTL), 1 equivalent | `.ci/run`, 2971654; runs/planted_faults.rst |
| Shell netlist across images | pass | waveform, pulse and golden shells one hash, 24,491 cells (23,387 at 2971654) | `make shell-check`, 9ab183d; runs/shell_netlist.rst |
| Synthesis of the waveform image | pass | 53,726 LUT4 (carry cells counted twice, 121 % of the 44,500 estimate), 47,121 FF, 139 EBR (90 % of 154), 16 multipliers; shell 14,421 LUT4 and 11,678 FF, variant core 39,305 LUT4 (53,216 LUT4 and 46,289 FF at 2971654, shell 14,036) | `make synth`, 9ab183d |
| Synthesis of the pulse image | pass | 54,516 LUT4 (112 % of the 48,800 estimate), 43,529 FF, 159 EBR (130 % of 122), 96 multipliers; variant core 40,480 LUT4 | `make synth VARIANT=pulse`, be290a3; runs/unit_timing_pulse.rst |
| Test suites with 8 workers | 3 flow tests fail | 573 passed, 2 known misses (strict xfail: a slip of one data lane alone; a peak delay lowered with a pulse in flight); test_shell_place.py::test_project_regions_keep_eight_groups_per_half_and_the_earlier_ones_did_not, test_floorplan.py::test_document_table_is_current and test_site_plan.py::test_committed_plans_and_landing_pass fail, as they do on a git archive of main at 3475d20 (the present regions keep 6 whole channel groups per half, and three planned blocks lie in shell_centre) | `python3 -m pytest -n 8 tests model/tests` on the merge of 3475d20 into 766ca14, 543 s |
| Planted faults, whole table | pass | 21 of 21 active faults caught, 5 equivalent | `make planted MUTANTS_PARALLEL=4 MUTANTS_JOBS=2`, 5333e41 |
| Packing for the device | pass | 124 I/O, every port on its pin; waveform 58,935 logic cells (70 %, 2971654), pulse 65,767 (78 %, be290a3) | `make pack`, 2971654 and be290a3 |
| Place and route, waveform image, four seeds with the shell lock | timing not met | a8e3b5e, seeds 1 to 4: `sys_clk` 81.5, 84.9, 86.3 and 77.3 of 100 MHz; `proc_clk` 79.8, 82.1, 83.9 and 81.2 of 80 (met on seeds 2 to 4); `cap_l_clk`, `cap_r_clk`, `eth_rx_clk` and `eth_tx_clk` met on every seed | `make seeds`, a8e3b5e; runs/closure_paths.rst |
| Place and route, waveform image, seed 1 without the lock | timing not met | 4153c18: `sys_clk` 93.0 of 100 MHz, `cap_l_clk` 136.5 of 140; `proc_clk` 81.1, `cap_r_clk` 165.8, `eth_rx_clk` 146.4 and `eth_tx_clk` 162.8 met (a7529da: `sys_clk` 84.5, `proc_clk` 84.3; 1cfced9: `sys_clk` 97.9, `proc_clk` 78.5); the far route of trigger-out fits its cycle in all three | `make synth pnr VARIANT=waveform SHELL_LOCK=`, 4153c18; runs/closure_paths.rst |
| Place and route, waveform image with the site plan | timing not met | lock and site plan: 9f26ef4 seeds 1 and 2 `sys_clk` 81.8 and 85.2 MHz, `proc_clk` 80.6 (met) and 71.2; 92272a0 (the committed plan) seed 1 `sys_clk` 83.9, `proc_clk` 77.2; the other clocks met in every run; hold 0 | `make pnr`, 9f26ef4, e0ea07e and 92272a0; runs/site_plan.rst |
| Best routed figure of `sys_clk` | not met | 99.1 MHz (142fe59, seed 2, unlocked); no run met every clock | runs/closure.rst, runs/closure_paths.rst, runs/shell_lock.rst |
| Hold | met | 0 violations in every routed run | same runs |
| Clock crossings in the routed design | within bounds | every pair of constraints/crossings.csv in every routed run; largest `sys_clk` to `proc_clk`, 9.19 of 10 ns (a8e3b5e, seed 3) | same runs |
| Place and route, pulse image | routed with the site plan, timing not met | seed 1, lock and site plan: 9f26ef4 `sys_clk` 78.0 of 100 MHz, `proc_clk` 64.9 of 80, the other clocks met, router2 at 0 overused wires at iteration 109; 92272a0 (the committed plan) `sys_clk` 84.7, `proc_clk` 67.0, `cap_l_clk` 134.1 of 140, the other clocks met, 0 overused at iteration 83; hold 0 and every crossing within its bound in both. Without the plan the same netlist's overuse rose again after iteration 9, as on every earlier tree (0f03902 to 357faab) | `make synth pnr VARIANT=pulse`, 9f26ef4 and 92272a0; runs/site_plan.rst, runs/pulse_place_route.rst |
| Site plan of the variant's block RAMs and multipliers (R16) | applied by default | `make site-plan-check` 0 errors on the present regions (right half eight whole pulse groups, left nine); waveform plan 144 blocks, pulse plan 246; every block on its planned site after routing in every run with the plan; the check fails on the regions of 3973940 (six pulse groups in the right half) and on each bad input of tests/cases/flow | `make site-plan-check`, tests/flow/test_site_plan.py; runs/site_plan.rst |
| Shell placed alone in its regions | timing not met | 8a006e8, the site plan's landing tiles: placed and routed in 5.7 min, every cell in its region; `sys_clk` 62.1 of 115, `cap_l_clk` 154.4 and `cap_r_clk` 160.0 of 161; `proc_clk` 100.2 of 92, `eth_rx_clk` 158.0 and `eth_tx_clk` 162.3 of 144; hold 0, every crossing within its bound | `make shell-place`, 8a006e8; runs/shell_alone.rst |
| Shell placement lock | provisional, applied by default | `constraints/shell_lock.csv`, 27,011 cells of the shell-alone run of 8a006e8, shell netlist `b4442f7c…`; waveform image of e456bc3 with it and the site plan, seed 1: 27,011 of 27,011 shell cells on their shell-alone BEL, 6,648 variant cells inside shell regions, `sys_clk` 63.2 and `proc_clk` 78.8 MHz, the other clocks met; a lock of another shell netlist is refused (seen after a one-line change of the shell) | `make shell-lock`, 8a006e8; `make synth pnr`, e456bc3; runs/shell_alone.rst |
| Placement regions | shell placed | seven shell regions, 52 to 64 % of their LUT4 sites in use; 8 whole channel groups per half outside them; the full images take the shell's placement from the lock | `make floorplan-check` for both images; runs/shell_alone.rst |
| Flash assembly and boot-address check (R1) | pass on the small design and on full-size images | slots, boot addresses, golden flag and jump table checked with `ecpunpack`; the check fails on an `ecpmulti` chain; the full-size flash of fbb0269 held a waveform image in the pulse slot, and the golden image of 0f03902 differs from the waveform image in one LUT | tests/tools/test_flash_image.py in `make test`; runs/flash.rst |
| Reference model tests and figures | pass | energy, pile-up, re-arm and loss figures | runs/model_figures.rst |
| Protocol models | pass | bridge 23,972,271 states, DMA 2,844,352 states; old rules fail as intended | `make model`, cbb7a00; runs/models.rst |
| Sustained rate, waveform, 800 triggers/s, 16 channels, 4,096 samples | met | periodic: 0 lost, 106.2 MB/s of UDP payload; Poisson: 8.1 % lost (model 8.95 % with the specification's 500 us drain); written plus lost equals offered, no partial event | `tests/rate/run_rate.py` on the RTL of 76ed543; runs/rate.rst |
| Sustained rate, pulse, 250,000 counts/s on 16 channels, list mode | met | periodic: 400,000 of 400,000 written in 100 ms, 64.9 MB/s of UDP payload; Poisson: no loss but the 4.0 % that the slope filter merges; every event equal to the model's; a dump of all 16 histograms in mid-run loses no event (914 us periodic, 865 us Poisson) | `make rate-pulse` on be290a3 and the 100 ms runs on e50ff83; runs/rate_pulse.rst |
| Interface timing budgets | routed, no budget under zero | smallest margins: ADC lane eye +/- 0.33 ns, flash MISO setup 0.38 ns, RGMII transmit skew 0.37 ns, RGMII receive 0.45 ns (falling edge, 18-tap input delay), SDRAM write hold 1.95 ns, trigger-out 46.94 ns (19 or 20 samples in the FPGA); clock tree pips at nextpnr's 50 ps default | `make io-budget IO_BUDGET_RUN=9913906` on the images of `make synth pnr SHELL_LOCK=`, 9913906; runs/io_budget.rst |
| Place and route of both images without the lock | timing not met | 9913906, seed 1, site plan: waveform `sys_clk` 87.1, `proc_clk` 71.7 MHz; pulse 86.1 and 62.8 (0 overused at router2 iteration 52, the first pulse route without the lock); the other clocks met, hold 0, every crossing within its bound | `make synth pnr SHELL_LOCK=`, 9913906; runs/io_budget.rst |
| Trigger-out latency (R9) | met in simulation | 19 or 20 samples in the FPGA, one OR register per side and one LUT before the I/O register; 419.75 to 432.65 ns over 9 pulses measured with an assumed 16-sample ADC pipeline (419.9 to 436.2 before), both images within one sample of each other over realignments | tests/top and tests/top_pulse, 37ee529; runs/closure_paths.rst |
| Discriminator re-arm | met | one trigger-out edge per long-tail pulse at the top level; the model's 882 crosses for 47 pulses become 44 | tests/top/test_top_rearm.py; runs/model_figures.rst |
| Line coverage of the top-level testbench | met | waveform 93.1 % (3,769 of 4,047 RTL lines), pulse 90.7 % (3,797 of 4,188) | `make coverage`, e8f0b12; runs/coverage.rst |
| Smoke test on the synthesized netlist | pass | waveform: identifier test and a session with the arm and 2 events equal to the model (1,871 us simulated in 247 s); pulse: identifier test | `make netlist-smoke`, e8f0b12; runs/netlist_smoke.rst |
| Four-state run (Icarus) | pass | 0 unknown values on 47 pins and 67 unit handshakes after the reset, waveform (373 s) and pulse (520 s), each with a session, the arm and one pulse per side | `make four-state`, 7452d6c and e8f0b12; runs/four_state.rst |

## Known issues

Each item stays here until it is resolved. Targets are those of the requirements and are not eased.

1. **The waveform image does not meet `sys_clk` after place and route.** No routed run has met every clock. On a8e3b5e with the shell lock every other clock is met on seeds 2 to 4, but `sys_clk` reaches only 77.3 to 86.3 MHz of 100 on the four seeds, and `proc_clk` 79.8 of 80 on seed 1, on the discriminator's baseline update. The best `sys_clk` was 99.1 MHz, on one unlocked seed of 142fe59. The worst `sys_clk` paths of a8e3b5e run from the network unit's stream count and the event buffer's read FIFO reset through 9 to 10 ns of route, in the frozen shell, and on seed 4 from the source end of a channel's settings copy (12.25 ns of route). Since 91fd3f3 the event stream runs over a credit link with relay registers, so that handshake no longer closes across the die (runs/links.rst). More than three attempts have missed `sys_clk`: the fixes at the cause of every path of the flat netlist, the registered variant boundary with the unit fixes (fbd1b6a), the placement regions (not legalised, item 3), the channel reset fan-out, read FIFO and lane slip (0f03902), two rounds of nine fixes at the ends of the long routes (142fe59, abb19ff), and the shell lock with the variant-only fixes of a8e3b5e, which met `proc_clk` on three seeds. The worst paths are routes of 3 to 12 ns between the parts of one path, because without regions the static placer spreads one channel over 100 to 160 tiles and places registers with a control set of their own far from their logic (runs/closure.rst, runs/closure_paths.rst, runs/waveform_placement.png). Out of context `wave_core` reaches 91.1 MHz in `proc_clk` and 114.5 in `sys_clk` at a8e3b5e (100.0 and 107.4 at abb19ff), short of the 107 and 133 that a third of margin asks, its worst path the discriminator's baseline update. The landing registers of the channel settings (d770249) did not shorten the settings nets and add about 1,170 flip-flops, and they are still in the tree.
2. **The pulse image misses `sys_clk` and `proc_clk`.** It routed only with the site plan, on seed 1 of 9f26ef4 (`sys_clk` 78.0, `proc_clk` 64.9 MHz) and of 92272a0 (84.7 and 67.0, and `cap_l_clk` 134.1), both with the shell lock (runs/site_plan.rst). Without the plan, router2's count of overused wires falls for 5 to 10 iterations and then rises again, on every tree and seed tried and on the same netlist (runs/pulse_place_route.rst, runs/shell_lock.rst, runs/site_plan.rst). Its worst `proc_clk` paths are a channel's event queue control, whose slice logic lies 30 to 40 tiles apart, and the list-mode grant into a channel's event queue (12.8 ns of route each), and `sys_clk` fails on the shell's stream count as in the waveform image or on the register port into the pulse registers. Only one pulse seed has been routed, the shell placement check has not compared two routed images, and `make flash` has not been run with the routed pulse image (the full-size flash of fbb0269 held a waveform image in the pulse slot, runs/flash.rst).
3. **Placement regions are applied to the shell alone.** The heap placer places the shell with the stub core in its regions in 5 to 13 minutes, after the region script settles every packer cluster across two regions, which the heap placer otherwise retries without end (runs/shell_alone.rst). The full images take the shell's placement from the lock. With regions on the full image the static placer's legaliser ran 87 minutes without finishing and the heap placer stopped after about 75 minutes (runs/floorplan.rst); those runs were made before the cluster fix and were not repeated, so `REGIONS=on` stays off by default.
4. **The shell alone misses `sys_clk` and both capture clocks at 15 % above the image's clocks, so the lock is provisional.** Run 7 of runs/shell_alone.rst (8a006e8) reached `sys_clk` 62.1 of 115 MHz, as runs 5 and 6 did, on the register bus path from the decoder's page-3 request through both capture sides' decoding, and run 4 73.0 MHz on the event stream's ready and pop across the die; both links are being rebuilt in other changes (`rtl/top/reg_decoder.sv`, `rtl/net/net_stream.sv`, the stream side of `rtl/sdram/event_dma.sv`), and a side register tried in `capture_regs` broke a register read of `tests/capture`. `cap_l_clk` (154.4) and `cap_r_clk` (160.0) missed 161 MHz on the capture FIFO's full flag, having met it in runs 3 and 6. The final lock must be written again with `make shell-lock` once those changes land.
5. **The shell lock can lower some clocks.** The locked waveform runs of 0f03902 and abb19ff reached `cap_r_clk` 149 to 153 MHz against 162 to 173 unlocked, and locked seed 2 of abb19ff `proc_clk` 65.6 MHz against 76.4 unlocked (runs/shell_lock.rst). The locked runs of a8e3b5e met `cap_r_clk` at 148.3 to 171.8 MHz. A change of the shell netlist makes the lock stale, because one changed constant renamed 5,155 of 22,816 shell cells (runs/shell_netlist.rst); nextpnr then stops with the stale cells listed. The shell of 9ab183d differs from the lock's source, so the committed lock is stale until it is written again from a routed image of the new shell. The placement regions have no pattern for the stream link's cells (`stream_link.`).
6. **LUT use is above the specification's estimates.** The waveform image synthesizes to 53,726 LUT4 (121 % of 44,500) and the pulse image to 54,698 (112 % of 48,800) at 9ab183d, carry cells counted twice. One pulse channel took 1,193 LUT4 and 395 carry cells at ee5d530, 1,983 with carry counted twice, against 1,800 (Unit timing of the pulse channel). The pulse image uses 161 block RAMs against the estimate's 122, because each channel's event queue takes three.
7. **A slip of one data lane alone is not detected.** Only the frame lane's word and the capture FIFO fill are checked while running, so a slip of one data lane without the frame lane goes unflagged until the next realignment (known miss in tests/top).
8. **Four-state run, limits:** `make four-state` runs the full top-level testbench of both images in Icarus, but it samples the 114 listed controls once a nanosecond, so an unknown level shorter than 1 ns is not seen, and data buses are not checked. A first monitor that reacted to every change saw `prod_valid[0]` and `prod_abort[0]` unknown for zero time just after the first event of the waveform run; the cause was not traced (runs/four_state.rst). The run takes 6 to 11 minutes per image and is outside CI.
9. **Interface timing rests partly on assumed figures.** Every budget of the timing budgets document now takes the routed paths of the waveform and pulse images of 9913906 (seed 1, site plan, no lock, before the merge of the shell-alone placement and the present lock) and the pad and I/O logic figures of the speed grade 8 Trellis timing database, and no budget is under zero (`make io-budget`, runs/io_budget.rst). The smallest margins are the ADC lane eye (+/- 0.33 ns), the flash MISO setup (0.38 ns in the pulse image, 7.5 ns on the assumed figures, because of 4 to 5 ns of route at both ends of the loop), RGMII transmit skew (0.37 ns) and RGMII receive setup at the falling edge (0.45 ns). RGMII receive now has a DELAYG of 18 taps on every data and control input, derived from the routed clock insertion. Still assumed: the part figures of the PHY, SDRAM, flash and converters, the DELAYG and DELAYF tap step, the USRMCLK delay, the falling-edge figures of IDDRX1F, and every pip of the primary clock tree, the edge clocks and the pad wires, which nextpnr gives 50 ps without device data. The receive delay was derived from those default figures, so a slower tree lowers its hold margin one for one, and the falling edge has none left at 0.55 ns more. The flash chip select and the ADC SPI input pass a LUT before or after their register and keep assumed figures. No seed other than 1 has been read. The ECP5 behavioral models assume the IDDRX2F bit order, the DELAYF direction and the PLL phase direction from public behaviour.
10. **Release items not run yet:** No image has been loaded into a device. The smoke test on the synthesized netlist runs the event test on the waveform netlist only, because that test speaks the waveform registers; the pulse netlist runs the identifier test. The block RAM model `sim/ecp5/DP16KD.v` was written here from the mapping that yosys uses and is checked only through those netlist runs.
11. **Behaviour the documents state as limits:** the receive soft reset cannot be cleared over the network (only a power-up or reboot ends it); a unit reset and an image select in one request shorten the PROGRAMN pulse, so hosts send image select alone; a flash clock divider of 0 breaks the MISO budget although the register allows it; session tokens restart with a new image; a stream packet cut by a transmit reset is lost without moving the stream position; a changed stream destination in mid-packet can give one packet a bad IPv4 checksum; the first two samples of a run are dropped and two stale samples follow a stopped capture FIFO, because the samples enter the variant core one cycle after the run flag; a histogram dump starts only when no list-mode event waits in the list-mode FIFO, so above the producer's capacity a dump can wait without end.
12. **Protocol models leave out** response duplication, CRC collisions, malformed requests, burst reads and power cycles, and two replay rules are not reached at the model's size (runs/models.rst). The RTL of both protocol units was first written while the models were running and then reconciled with them.
13. **Planted fault f001 is marked equivalent** on a cycle-by-cycle argument made by reading the code (runs/planted_f001.rst), not by a formal proof.
14. **The waveform Poisson loss is not resolved against the drain.** The RTL lost 8.1 % (standard error 0.9 %) at 76ed543; the model gives 8.95 % with the specification's 500 us drain and 8.39 % with 470 us. Telling the two apart would take about 20 hours of simulation, and the RTL's own drain was not measured (runs/rate.rst).
15. **The trigger offset of the `crossing4` case is dead logic.** In `wave_channel` a trigger in the cycle of `crossing4` sets the CFD time invalid and starts the time search whenever the window is open, and the search overwrites the offset in the cycle that it validates the time. The value formed for that case (`offset_crossing`) therefore never reaches a record, and no test can fail when its minus one is left out: tests/wave passed all 17 tests with that fault planted. The argument rests on reading the code, as that of f001 does, not on a formal proof. The second place of a channel's record queue, the other gap found with a8e3b5e, is now covered by `test_second_record_waits_behind_a_searching_head` (tests/wave).
16. **Link and late-answer tests.** `tests/common/test_link_credit.py` fails until `rtl/common/link_credit.sv` exists. A pause of the sample clock cannot make a page answer after the bus timeout while the supervisor works as specified, because a stopped clock is seen within 2,048 cycles and the read then ends with status 2. `test_top_late_answer.py` therefore holds the supervisor's loss inputs during its 50 us pause, which stands for a supervisor window longer than the bus timeout (Design review, R17).
17. **A peak delay lowered in mid-run can hold back the next pulse's energy.** Channel processing gives every pulse the peak delay in force at its `pcross`, but `pulse_events` takes energies in queue order and compares the head's due sample with a 12-bit sample count. When a later pulse falls due before the pulse ahead of it, its due sample has passed by the time it reaches the head, and it waits until the count comes round 4,096 samples later. `test_peak_delay_lowered_with_a_pulse_in_flight` (tests/pulse) is a listed miss: with the delay lowered from 400 to 100 between two pulses 220 samples apart the channel wrote 1 event where the model gives 2. A host that lowers the peak delay disarms first. A raised delay, and every change between pulses, match the model (`test_settings_changed_in_mid_run`).
18. **Lines no top-level test reaches:** the pulse image is 0.7 points above the 90 % line target, and most uncovered lines that a test could reach (the flash window in the pulse image, register reads, coincidence and alignment retry cases) have no top-level test yet. Only the MDIO frames got one (runs/coverage.rst).
19. **The abandon of a request on a lost receive FIFO is no longer reached.** Since the receive reset is held off while a request is answered, the receive frame FIFO is held in mid-request only by a unit reset, which resets the bridge and the protocol logic with it. The abandon in `net_bridge` and the return of `net_control` to idle when the FIFO is lost are therefore unreachable, so a planted fault in them would be equivalent. This rests on reading the code.
