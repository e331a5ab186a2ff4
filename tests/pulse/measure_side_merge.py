"""Cycles per event of pulse_side_merge with every channel of both sides offering at once, and with --bursts the
queue losses of bursts on the pulse core against one event every 7 or 8 cycles, outside make test:
python3 tests/pulse/measure_side_merge.py [--bursts]"""
import collections
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent.parent / "model"))

from simlib import run
from pulselib import workdir
from test_pulse_merge import build

PERIOD_PS = 12500

# an event offered on every channel in every cycle; side 1 has list mode off, so its events are taken and
# dropped and the list-mode FIFO never holds back side 0
folder = workdir("measure_side_merge")
plusargs = [f"log={folder / 'sources.txt'}", f"sink={folder / 'sink.txt'}", "cycles=2000", "rate=10000",
            "ready=100", "enable=00ff"]
print(run(build(), plusargs, timeout=1200).strip().splitlines()[-2:])

takes = collections.defaultdict(list)
for line in (folder / "sources.txt").read_text().splitlines():
    word = line.split()
    if word[0] == "take":
        takes[int(word[1]) // 8].append(float(word[2]))
for side, times in sorted(takes.items()):
    times.sort()
    gaps = collections.Counter(round((b - a) / PERIOD_PS) for a, b in zip(times, times[1:]))
    print(f"side {side}: {len(times)} takes, cycles between takes {dict(sorted(gaps.items()))}")
print("logs in", folder)


# bursts of step pulses on channel 0 of the pulse core, from an empty queue: the channel's queue_lost against a
# queue of 32 places from pcross until the event leaves, one leaving at most every `period` cycles
from dataclasses import replace

from pulse_corelib import Run, Scenario, channel_address, parse_log, run_scenario
from pulselib import DISCRIMINATOR, pulses, shaping

QUEUE = 32
CFD_CYCLES = 6


def predicted_loss(arrivals, period):
    leaves, lost, last = [], 0, -10 ** 9
    for cross, done in arrivals:
        if sum(1 for entered, left in leaves if entered <= cross < left) >= QUEUE:
            lost += 1
            continue
        last = max(done + CFD_CYCLES, last + period)
        leaves.append((cross, last))
    return lost


def burst(name, channels, count, spacing):
    times = [6000 + spacing * k for k in range(count)]
    fast = replace(DISCRIMINATOR, fast_length=0, bl_shift=4)
    settings = shaping(rise=4, flat=2, pileup=0, pulse_threshold=20)
    samples = [pulses(6000 + spacing * count + 3000, times if c in channels else (), seed=60 + c, rise=0.0,
                      amplitude=40.0, noise=0.0) for c in range(16)]
    item = Run(name, samples, fast, settings)
    reads = []
    for c in channels:
        reads += [f"read_log {channel_address(c, 'queue_lost'):04x} 1", f"read_log {channel_address(c, 'events'):04x} 1"]
    scenario = Scenario(name, [item], extra=reads, dump_after=False)
    try:
        log = run_scenario(scenario)
    except AssertionError as error:
        # events lost in the queue differ from the model, which has no queue
        print(str(error).splitlines()[0])
        log = parse_log(pathlib.Path(str(error).splitlines()[-1].split(" kept in ")[-1]) / "received.txt")
    values = [v[2] for v in log.values]
    # the side serves its busy channels in turn, so each channel's queue empties once per round
    made = [sorted((p.cross, p.done) for p in item.pulses if p.channel == c) for c in channels]
    predicted = {period: [predicted_loss(arrivals, period * len(channels)) for arrivals in made] for period in (7, 8)}
    print(f"{name}: {[len(m) for m in made]} pulses on channels {channels}, {spacing} samples apart, queue_lost "
          f"{values[0::2]}, events {values[1::2]}; predicted loss with one event of the side every 7 cycles "
          f"{predicted[7]}, every 8 cycles {predicted[8]}")


if "--bursts" in sys.argv:
    burst("burst_200_5", [0], 200, 5)
    burst("burst_200_6", [0], 200, 6)
    burst("burst_150_8", [0], 150, 8)
    burst("burst_two_150_10", [0, 1], 150, 10)
