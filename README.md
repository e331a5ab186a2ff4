# snowpack-dpp

Firmware for a 16-channel, 80 Msps digitizer on an LFE5U-85F-8BG381 (speed grade 8, CABGA381). One SystemVerilog source builds two images on a common shell: a waveform recorder (`VARIANT=0`) and a pulse processor (`VARIANT=1`). The shell holds lane capture, the MAC, UDP and register bridge, the SDRAM event buffer, registers, clocks, flash and ADC setup. The host reaches the unit only through 32-bit registers and an event stream in UDP on the gigabit port.

Both images are built at full size and tested against the bit-exact reference model. The shell is synthesized once with the variant core as a black box, and both images link the same shell netlist. Neither image meets every clock after place and route yet (see Known issues).

## Documents

The design is described in `doc/` (start at `doc/index.rst`): specification, interface (registers and protocols), data formats, channel processing, units and internal interfaces, clock and reset plan, pin and bank plan, floorplan, timing budgets, protocol models and the design review table. Run records are in `runs/`.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | the design: `common` (clock crossings), `top`, `capture`, `net`, `sdram`, `chan` (shared discriminator), `waveform`, `pulse`, `variant` (the registered boundary of the variant core), `gen` (generated register package) |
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

It runs every pytest suite in `tests/` and `model/tests` in parallel (pytest, pytest-xdist, PyYAML and numpy; Verilator 5 and Icarus Verilog 13). `.ci/run` installs what it needs, then runs `make lint`, `make pins-check`, `make regmap-check`, `make docs-check` and `make test`, synthesizes both images and the golden shell beside the tests, runs `make shell-check`, packs both images and runs `make planted`.

| Target | What it does |
|---|---|
| `make lint` | Verilator `--lint-only -Wall` over the RTL with the primitive models |
| `make synth VARIANT=waveform` (or `pulse`) | yosys `read_slang` and `synth_ecp5 -nowidelut` of the shell (variant core as a black box) and of the variant core, linked without optimization across the boundary; utilization against the specification's estimates |
| `make shell-check` | builds the shell as for the waveform, pulse and golden images and compares a hash of their cells, parameters and connections |
| `make pack` | `nextpnr-ecp5 --pack-only` with the LPF |
| `make pnr`, `make seeds` | full place and route (router2, static placer) on the committed seed, or on it and three others, with the clock, hold and crossing summary; a run that has not ended after `PNR_TIMEOUT` (3 h) fails; the shell lock `constraints/shell_lock.csv` is applied by default (`SHELL_LOCK=` places without it, `REGIONS=on SHELL_LOCK=` applies the placement regions instead) |
| `make flash` | assembles the configuration flash from the routed images packed with `ecppack --bootaddr` and checks every slot with `ecpunpack` (outside CI) |
| `make placement-check` | places and routes both images with the lock on the committed seed and compares the BEL of every shell cell (outside CI) |
| `make model` | the Murphi models of the register bridge and the event DMA (rumur, outside CI, about 6 minutes) |
| `make rate`, `make rate-pulse` | long Verilator runs of the event path at 800 triggers/s, and of the list-mode path at 250,000 counts/s per channel (outside CI) |
| `make planted` | plants every fault of `tests/mutants/faults.yaml` in a copy and requires that its check catches it |
| `make full` | every full-size result from committed files, outside CI |

Build products go to `build/`, which is never committed. Stages rebuild when the content of their inputs changes.

## Status

Figures below name the run and commit they come from. The test results are those of `.ci/run` on a clean clone of commit 2971654 with an empty HOME (631 s in all; the commits after it change only the README and run records), unless a line says otherwise. The shell has not changed since abb19ff, whose shell netlist hash it keeps, and the waveform image not since a8e3b5e. The pulse image changed in c4e6f17 after its last place and route.

