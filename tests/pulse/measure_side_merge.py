"""Cycles per event of pulse_side_merge with every channel of both sides offering at once, outside make test:
python3 tests/pulse/measure_side_merge.py"""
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
