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
| `make pnr`, `make seeds` | full place and route (router2, static placer) on the committed seed, or on it and three others, with the clock, hold and crossing summary; `REGIONS=on` applies the placement regions, `SHELL_LOCK=<file>` a shell placement lock |
| `make flash` | assembles the configuration flash from the routed images packed with `ecppack --bootaddr` and checks every slot with `ecpunpack` (outside CI) |
| `make model` | the Murphi models of the register bridge and the event DMA (rumur, outside CI, about 6 minutes) |
| `make rate`, `make rate-pulse` | long Verilator runs of the event path at 800 triggers/s, and of the list-mode path at 250,000 counts/s per channel (outside CI) |
| `make planted` | plants every fault of `tests/mutants/faults.yaml` in a copy and requires that its check catches it |
| `make full` | every full-size result from committed files, outside CI |

Build products go to `build/`, which is never committed. Stages rebuild when the content of their inputs changes.

## Status

Figures below name the run and commit they come from. The test results are those of `.ci/run` on a clean clone of commit 0f03902 with an empty HOME (961 s in all), unless a line says otherwise.

| Item | State | Figure | Source |
|---|---|---|---|
| Lint, pin plan, register map and document checks | pass | | `.ci/run`, 0f03902 |
| `make test` | pass | 480 passed, 2 known misses (strict xfail: a slip of one data lane alone; stream packets held back by register traffic) | `.ci/run`, 0f03902 |
| Planted faults | pass | 13 of 13 active faults caught (4 in constraints and flow settings, 3 in the pulse RTL), 1 equivalent | `.ci/run`, 0f03902; runs/planted_faults.rst |
| Shell netlist across images | pass | waveform, pulse and golden shells one hash, 23,330 cells | `make shell-check` in `.ci/run`, 0f03902; runs/shell_netlist.rst |
| Synthesis of the waveform image | pass | 53,830 LUT4 (carry cells counted twice, 121 % of the 44,500 estimate), 44,813 FF, 139 EBR (90 % of 154), 16 multipliers; shell 14,050 LUT4, variant core 39,780 | `make synth`, 0f03902 |
| Synthesis of the pulse image | pass | 59,940 LUT4 (123 % of the 48,800 estimate), 42,244 FF, 113 EBR (93 % of 122), 96 multipliers; variant core 45,890 LUT4 | `make synth VARIANT=pulse`, 0f03902 |
| Packing for the device | pass | 124 I/O, every port on its pin; waveform 59,623 logic cells (71 %), pulse 75,849 (90 %) | `make pack`, 0f03902 |
| Place and route, waveform image, four seeds | timing not met | best per clock: `sys_clk` 93.8 of 100 MHz (seed 4), `proc_clk` 83.0 of 80 (seed 3), `cap_l_clk` 146.0 of 140 (seed 2); seed 3 misses only `sys_clk` (91.4); `cap_r_clk`, `eth_tx_clk` pass on every seed, `eth_rx_clk` on three | `make seeds`, 0f03902; runs/closure.rst |
| Hold | met | 0 violations on every seed | `make seeds`, 0f03902 |
| Clock crossings in the routed design | within bounds | every pair of constraints/crossings.csv on every seed; largest `sys_clk` to `proc_clk`, 8.14 of 10 ns | `make seeds`, 0f03902 |
| Place and route, pulse image | not routed yet | seeds 1 to 3 of 0f03902 running without the lock | |
| Placement regions | not placed | every region fits its cells on the packed netlist, but neither nextpnr placer legalised the full image with them | runs/floorplan.rst |
| Shell placement lock | not applied | nextpnr 0.11.1 stops with an assertion in each of three ways of applying the lock to the full image | runs/closure.rst |
| Flash assembly and boot-address check (R1) | pass on the small design and on full-size images | slots, boot addresses, golden flag and jump table checked with `ecpunpack`; the check fails on an `ecpmulti` chain | tests/tools/test_flash_image.py in `make test`; runs/flash.rst |
| Reference model tests and figures | pass | energy, pile-up, re-arm and loss figures | runs/model_figures.rst |
| Protocol models | pass | bridge 23,972,271 states, DMA 2,844,352 states; old rules fail as intended | `make model`, cbb7a00; runs/models.rst |
| Sustained rate, waveform, 800 triggers/s, 16 channels, 4,096 samples | met | periodic: 0 lost, 106.2 MB/s of UDP payload; Poisson: 8.1 % lost (model 8.95 % with the specification's 500 us drain); written plus lost equals offered, no partial event | `tests/rate/run_rate.py` on the RTL of 76ed543; runs/rate.rst |
| Sustained rate, pulse, 250,000 counts/s on 16 channels, list mode | met | periodic: 400,000 of 400,000 written in 100 ms, 64.9 MB/s of UDP payload; Poisson: no loss but the 4.0 % that the slope filter merges; every event equal to the model's | `make rate-pulse` and the 100 ms runs on e50ff83; runs/rate_pulse.rst |
| Trigger-out latency (R9) | met in simulation | 19 or 20 samples in the FPGA, 419.9 to 436.2 ns measured with an assumed 16-sample ADC pipeline, both images within one sample of each other over realignments | tests/top and tests/top_pulse in `make test`, 0f03902 |
| Discriminator re-arm | met | one trigger-out edge per long-tail pulse at the top level; the model's 882 crosses for 47 pulses become 44 | tests/top/test_top_rearm.py; runs/model_figures.rst |

## Known issues

Each item stays here until it is resolved. Targets are those of the requirements and are not eased.

1. **The waveform image does not meet `sys_clk`, `proc_clk` and `cap_l_clk` after place and route.** No seed of 0f03902 meets every clock. `sys_clk` reaches 81.7 to 93.8 MHz of 100, `proc_clk` 83.0 of 80 on seed 3 but 74.3 to 77.3 on the others, `cap_l_clk` 143.1 and 146.0 of 140 on seeds 2 and 3 but 129.0 and 111.5 on seeds 1 and 4, and `eth_rx_clk` misses on seed 4 (112.1 of 125). Four attempts have missed: the fixes at the cause of every path of the flat netlist, the registered variant boundary with the unit fixes (fbd1b6a), the placement regions (not legalised, item 3), and the fixes of the channel reset fan-out, the read FIFO and the lane slip (0f03902). The worst paths are now routes of 3 to 5 ns between the units of one path, because without regions the channels and the left capture spread over the die (runs/closure.rst, runs/waveform_placement.png).
2. **The pulse image has not met timing at full size.** The pulse image packs to 90 % of the device's logic cells (75,849 of 83,640 at 0f03902). Its full-size place and route on seeds 1 to 3 of 0f03902, without the lock, has not finished; an earlier run of a7af934 was stopped in the router's fifth iteration.
3. **Placement regions do not place on the full image.** The regions of `constraints/regions.csv` fit their cells with room on the packed netlist, and every nextpnr placer honours them on a small design, but on the full image the static placer's legaliser ran 87 minutes without finishing and the heap placer stopped with no legal position for a carry cell after about 75 minutes (runs/floorplan.rst, runs/closure.rst). The regions therefore stay off (`REGIONS=off`), and the right channels spread over the die.
4. **The shell placement lock is not applied.** Each of three ways of applying a lock of all 26,624 shell cells, written from a routed waveform run, stopped nextpnr 0.11.1 with an assertion: binding every cell before placement (`slot == nullptr` in the placer's refinement, with or without carry chains and distributed RAM), and a `BEL` attribute on every cell (placed, then `bel != BelId()` while routing the edge clocks). The same scripts lock a small design without fault (runs/closure.rst, runs/floorplan.rst). No lock file is committed, the shell placement check has not passed on two routed full images, and the pulse image is placed without the lock.
5. **LUT use is above the specification's estimates.** The waveform image synthesizes to 53,830 LUT4 (121 % of 44,500) and the pulse image to 59,940 (123 % of 48,800) at 0f03902, carry cells counted twice. One pulse channel takes about 2,358 LUT4 against 1,800, of which about 250 are the variable shifts of the shared discriminator. The pulse image packs to 90 % of the device's logic cells, which makes its routing congested.
6. **A slip of one data lane alone is not detected.** Only the frame lane's word and the capture FIFO fill are checked while running, so a slip of one data lane without the frame lane goes unflagged until the next realignment (known miss in tests/top).
7. **Stream packets held back by register traffic:** with the registered variant core, `test_stream_held_back_by_register_traffic` (tests/top) sees 7 stream packets where it requires at least 8. The cause has not been established, so the test stays a known miss.
8. **Four-state run:** the full top-level testbench does not compile in Icarus, so the four-state run drives idle inputs into the top level.
9. **Interface timing rests on assumed figures.** Every budget of the timing budgets document marks its part figures as assumed, and no routed I/O delay has been entered yet. The smallest margins are RGMII receive (0.3 ns, no input delay) and SDRAM write hold (0.9 ns). The ECP5 behavioral models assume the IDDRX2F bit order, the DELAYF direction and the PLL phase direction from public behaviour.
10. **Release items not run yet:** RTL line coverage (90 % target), the smoke test on the synthesized netlist (no cell models may be copied; the hook exists), and the top-level host that duplicates, delays and reorders requests (R5 is covered by the network unit tests and the Murphi model). No image has been loaded into a device.
11. **The golden image is a build of its own.** The golden flag is folded into a LUT of the register read path, so the golden netlist differs from the waveform netlist in most cell names, is placed and routed on its own and must be closed like the waveform image (runs/flash.rst). The flash check ties each slot to the build that made it instead of reading the flag.
12. **Behaviour the documents state as limits:** the receive soft reset cannot be cleared over the network (only a power-up or reboot ends it); a unit reset and an image select in one request shorten the PROGRAMN pulse, so hosts send image select alone; a flash clock divider of 0 breaks the MISO budget although the register allows it; session tokens restart with a new image; a stream packet cut by a transmit reset is lost without moving the stream position; a changed stream destination in mid-packet can give one packet a bad IPv4 checksum; the first two samples of a run are dropped and two stale samples follow a stopped capture FIFO, because the samples enter the variant core one cycle after the run flag; a dump of all 16 histograms at 250,000 counts/s per channel loses about 1,000 list-mode events, counted in `merge_lost` (runs/rate_pulse.rst); every histogram is cleared at the release of the processing reset, so a lost sample clock clears the histograms.
13. **An edit of the shell renames many of its cells.** One changed constant renamed 5,155 of 22,816 shell cells, because the LUT mapping names its cells from one sequence over the whole shell (runs/shell_netlist.rst), so a placement lock holds only until the next shell edit.
14. **Protocol models leave out** response duplication, CRC collisions, malformed requests, burst reads and power cycles, and two replay rules are not reached at the model's size (runs/models.rst). The RTL of both protocol units was first written while the models were running and then reconciled with them.
15. **Planted fault f001 is marked equivalent** on a cycle-by-cycle argument made by reading the code (runs/planted_f001.rst), not by a formal proof.
16. **The waveform Poisson loss is not resolved against the drain.** The RTL lost 8.1 % (standard error 0.9 %) at 76ed543; the model gives 8.95 % with the specification's 500 us drain and 8.39 % with 470 us. Telling the two apart would take about 20 hours of simulation, and the RTL's own drain was not measured (runs/rate.rst).
