#!/usr/bin/env python3
"""Sustained-rate runs of the pulse image's list-mode path in Verilator, checked against the reference model."""
import argparse
import bisect
import pathlib
import random
import shutil
import subprocess
import sys
import time
from concurrent.futures import ProcessPoolExecutor, ThreadPoolExecutor

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
for folder in ("model", "tests", "tests/pulse"):
    sys.path.insert(0, str(ROOT / folder))

import numpy  # noqa: E402

from snowpack_model.formats import HISTOGRAM_BINS, ListModeEvent  # noqa: E402
from snowpack_model.generator import PulseSource, generate  # noqa: E402
from snowpack_model.pulse import PULSE_SETTLE, pulse_channel  # noqa: E402
from pulse_corelib import global_address, setting_writes  # noqa: E402
from pulselib import DISCRIMINATOR, shaping  # noqa: E402

BUILD = ROOT / "build" / "rate_pulse"

SOURCES = (
    ["rtl/gen/regmap_pkg.sv"]
    + sorted(str(p.relative_to(ROOT)) for p in (ROOT / "rtl" / "common").glob("*.sv"))
    + ["rtl/chan/chan_discriminator.sv"]
    + sorted(str(p.relative_to(ROOT)) for p in (ROOT / "rtl" / "pulse").glob("*.sv"))
    + ["rtl/waveform/wave_channel.sv", "rtl/waveform/wave_coincidence.sv", "rtl/waveform/wave_builder.sv",
       "rtl/waveform/wave_registers.sv", "rtl/waveform/wave_core.sv", "rtl/variant/variant_core.sv",
       "sim/ecp5/OFS1P3DX.v", "sim/ecp5/IFS1P3DX.v", "sim/ecp5/BB.v", "sim/ecp5/DELAYG.v", "sim/ecp5/IDDRX1F.v", "sim/ecp5/ODDRX1F.v",
       "rtl/sdram/dma_fifo.sv", "rtl/sdram/dma_registers.sv", "rtl/sdram/event_dma.sv", "rtl/sdram/sdram_io_reg.sv",
       "rtl/sdram/sdram_ctrl.sv",
       "rtl/net/net_pkg.sv", "rtl/net/net_frame_fifo.sv", "rtl/net/net_rgmii_rx.sv", "rtl/net/net_rgmii_tx.sv",
       "rtl/net/net_mac_rx.sv", "rtl/net/net_mac_tx.sv", "rtl/net/net_stream.sv", "rtl/net/net_control.sv",
       "rtl/net/net_bridge.sv", "rtl/net/net_regs.sv", "rtl/net/net_mdio.sv", "rtl/net/net_top.sv",
       "rtl/top/epoch_writer.sv", "rtl/top/producer_boundary.sv",
       "sim/models/sdram_model.sv", "sim/models/rgmii_phy.sv",
       "tb/rate/tb_rate_pulse.sv"])

SAMPLE_NS = 12.5
SPACING = 320
# 250,000 counts/s at 80 Msps
RATE = 1.0 / SPACING
ARM = 1000
# the first arrival lies after the channel has settled and the last leaves a quiet tail
START = PULSE_SETTLE + 904
TAIL = 2000
# a pulse's pcross follows its arrival within this many samples
CROSS_DELAY = 24
# an arrival without a pcross of its own must lie this close to a neighbour, whose pulse it joins
MERGE_GAP = 24
AMPLITUDE = ((500.0, 2), (1500.0, 1))
DECAY = 300.0
PLUSARGS = ["sdram_late_read_cycles=0"]
PLANTS = ["", "word", "channel", "energy", "arrival", "histogram"]


def channel_settings(channel):
    return shaping(rise=40, flat=8, decay=DECAY, pileup=30, scale=(10, 20)[channel % 2], pulse_threshold=60)


def arrival_times(mode, channel, count, seed):
    end = count - TAIL
    if mode == "periodic":
        return [float(t) for t in range(START, end, SPACING)]
    rng = random.Random(seed * 1000 + channel)
    times, t = [], float(START)
    while t < end:
        times.append(t)
        t += rng.expovariate(RATE)
    return times


