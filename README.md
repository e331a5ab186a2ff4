# snowpack-dpp

Firmware for a 16-channel, 80 Msps digitizer on an LFE5U-85F-8BG381 (speed grade 8, CABGA381). One SystemVerilog source builds two images on a common shell: a waveform recorder (`VARIANT=0`) and a pulse processor (`VARIANT=1`). The shell holds lane capture, the MAC, UDP and register bridge, the SDRAM event buffer, registers, clocks, flash and ADC setup. The host reaches the unit only through 32-bit registers and an event stream in UDP on the gigabit port.

The repository holds the shell and the waveform image. The pulse image is not built yet: its branch of `variant_core` is empty, and only its reference model and arithmetic exist.

## Documents

The design is described in `doc/` (start at `doc/index.rst`): specification, interface (registers and protocols), data formats, channel processing, units and internal interfaces, clock and reset plan, pin and bank plan, timing budgets, protocol models and the design review table. Run records are in `runs/`.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | the design: `common` (clock crossings), `top`, `capture`, `net`, `sdram`, `chan` (shared discriminator), `waveform`, `variant`, `gen` (generated register package) |
| `regs/` | one description per register page; `tools/regmap.py` generates `rtl/gen/regmap_pkg.sv` and `doc/gen/registers.rst` |
| `constraints/` | pin plan (`pins.csv`, generated `snowpack.lpf`), clock and crossing tables, seed |
| `sim/` | behavioral models: ECP5 primitives (`sim/ecp5`), ADC, SDRAM, RGMII PHY and host, flash (`sim/models`) |
| `tb/` | top-level and rate testbenches |
| `model/` | bit-exact Python reference model (`snowpack_model`) and the Murphi protocol models (`model/murphi`) |
| `tests/` | pytest suites that build and run the testbenches; `tests/cases` holds inputs written here, `tests/mutants` the planted-fault table |
| `tools/`, `mk/` | flow scripts and make fragments |

## Building and testing

The test command, which CI runs, is:

    make test

It runs every pytest suite in `tests/` and `model/tests` in parallel (pytest, pytest-xdist, PyYAML and numpy; Verilator 5 and Icarus Verilog 13). `.ci/run` installs what it needs, then runs `make lint`, `make pins-check`, `make regmap-check`, `make docs-check`, `make test`, `make synth VARIANT=waveform` beside the tests, `make pack VARIANT=waveform` and `make planted`.

| Target | What it does |
|---|---|
| `make lint` | Verilator `--lint-only -Wall` over the RTL with the primitive models |
| `make synth VARIANT=waveform` | yosys `read_slang` and `synth_ecp5 -nowidelut`, utilization against the specification's estimates |
| `make pack` | `nextpnr-ecp5 --pack-only` with the LPF |
| `make pnr`, `make seeds` | full place and route (router2, static placer) on the committed seed, or on it and three others, with the clock, hold and crossing summary |
| `make model` | the Murphi models of the register bridge and the event DMA (rumur, outside CI, about 6 minutes) |
| `make rate` | long Verilator runs of the event path at 800 triggers/s (outside CI) |
| `make planted` | plants every fault of `tests/mutants/faults.yaml` in a copy and requires that its check catches it |
| `make full` | every full-size result from committed files, outside CI |

Build products go to `build/`, which is never committed. Stages rebuild when the content of their inputs changes.

## Status

Figures below name the run and commit they come from. The test results are those of `.ci/run` on a clean clone of commit cf23e49 with an empty HOME (853 s in all), unless a line says otherwise.

| Item | State | Figure | Source |
|---|---|---|---|
| Lint, pin plan, register map and document checks | pass | | `.ci/run`, cf23e49 |
| `make test` | pass | 337 passed, 1 known miss (strict xfail: a slip of one data lane alone) | `.ci/run`, cf23e49 |
| Planted faults | pass | 10 of 10 active faults caught (4 in constraints and flow settings), 1 equivalent | `.ci/run`, cf23e49; runs/planted_faults.rst |
| Synthesis of the waveform image | pass | 50,729 LUT4 (carry cells counted twice, 114 % of the 44,500 estimate), 42,662 FF, 139 EBR (90 % of 154), 16 multipliers | `make synth`, cf23e49 |
| Packing for the device | pass | 124 I/O, every port on its pin; 56,262 logic cells (67 %) | `make pack`, cf23e49 |
| Place and route, waveform image, seed 1, latest routed tree | timing not met | `sys_clk` 74.0 of 100 MHz, `proc_clk` 74.7 of 80, `cap_l_clk` 169.2 and `cap_r_clk` 168.4 of 140, `eth_rx_clk` 166.6 and `eth_tx_clk` 159.9 of 125 | `make pnr`, 867769d; runs/closure.rst |
| Best routed figure per failing clock | timing not met | `sys_clk` 79.2 MHz (7307ae5), `proc_clk` 82.1 MHz (e061bee, which met 80 in that run only); no run met every clock | `make pnr`; runs/closure.rst |
| Placed size | | 56,319 LUT4 (127 % of the estimate), 42,527 FF, 139 EBR, 16 multipliers, 124 I/O | `make pnr`, 7307ae5 |
| Hold | met | 0 violations in every routed run | runs/closure.rst |
| Clock crossings in the routed design | within bounds | every pair of constraints/crossings.csv in every routed run; largest `sys_clk` to `proc_clk`, 8.92 of 10 ns | `make pnr`, 7307ae5; runs/closure.rst |
| Reference model tests and figures | pass | 88 tests; energy, pile-up and loss figures | runs/model_figures.rst |
| Protocol models | pass | bridge 23,972,271 states, DMA 2,844,352 states; old rules fail as intended | `make model`, cbb7a00; runs/models.rst |
| Sustained rate, 800 triggers/s, 16 channels, 4,096 samples | met | periodic coincident and staggered: 0 lost of 200 and 3,200 over 0.25 s, 106.2 MB/s of UDP payload; Poisson: 8.1 % lost (model 8.39 %); written plus lost equals offered, no partial event | `tests/rate/run_rate.py` on the RTL of 76ed543; runs/rate.rst |
| Trigger-out latency (R9) | met in simulation | within 500 ns including an assumed 16-sample ADC pipeline and a spread of at most one sample over three realignments (the test passes at cf23e49); 432 to 449 ns were read from the test's log on an earlier tree, and a 20-realignment run of `make test-top-full` on that tree gave the same spread | `make test`, cf23e49 |
| Pulse image | not built | | |

