#!/usr/bin/env python3
"""Sustained-rate runs of the waveform event path in Verilator, outside the test suite."""
import argparse
import os
import pathlib
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
BUILD = ROOT / "build" / "rate"

SOURCES = [
    "rtl/gen/regmap_pkg.sv",
    "rtl/common/reset_sync.sv", "rtl/common/sync_bit.sv", "rtl/common/toggle_xfer.sv",
    "rtl/common/settings_copy.sv", "rtl/common/settings_tree.sv", "rtl/common/status_bridge.sv",
    "rtl/common/async_fifo.sv", "rtl/common/link_credit.sv", "rtl/common/reg_page_port.sv",
    "rtl/chan/chan_discriminator.sv",
    "rtl/waveform/wave_channel.sv", "rtl/waveform/wave_coincidence.sv", "rtl/waveform/wave_builder.sv",
    "rtl/waveform/wave_registers.sv", "rtl/waveform/wave_core.sv", "rtl/variant/variant_core.sv",
    "sim/ecp5/OFS1P3DX.v", "sim/ecp5/IFS1P3DX.v", "sim/ecp5/BB.v", "sim/ecp5/DELAYG.v", "sim/ecp5/IDDRX1F.v", "sim/ecp5/ODDRX1F.v",
    "rtl/sdram/dma_fifo.sv", "rtl/sdram/dma_registers.sv", "rtl/sdram/event_dma.sv", "rtl/sdram/sdram_io_reg.sv",
    "rtl/sdram/sdram_ctrl.sv",
    "rtl/net/net_pkg.sv", "rtl/net/net_frame_fifo.sv", "rtl/net/net_rgmii_rx.sv", "rtl/net/net_rgmii_tx.sv",
    "rtl/net/net_mac_rx.sv", "rtl/net/net_mac_tx.sv", "rtl/net/net_stream.sv", "rtl/net/net_control.sv",
    "rtl/net/net_bridge.sv", "rtl/net/net_regs.sv", "rtl/net/net_mdio.sv", "rtl/net/net_top.sv",
    "rtl/top/epoch_writer.sv", "rtl/top/producer_boundary.sv",
    "sim/models/sdram_model.sv", "sim/models/rgmii_phy.sv",
    "tb/rate/tb_rate.sv",
]

MODES = {"coincident": 0, "staggered": 1, "poisson": 2}
SAMPLE_NS = 12.5
EVENT_WORDS = 32_820
# read words leave the SDRAM model at the part's CAS latency
PLUSARGS = ["sdram_late_read_cycles=0"]


def build(threads):
    if shutil.which("verilator") is None:
        sys.exit("verilator is not installed")
    out = BUILD / "obj"
    out.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "--top-module", "tb_rate",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD", "-Wno-MULTIDRIVEN",
               "-O3", "-CFLAGS", "-O2", "-j", "8", "--Mdir", str(out), "-o", "Vtb_rate"]
    if threads > 1:
        command += ["--threads", str(threads)]
    command += [str(ROOT / source) for source in SOURCES]
    started = time.time()
    result = subprocess.run(command, cwd=out, capture_output=True, text=True)
    (out / "build.log").write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        sys.exit(f"verilator build failed, see {out / 'build.log'}:\n{result.stderr[-3000:]}")
    print(f"built in {time.time() - started:.0f} s")
    return out / "Vtb_rate"


def simulate(binary, name, mode, samples, seed, timeout, plant=""):
    folder = BUILD / name
    folder.mkdir(parents=True, exist_ok=True)
    result = folder / "result.txt"
    if result.exists():
        result.unlink()
    command = [str(binary), f"+mode={MODES[mode]}", f"+samples={samples}", f"+seed={seed}",
               f"+result={result}"] + [f"+{p}" for p in PLUSARGS] + ([f"+plant={plant}"] if plant else [])
    started = time.time()
    try:
        process = subprocess.run(command, cwd=folder, capture_output=True, text=True, timeout=timeout)
        text = process.stdout + process.stderr
        code = process.returncode
    except subprocess.TimeoutExpired as error:
        text = (error.stdout or b"").decode() if isinstance(error.stdout, bytes) else (error.stdout or "")
        text += f"\nFAIL timed out after {timeout} s"
        code = -1
    wall = time.time() - started
    (folder / "run.log").write_text(" ".join(command) + "\n" + text)
    figures = {}
    if result.exists():
        for line in result.read_text().splitlines():
            key, value = line.split()
            figures[key] = float(value)
    bad = [line for line in text.splitlines() if line.startswith(("ERROR", "FAIL", "%Error", "%Fatal"))]
    passed = code == 0 and not bad and "TEST PASSED" in text and bool(figures)
    return {"name": name, "mode": mode, "samples": samples, "seed": seed, "wall": wall, "passed": passed,
            "problems": bad[:20] + ([] if figures else ["no result file"]), "figures": figures,
            "command": " ".join(command)}