def model_channel(job):
    """samples, model events, updates and pcross of one channel"""
    mode, channel, count, seed, plant = job
    times = arrival_times(mode, channel, count, seed)
    source = PulseSource(count=count, times=tuple(times), amplitude=AMPLITUDE, decay=DECAY, noise=1.0,
                         baseline=-200.0 + 25.0 * channel, seed=seed * 100 + channel)
    samples = generate(source).samples
    settings = channel_settings(channel)
    pulses, pending, trace, shaped = pulse_channel(samples, DISCRIMINATOR, settings, channel, ARM)
    events = [pulse.event.encode() for pulse in pulses]
    if plant == "energy" and channel == 9:
        events[len(events) // 2][2] ^= 1 << 16
    if plant == "arrival" and channel == 3:
        widest = max(range(len(times) - 1), key=lambda i: times[i + 1] - times[i])
        times.insert(widest + 1, (times[widest] + times[widest + 1]) / 2)
    histogram = [0] * HISTOGRAM_BINS
    updates = []
    for pulse in pulses:
        if pulse.histogram_bin is not None:
            histogram[pulse.histogram_bin] += 1
            updates.append((pulse.done, pulse.histogram_bin))
    if plant == "histogram" and channel == 12:
        histogram[updates[0][1]] += 1
    codes = numpy.array(samples, dtype=numpy.int32) & 0x3FFF
    return {"channel": channel, "times": times, "codes": codes.astype(numpy.uint16), "events": events,
            "pcross": trace.slope.crosses(), "pending": len(pending), "histogram": histogram,
            "updates": updates, "piled": sum(1 for p in pulses if p.event.pileup)}


def prepare(mode, count, seed, jobs, plant, folder):
    folder.mkdir(parents=True, exist_ok=True)
    started = time.time()
    with ProcessPoolExecutor(jobs) as pool:
        channels = list(pool.map(model_channel, [(mode, c, count, seed, plant) for c in range(16)]))
    codes = numpy.stack([channels[c]["codes"] for c in reversed(range(16))], axis=1)
    numpy.savetxt(folder / "samples.hex", codes, fmt="%04x", delimiter="")
    lines = setting_writes([DISCRIMINATOR] * 16, [channel_settings(c) for c in range(16)])
    lines.append(f"write {global_address('list_mode'):04x} 0000ffff")
    (folder / "settings.txt").write_text("\n".join(lines) + "\n")
    for channel in channels:
        del channel["codes"]
    print(f"{mode}: model and vectors of {count} samples in {time.time() - started:.0f} s")
    return channels


def build(threads):
    if shutil.which("verilator") is None:
        sys.exit("verilator is not installed")
    out = BUILD / "obj"
    out.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "--top-module", "tb_rate_pulse",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD", "-Wno-MULTIDRIVEN",
               "-O3", "-CFLAGS", "-O2", "-j", "4", "--Mdir", str(out), "-o", "Vtb_rate_pulse"]
    if threads > 1:
        command += ["--threads", str(threads)]
    command += [str(ROOT / source) for source in SOURCES]
    started = time.time()
    result = subprocess.run(command, cwd=out, capture_output=True, text=True)
    (out / "build.log").write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        sys.exit(f"verilator build failed, see {out / 'build.log'}:\n{result.stderr[-3000:]}")
    print(f"built in {time.time() - started:.0f} s")
    return out / "Vtb_rate_pulse"


def parse_output(path):
    events = [[] for _ in range(16)]
    histograms = []
    for line in path.read_text().splitlines():
        word = line.split()
        if word[0] == "event":
            events[int(word[1])].append([int(w, 16) for w in word[2:6]])
        elif word[0] == "histogram":
            histograms.append((int(word[2]), [int(v) for v in word[3:]]))
    return events, histograms


def account(channel, problems):
    """arrivals with a pcross of their own, and those merged into a neighbour's pulse"""
    times, c = channel["times"], channel["channel"]
    owned = [0] * len(times)
    for u in channel["pcross"]:
        index = bisect.bisect_right(times, u) - 1
        if index < 0 or u - times[index] >= CROSS_DELAY:
            problems.append(f"channel {c}: pcross at {u} follows no arrival")
            return 0, 0
        owned[index] += 1
    matched, merged = 0, 0
    for index, t in enumerate(times):
        gaps = ([t - times[index - 1]] if index else []) + ([times[index + 1] - t] if index + 1 < len(times) else [])
        near = min(gaps, default=float("inf"))
        if owned[index] == 1:
            matched += 1
        elif owned[index] == 0 and near < MERGE_GAP:
            merged += 1
        else:
            problems.append(f"channel {c}: arrival at {t:.1f} has {owned[index]} pcross, the nearest other "
                            f"arrival {near:.1f} samples away")
            return matched, merged
    return matched, merged