| Item | State | Figure | Source |
|---|---|---|---|
| Lint, pin plan, register map and document checks | pass | | `.ci/run`, 2971654 |
| `make test` | pass | 486 passed, 2 known misses (strict xfail: a slip of one data lane alone; stream packets held back by register traffic) | `.ci/run`, 2971654 |
| Planted faults | pass | 13 of 13 active faults caught (4 in constraints and flow settings, 3 in the pulse RTL), 1 equivalent | `.ci/run`, 2971654; runs/planted_faults.rst |
| Shell netlist across images | pass | waveform, pulse and golden shells one hash, 23,387 cells | `make shell-check` in `.ci/run`, 2971654; runs/shell_netlist.rst |
| Synthesis of the waveform image | pass | 53,216 LUT4 (carry cells counted twice, 120 % of the 44,500 estimate), 46,289 FF, 139 EBR (90 % of 154), 16 multipliers; shell 14,036 LUT4, variant core 39,180 | `make synth`, 2971654 |
| Synthesis of the pulse image | pass | 54,385 LUT4 (111 % of the 48,800 estimate), 42,717 FF, 161 EBR (132 % of 122), 96 multipliers; variant core 40,349 LUT4 | `make synth VARIANT=pulse`, 2971654 |
| Packing for the device | pass | 124 I/O, every port on its pin; waveform 58,935 logic cells (70 %), pulse 65,536 (78 %) | `make pack`, 2971654 |
| Place and route, waveform image, four seeds with the shell lock | timing not met | a8e3b5e, seeds 1 to 4: `sys_clk` 81.5, 84.9, 86.3 and 77.3 of 100 MHz; `proc_clk` 79.8, 82.1, 83.9 and 81.2 of 80 (met on seeds 2 to 4); `cap_l_clk`, `cap_r_clk`, `eth_rx_clk` and `eth_tx_clk` met on every seed | `make seeds`, a8e3b5e; runs/closure_paths.rst |
| Place and route, waveform image, seed 1 without the lock | timing not met | 4153c18: `sys_clk` 93.0 of 100 MHz, `cap_l_clk` 136.5 of 140; `proc_clk` 81.1, `cap_r_clk` 165.8, `eth_rx_clk` 146.4 and `eth_tx_clk` 162.8 met (a7529da: `sys_clk` 84.5, `proc_clk` 84.3; 1cfced9: `sys_clk` 97.9, `proc_clk` 78.5); the far route of trigger-out fits its cycle in all three | `make synth pnr VARIANT=waveform SHELL_LOCK=`, 4153c18; runs/closure_paths.rst |
| Best routed figure of `sys_clk` | not met | 99.1 MHz (142fe59, seed 2, unlocked); no run met every clock | runs/closure.rst, runs/closure_paths.rst, runs/shell_lock.rst |
| Hold | met | 0 violations in every routed run | same runs |
| Clock crossings in the routed design | within bounds | every pair of constraints/crossings.csv in every routed run; largest `sys_clk` to `proc_clk`, 9.19 of 10 ns (a8e3b5e, seed 3) | same runs |
| Place and route, pulse image | not routed | no run finished routing: router2's overuse stops falling after 5 to 10 iterations on every tree and seed tried (0f03902 to 357faab, with and without the lock) | runs/pulse_place_route.rst |
| Shell placement lock | applied by default, stale since ebfc292 | `constraints/shell_lock.csv`, 26,911 cells of the routed waveform image of abb19ff, seed 1; locked waveform seed 2: 0 moved (26,482 moved unlocked); pulse image: every shell cell bound before placement, and compared after placement only with the earlier lock of 0f03902 (0 moved); a perturbed lock fails the check | runs/shell_lock.rst |
| Placement regions | not placed | every region fits its cells on the packed netlist, but neither nextpnr placer legalised the full image with them | runs/floorplan.rst |
| Flash assembly and boot-address check (R1) | pass on the small design and on full-size images | slots, boot addresses, golden flag and jump table checked with `ecpunpack`; the check fails on an `ecpmulti` chain; the full-size flash of fbb0269 held a waveform image in the pulse slot, and the golden image of 0f03902 differs from the waveform image in one LUT | tests/tools/test_flash_image.py in `make test`; runs/flash.rst |
| Reference model tests and figures | pass | energy, pile-up, re-arm and loss figures | runs/model_figures.rst |
| Protocol models | pass | bridge 23,972,271 states, DMA 2,844,352 states; old rules fail as intended | `make model`, cbb7a00; runs/models.rst |
| Sustained rate, waveform, 800 triggers/s, 16 channels, 4,096 samples | met | periodic: 0 lost, 106.2 MB/s of UDP payload; Poisson: 8.1 % lost (model 8.95 % with the specification's 500 us drain); written plus lost equals offered, no partial event | `tests/rate/run_rate.py` on the RTL of 76ed543; runs/rate.rst |
| Sustained rate, pulse, 250,000 counts/s on 16 channels, list mode | met | periodic: 400,000 of 400,000 written in 100 ms, 64.9 MB/s of UDP payload; Poisson: no loss but the 4.0 % that the slope filter merges; every event equal to the model's | `make rate-pulse` and the 100 ms runs on e50ff83; runs/rate_pulse.rst |
| Trigger-out latency (R9) | met in simulation | 19 or 20 samples in the FPGA, one OR register per side and one LUT before the I/O register; 419.75 to 432.65 ns over 9 pulses measured with an assumed 16-sample ADC pipeline (419.9 to 436.2 before), both images within one sample of each other over realignments | tests/top and tests/top_pulse, 37ee529; runs/closure_paths.rst |
| Discriminator re-arm | met | one trigger-out edge per long-tail pulse at the top level; the model's 882 crosses for 47 pulses become 44 | tests/top/test_top_rearm.py; runs/model_figures.rst |

## Known issues

Each item stays here until it is resolved. Targets are those of the requirements and are not eased.

1. **The waveform image does not meet `sys_clk` after place and route.** No routed run has met every clock. On a8e3b5e with the shell lock every other clock is met on seeds 2 to 4, but `sys_clk` reaches only 77.3 to 86.3 MHz of 100 on the four seeds, and `proc_clk` 79.8 of 80 on seed 1, on the discriminator's baseline update. The best `sys_clk` was 99.1 MHz, on one unlocked seed of 142fe59. The worst `sys_clk` paths of a8e3b5e run from the network unit's stream count and the event buffer's read FIFO reset through 9 to 10 ns of route, in the frozen shell, and on seed 4 from the source end of a channel's settings copy (12.25 ns of route). More than three attempts have missed `sys_clk`: the fixes at the cause of every path of the flat netlist, the registered variant boundary with the unit fixes (fbd1b6a), the placement regions (not legalised, item 3), the channel reset fan-out, read FIFO and lane slip (0f03902), two rounds of nine fixes at the ends of the long routes (142fe59, abb19ff), and the shell lock with the variant-only fixes of a8e3b5e, which met `proc_clk` on three seeds. The worst paths are routes of 3 to 12 ns between the parts of one path, because without regions the static placer spreads one channel over 100 to 160 tiles and places registers with a control set of their own far from their logic (runs/closure.rst, runs/closure_paths.rst, runs/waveform_placement.png). Out of context `wave_core` reaches 96.5 MHz in `proc_clk` and 138.0 in `sys_clk` at 4153c18 (101.0 and 138.9 at a7529da, 91.1 and 114.5 at a8e3b5e), so `sys_clk` has its third of margin (133) and `proc_clk` misses 107. Its worst `proc_clk` paths are the discriminator's baseline update and the coincidence's next-state logic into the settled flags, which load 16 admission copies spread with the channels (96.5 to 100.3 MHz on 1cfced9 and 4153c18); the second needs a cycle of lookahead in the specification and the model, or fewer copies. The settings now cross once per group of four channels and the landing registers of d770249 are gone (3,808 to 2,464 flip-flops of settings), but the copies' registers are still pulled between the page, the channel and the coincidence, so their enable nets of 74 loads spanned 25 to 112 tiles in the unlocked run of 1cfced9. The worst `sys_clk` path of the unlocked runs of a7529da and 4153c18 is one net of the waveform page's write data into the settings beside the channels (10.4 to 11.5 ns of route), in a file that was not changed here.
2. **The pulse image does not route.** On every tree and seed tried, router2's count of overused wires falls for 5 to 10 iterations and then rises again, with and without the shell lock, so no routed pulse image and no clock figure of it exist (runs/pulse_place_route.rst, runs/shell_lock.rst). The area work and the event queues in block RAM took the packed image from 75,849 logic cells (90 %) with 1,887 distributed RAM write ports on 0f03902 to 64,743 (77 %) with 991 on 357faab (c4e6f17 then moved the queue's energies back to distributed RAM, not placed), which lowered the overuse but did not let it converge. The pulse image therefore has no placement picture, the shell placement check has compared its placed netlist only, and `make flash`, which now takes the routed pulse image for its pulse slot, cannot assemble the flash (the full-size flash of fbb0269 held a waveform image there, runs/flash.rst). The router's heat map of one locked run puts the remaining overuse in the lower middle of the die, two thirds of it on nets inside the channels and a quarter on the rest of the pulse core, led by the list-mode merge's grant and take signals, which reach every channel.
3. **Placement regions do not place on the full image.** The regions of `constraints/regions.csv` fit their cells with room on the packed netlist, and every nextpnr placer honours them on a small design, but on the full image the static placer's legaliser ran 87 minutes without finishing and the heap placer stopped with no legal position for a carry cell after about 75 minutes (runs/floorplan.rst, runs/closure.rst). The regions therefore stay off, and the lock and the regions cannot be applied together.
4. **The shell lock can lower some clocks.** The locked waveform runs of 0f03902 and abb19ff reached `cap_r_clk` 149 to 153 MHz against 162 to 173 unlocked, and locked seed 2 of abb19ff `proc_clk` 65.6 MHz against 76.4 unlocked (runs/shell_lock.rst). The locked runs of a8e3b5e met `cap_r_clk` at 148.3 to 171.8 MHz. A change of the shell netlist makes the lock stale, because one changed constant renamed 5,155 of 22,816 shell cells (runs/shell_netlist.rst); nextpnr then stops with the stale cells listed. The trigger-out OR per side (ebfc292) changed the shell, so the committed lock is stale: it names 16 landing registers of `trigger_out` that no longer exist. A run with the default lock should therefore stop, which was not tried, and a new lock has to be taken from a routed run of the new shell; the run of a7529da was made with `SHELL_LOCK=`.
5. **LUT use is above the specification's estimates.** The waveform image synthesizes to 53,216 LUT4 (120 % of 44,500) and the pulse image to 54,385 (111 % of 48,800) at 2971654, carry cells counted twice. One pulse channel took 1,193 LUT4 and 395 carry cells at ee5d530, 1,983 with carry counted twice, against 1,800 (Unit timing of the pulse channel). The pulse image uses 161 block RAMs against the estimate's 122, because each channel's event queue takes three.
6. **A slip of one data lane alone is not detected.** Only the frame lane's word and the capture FIFO fill are checked while running, so a slip of one data lane without the frame lane goes unflagged until the next realignment (known miss in tests/top).
7. **Stream packets held back by register traffic:** with the registered variant core, `test_stream_held_back_by_register_traffic` (tests/top) sees 7 stream packets where it requires at least 8. The cause has not been established, so the test stays a known miss.
8. **Four-state run:** the full top-level testbench does not compile in Icarus, so the four-state run drives idle inputs into the top level.
9. **Interface timing rests on assumed figures.** Every budget of the timing budgets document marks its part figures as assumed, and no routed I/O delay has been entered yet. The smallest margins are RGMII receive (0.3 ns, no input delay) and SDRAM write hold (0.9 ns). The ECP5 behavioral models assume the IDDRX2F bit order, the DELAYF direction and the PLL phase direction from public behaviour.
10. **Release items not run yet:** RTL line coverage (90 % target), the smoke test on the synthesized netlist (no cell models may be copied; the hook exists), and the top-level host that duplicates, delays and reorders requests (R5 is covered by the network unit tests and the Murphi model). No image has been loaded into a device.
11. **Behaviour the documents state as limits:** the receive soft reset cannot be cleared over the network (only a power-up or reboot ends it); a unit reset and an image select in one request shorten the PROGRAMN pulse, so hosts send image select alone; a flash clock divider of 0 breaks the MISO budget although the register allows it; session tokens restart with a new image; a stream packet cut by a transmit reset is lost without moving the stream position; a changed stream destination in mid-packet can give one packet a bad IPv4 checksum; the first two samples of a run are dropped and two stale samples follow a stopped capture FIFO, because the samples enter the variant core one cycle after the run flag; a dump of all 16 histograms at 250,000 counts/s per channel loses about 1,000 list-mode events, counted in `merge_lost` (runs/rate_pulse.rst); every histogram is cleared at the release of the processing reset, so a lost sample clock clears the histograms.
12. **Protocol models leave out** response duplication, CRC collisions, malformed requests, burst reads and power cycles, and two replay rules are not reached at the model's size (runs/models.rst). The RTL of both protocol units was first written while the models were running and then reconciled with them.
13. **Planted fault f001 is marked equivalent** on a cycle-by-cycle argument made by reading the code (runs/planted_f001.rst), not by a formal proof.
14. **The waveform Poisson loss is not resolved against the drain.** The RTL lost 8.1 % (standard error 0.9 %) at 76ed543; the model gives 8.95 % with the specification's 500 us drain and 8.39 % with 470 us. Telling the two apart would take about 20 hours of simulation, and the RTL's own drain was not measured (runs/rate.rst).
15. **Test gaps found while changing the RTL:** neither tests/wave nor `test_top_acquisition.py` fails when the buffer of the second place of a channel's record queue is inverted, so that case of a8e3b5e rests on an exhaustive comparison of the queue's next state over its 256 input combinations, made outside the tests, and tests/wave passes with the one subtracted from the trigger's time offset in the `crossing4` case left out (runs/closure_paths.rst). No test changes a pulse setting such as the peak delay in mid-run, because the reference model applies settings per run.
16. **`make floorplan-check VARIANT=pulse` fails** at its last step, because the document's region table is generated with the waveform regions while the pulse check writes the shell regions only. Its region check and EBR budget pass.