## Known issues

Each item stays here until it is resolved. Targets are those of the requirements and are not eased.

1. **Timing is not met on the full device.** `sys_clk` reaches at best 79.2 MHz against 100 (7307ae5) and `proc_clk` 82.1 MHz against 80 in one run (e061bee) but 63 to 75 MHz in the others, on seed 1. The capture and Ethernet clocks pass in every run since 7307ae5. No run met every clock, so the other three seeds were not run. The RTL committed after 867769d (the last closure commits, the receive-parse fix and the SDRAM address reset) has not been placed and routed. The remaining worst paths are the waveform page's status-read decision answering the decoder in one cycle, the decoder's collection of every page's answer, the DMA counters reached from its FIFO reset, and in `proc_clk` the coincidence's record-length calculation. Every unit closes alone with margin; the losses are routes across the die between units. The placement picture (`runs/waveform_placement.png`) shows why: no placement region is applied yet, so the channels of the right side spread over the whole die. Records: runs/first_place_and_route.rst, runs/closure.rst.
2. **Fixed placement regions and the shell placement lock are not built.** The plan places the shell in fixed regions, the left channels on the left half and the right channels on the right half, and locks every shell cell's BEL for both images. None of this exists yet, nor the check that compares shell placement across the two routed images. The shell netlist also still differs between the images in the `VARIANT` and `GOLDEN` parameters of the identification page.
3. **The pulse image is not built.** Its arithmetic is specified (Channel processing, Pulse channel) and modelled, but its RTL branch of `variant_core` is empty, so histogram, list mode and the 96 multipliers are open, and the pulse image has not been synthesized.
4. **LUT use is above the specification's estimates.** The waveform image synthesizes to 50,729 LUT4 with carry cells counted twice (114 % of 44,500) at cf23e49. The waveform variant core alone uses 27,009 LUT4 and 4,844 carry cells against 28,000 LUTs, and the coincidence with the builder about 4,540 LUT4 and 658 carry cells against 4,000. The network unit uses 5,983 of its 6,000. The device is 61 % full, so this does not block the design.
5. **A slip of one data lane alone is not detected.** Only the frame lane's word and the capture FIFO fill are checked while running, so a slip of one data lane without the frame lane goes unflagged until the next realignment (known miss in tests/top).
6. **Four-state run:** the full top-level testbench does not compile in Icarus, so the four-state run drives idle inputs into the top level.
7. **Flash assembly and BOOTADDR check are not built.** The image-select sequence, the golden fallback and the flash protection run in simulation with a flash model that follows BOOTADDR, but the script that assembles the flash from `ecppack --bootaddr` images and the `ecpunpack` check of every slot (R1) do not exist yet.
8. **Interface timing rests on assumed figures.** Every budget of the timing budgets document marks its part figures as assumed, and no routed I/O delay has been entered yet. The smallest margins are RGMII receive (0.3 ns, no input delay) and SDRAM write hold (0.9 ns). The ECP5 behavioral models assume the IDDRX2F bit order, the DELAYF direction and the PLL phase direction from public behaviour.
9. **Release items not run yet:** the four-seed place and route, RTL line coverage (90 % target), the smoke test on the synthesized netlist (no cell models may be copied; the hook exists), and the top-level host that duplicates, delays and reorders requests (R5 is covered by the network unit tests and the Murphi model).
10. **Behaviour the documents state as limits:** the receive soft reset cannot be cleared over the network (only a power-up or reboot ends it); a unit reset and an image select in one request shorten the PROGRAMN pulse, so hosts send image select alone; a flash clock divider of 0 breaks the MISO budget although the register allows it; session tokens restart with a new image; a stream packet cut by a transmit reset is lost without moving the stream position; a changed stream destination in mid-packet can give one packet a bad IPv4 checksum.
11. **The discriminator has no hysteresis.** On long preamplifier tails the trigger-out output chatters or stays high (reference model figure in runs/model_figures.rst). The pulse chain uses its own slope filter for that reason.
12. **Protocol models leave out** response duplication, CRC collisions, malformed requests, burst reads and power cycles, and two replay rules are not reached at the model's size (runs/models.rst). The RTL of both protocol units was first written while the models were running and then reconciled with them.
13. **Planted fault f001 is marked equivalent** on a cycle-by-cycle argument made by reading the code (runs/planted_f001.rst), not by a formal proof.
14. **Poisson loss with the recomputed drain:** the model's 8.39 % uses the plan's 470 us drain; the specification recomputes 500 us, and that figure has not been rerun.