def summary(run):
    f = run["figures"]
    lines = [f"{run['name']}: {'passed' if run['passed'] else 'FAILED'} in {run['wall']:.0f} s wall"]
    if f:
        window_s = f["window_ns"] * 1e-9
        offered = f["offered"]
        lost = f["lost"] + f["refused"] + f["aborted"]
        lines.append(f"  simulated {f['simulated_ns'] / 1e6:.1f} ms, triggers over {f['trigger_samples'] * SAMPLE_NS / 1e6:.1f} ms")
        lines.append(f"  offered {offered:.0f}, written {f['written']:.0f}, lost {lost:.0f} "
                     f"({100 * lost / offered if offered else 0:.2f} %), at the wire {f['events_at_wire']:.0f}, "
                     f"partial {f['partial']:.0f}")
        per_channel = " per channel" if run["mode"] == "staggered" else ""
        rate = f["window_events"] / window_s / (16 if per_channel else 1)
        lines.append(f"  window {window_s * 1e3:.1f} ms: {rate:.1f} events/s{per_channel}, "
                     f"UDP payload {f['window_bytes'] / window_s / 1e6:.2f} MB/s, "
                     f"records {(f['window_bytes'] * 364 / 368) / window_s / 1e6:.2f} MB/s")
        lines.append(f"  packets {f['packets']:.0f}, data words {f['data_words']:.0f}, "
                     f"payload {f['payload_bytes']:.0f} bytes, merged arrivals {f['merged']:.0f}")
    lines += [f"  {problem}" for problem in run["problems"]]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--runs", nargs="+", default=list(MODES), choices=list(MODES))
    parser.add_argument("--samples", type=int, default=20_000_000,
                        help="trigger time of each run in samples of 12.5 ns (20,000,000 is 0.25 s)")
    parser.add_argument("--length", nargs="*", default=[], metavar="MODE=SAMPLES",
                        help="trigger time of one mode, overriding --samples")
    parser.add_argument("--plant", default="", choices=["", "offered", "word", "period"],
                        help="a fault in the testbench that its checks must catch")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=5400)
    parser.add_argument("--parallel", action="store_true", help="run the modes at the same time")
    parser.add_argument("--reuse", action="store_true", help="run the binary of the last build")
    arguments = parser.parse_args()

    lengths = {mode: arguments.samples for mode in arguments.runs}
    for item in arguments.length:
        mode, _, samples = item.partition("=")
        if mode not in MODES or not samples.isdigit():
            sys.exit(f"bad --length {item}")
        lengths[mode] = int(samples)
    suffix = f"_{arguments.plant}" if arguments.plant else ""

    binary = BUILD / "obj" / "Vtb_rate"
    if not (arguments.reuse and binary.exists()):
        binary = build(arguments.threads)

    def one(mode):
        return simulate(binary, mode + suffix, mode, lengths[mode], arguments.seed, arguments.timeout,
                        arguments.plant)

    if arguments.parallel:
        from concurrent.futures import ThreadPoolExecutor
        with ThreadPoolExecutor(len(arguments.runs)) as pool:
            runs = list(pool.map(one, arguments.runs))
    else:
        runs = [one(mode) for mode in arguments.runs]
    text = "\n".join(summary(run) for run in runs)
    print(text)
    (BUILD / f"summary{suffix}.txt").write_text(text + "\n")
    if arguments.plant:
        # a planted fault must be caught by a check at the end of a finished run
        caught = all(not run["passed"] and run["figures"] and run["problems"] for run in runs)
        print(f"planted fault {arguments.plant}: {'caught in every run' if caught else 'MISSED'}")
        return 0 if caught else 1
    return 0 if all(run["passed"] for run in runs) else 1


if __name__ == "__main__":
    sys.exit(main())