def compare(mode, channels, folder, figures, dump_mask, problems):
    events, histograms = parse_output(folder / "events.txt")
    totals = {"offered": 0, "merged_pileup": 0, "events": 0, "piled": 0}
    for channel in channels:
        c = channel["channel"]
        if channel["pending"]:
            problems.append(f"channel {c}: {channel['pending']} pulses complete after the samples end")
        matched, merged = account(channel, problems)
        offered = len(channel["times"])
        want = channel["events"]
        got = events[c]
        if got != want:
            index = next((i for i, (a, b) in enumerate(zip(got, want)) if a != b), min(len(got), len(want)))
            have = ListModeEvent.decode(got[index])[0] if index < len(got) else "none"
            model = ListModeEvent.decode(want[index])[0] if index < len(want) else "none"
            problems.append(f"channel {c}: event {index} of {len(got)} at the wire is {have}, model {model} "
                            f"of {len(want)}")
        if figures.get(f"pulses_{c}") != len(channel["pcross"]) or figures.get(f"produced_{c}") != len(want):
            problems.append(f"channel {c}: {figures.get(f'pulses_{c}')} pulses and {figures.get(f'produced_{c}')} "
                            f"events counted, model {len(channel['pcross'])} and {len(want)}")
        if figures.get(f"piled_{c}") != channel["piled"]:
            problems.append(f"channel {c}: {figures.get(f'piled_{c}')} piled-up events, model {channel['piled']}")
        lost = figures.get(f"queue_lost_{c}", 0)
        if len(got) + merged + lost != offered:
            problems.append(f"channel {c}: {len(got)} written + {merged} merged + {lost} lost in the queue "
                            f"differ from {offered} offered")
        totals["offered"] += offered
        totals["merged_pileup"] += merged
        totals["events"] += len(want)
        totals["piled"] += channel["piled"]
    final = histograms[-16:]
    if [c for c, bins in final] != list(range(16)):
        problems.append(f"final dump holds channels {[c for c, bins in final]}")
    for c, bins in final:
        if bins != channels[c]["histogram"]:
            index = next(i for i, (a, b) in enumerate(zip(bins, channels[c]["histogram"])) if a != b)
            problems.append(f"final histogram of channel {c}: bin {index} holds {bins[index]}, model "
                            f"{channels[c]['histogram'][index]}")
    during = histograms[:-16]
    if [c for c, bins in during] != [c for c in range(16) if dump_mask >> c & 1]:
        problems.append(f"dump during the run holds channels {[c for c, bins in during]}, mask {dump_mask:04x}")
    for c, bins in during:
        # every update complete well before the dump command is in, none after the final dump
        floor = [0] * HISTOGRAM_BINS
        for done, b in channels[c]["updates"]:
            if done < figures["dump_sample"] - 1000:
                floor[b] += 1
        if any(not low <= a <= high for a, low, high in zip(bins, floor, channels[c]["histogram"])):
            index = next(i for i, (a, low, high) in enumerate(zip(bins, floor, channels[c]["histogram"]))
                         if not low <= a <= high)
            problems.append(f"histogram of channel {c} dumped at sample {figures['dump_sample']}: bin {index} "
                            f"holds {bins[index]}, the model allows {floor[index]} to "
                            f"{channels[c]['histogram'][index]}")
    return totals


def simulate(binary, mode, count, seed, jobs, timeout, plant, dump_mask, folder=None):
    folder = folder or BUILD / (mode + (f"_{plant}" if plant else ""))
    channels = prepare(mode, count, seed, jobs, plant, folder)
    result = folder / "result.txt"
    if result.exists():
        result.unlink()
    window_from = START
    window_samples = count - TAIL - START
    command = [str(binary), f"+samples={folder / 'samples.hex'}", f"+settings={folder / 'settings.txt'}",
               f"+events={folder / 'events.txt'}", f"+result={result}", f"+count={count}", f"+arm={ARM}",
               f"+dump_at={count // 2 if dump_mask else -1}", f"+dump_mask={dump_mask:04x}", f"+window_from={window_from}", f"+window_samples={window_samples}"]
    command += [f"+{p}" for p in PLUSARGS] + ([f"+plant={plant}"] if plant in ("word", "channel") else [])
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
            figures[key] = float(value) if "." in value else int(value)
    problems = [line for line in text.splitlines() if line.startswith(("ERROR", "FAIL", "%Error", "%Fatal"))]
    totals = {}
    if figures and (folder / "events.txt").exists():
        totals = compare(mode, channels, folder, figures, dump_mask, problems)
    else:
        problems.append("no result file")
    passed = code == 0 and not problems and "TEST PASSED" in text
    return {"name": folder.name, "mode": mode, "count": count, "seed": seed, "wall": wall, "passed": passed,
            "problems": problems[:20], "figures": figures, "totals": totals, "command": " ".join(command)}


def summary(run):
    f, t = run["figures"], run["totals"]
    lines = [f"{run['name']}: {'passed' if run['passed'] else 'FAILED'} in {run['wall']:.0f} s wall"]
    if f and t:
        window_s = f["window_ns"] * 1e-9
        lost = f["queue_lost"] + f["merge_lost"] + f["refused"] + f["aborted"]
        lines.append(f"  simulated {f['simulated_ns'] / 1e6:.2f} ms, arrivals over {window_s * 1e3:.2f} ms")
        lines.append(f"  offered {t['offered']}, written {f['written']}, merged by pile-up {t['merged_pileup']}, "
                     f"lost {lost} (queue {f['queue_lost']}, merge {f['merge_lost']}, refused {f['refused']}, "
                     f"aborted {f['aborted']}), piled-up events {f['piled']}")
        lines.append(f"  window: {f['window_events'] / window_s / 16:.0f} events/s per channel, "
                     f"UDP payload {f['window_bytes'] / window_s / 1e6:.2f} MB/s, "
                     f"records {(f['window_bytes'] * 364 / 368) / window_s / 1e6:.2f} MB/s")
        lines.append(f"  packets {f['packets']}, data words {f['data_words']}, histogram records "
                     f"{f['histograms_at_wire']}")
        if f.get("dump_sample", -1) >= 0:
            lines.append(f"  dump during the run at sample {f['dump_sample']}, {f['dump_ns'] / 1000:.1f} us from the "
                         f"command to the last record")
    lines += [f"  {problem}" for problem in run["problems"]]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--runs", nargs="+", default=["periodic", "poisson"], choices=["periodic", "poisson"])
    parser.add_argument("--milliseconds", type=float, default=20.0, help="time of arrivals in each run")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=2, help="processes for the model of each run")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=7200)
    parser.add_argument("--plant", default="", choices=PLANTS, help="a fault that the checks must catch")
    parser.add_argument("--dump-mask", type=lambda text: int(text, 16), default=0x0003,
                        help="channels dumped in the middle of the run, in hex")
    parser.add_argument("--parallel", action="store_true", help="run the modes at the same time")
    parser.add_argument("--reuse", action="store_true", help="run the binary of the last build")
    arguments = parser.parse_args()

    count = START + int(arguments.milliseconds * 1e6 / SAMPLE_NS) + TAIL
    binary = BUILD / "obj" / "Vtb_rate_pulse"
    if not (arguments.reuse and binary.exists()):
        binary = build(arguments.threads)

    def one(mode):
        return simulate(binary, mode, count, arguments.seed, arguments.jobs, arguments.timeout, arguments.plant,
                        arguments.dump_mask)

    if arguments.parallel:
        with ThreadPoolExecutor(len(arguments.runs)) as pool:
            runs = list(pool.map(one, arguments.runs))
    else:
        runs = [one(mode) for mode in arguments.runs]
    text = "\n".join(summary(run) for run in runs)
    print(text)
    (BUILD / f"summary{'_' + arguments.plant if arguments.plant else ''}.txt").write_text(text + "\n")
    if arguments.plant:
        caught = all(not run["passed"] and run["figures"] and run["problems"] for run in runs)
        print(f"planted fault {arguments.plant}: {'caught in every run' if caught else 'MISSED'}")
        return 0 if caught else 1
    return 0 if all(run["passed"] for run in runs) else 1


if __name__ == "__main__":
    sys.exit(main())
