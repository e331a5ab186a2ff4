import bisect
import os
import random
import shutil
from dataclasses import dataclass, field

from simlib import SimError, run, verilator_build
from pulselib import HERE, RTL, build_lock, workdir

BINS = 2048
COUNT_MAX = (1 << 32) - 1
# updates that can wait, in one register
QUEUE = 1
# an update waits one cycle in its register, and longer while window reads take the slot
UPDATE_WAIT = 1
# edges from the one that takes a window read to the one that gives its count, in the read's third cycle
READ_LATENCY = 2
SWEEP = BINS
# cycles that the end of a sweep may take to reach clear_done
DONE_SLACK = 8
# cycles from the first load after a release to settled
SETTLE = 0

# a fault planted in the reference model, to see each check fail once
FAULT = os.environ.get("HISTOGRAM_FAULT", "")

# the cycles at which the clears of the last trace acted, with their requests and the choices searched
INFERRED = []


def build():
    sources = [RTL / "pulse" / "pulse_histogram.sv", HERE / "tb_pulse_histogram.sv"]
    with build_lock("histogram"):
        return verilator_build("test_pulse/histogram", "tb_pulse_histogram", sources,
                               flags=["--timescale", "1ns/1ps"])


class Stimulus:
    """cycle lines for the testbench; every line sets all inputs, which hold for its repeats"""

    def __init__(self):
        self.lines = []
        self.clear_request = 0
        self.dump_allow = 1
        self.loaded = 1

    def cycle(self, update=None, host=None, dump_start=0, repeats=1):
        if repeats <= 0:
            return
        self.lines.append(f"c {self.loaded} {self.clear_request} {int(update is not None)} {update or 0} "
                          f"{int(host is not None)} {host or 0} {dump_start} {self.dump_allow} {repeats}")

    def idle(self, repeats):
        self.cycle(repeats=repeats)

    def clear(self, steps=1, update=None, host=None):
        self.clear_request = (self.clear_request + steps) % 16
        self.cycle(update=update, host=host)

    def reset(self, cycles=20, unit=False):
        if unit:
            self.clear_request = 0
        self.lines.append(f"reset {cycles} {int(unit)}")
        self.lines.append("settle 100")

    def preload(self, bin_index, count):
        self.lines.append(f"preload {bin_index} {count}")

    def dump(self):
        self.cycle(dump_start=1)


def start():
    stimulus = Stimulus()
    stimulus.reset(unit=True)
    stimulus.idle(10)
    return stimulus


@dataclass
class Row:
    cycle: int
    rst: int
    loaded: int
    clear_request: int
    update_valid: int
    update_bin: int
    host_valid: int
    host_bin: int
    dump_start: int
    dump_allow: int
    host_done: int
    dump_done: int
    read_data: int
    clear_done: int
    settled: int


def parse_trace(path):
    rows, preloads = [], []
    for line in path.read_text().splitlines():
        word = line.split()
        if word[0] == "preload":
            preloads.append(tuple(int(w) for w in word[1:]))
        else:
            rows.append(Row(*(int(w) for w in word)))
    return rows, preloads


@dataclass
class Model:
    """the documented histogram for one choice of the cycles at which the clears act

    An update is issued UPDATE_WAIT cycles after it arrives, or later while window reads take the slot, in
    arrival order. An issued update counts for every item issued after it, and a clear
    counts from its cycle on, so a read issued in the cycle of a clear sees zero and an update arriving in that
    cycle is counted. Updates still waiting when a clear acts arrived before it and are dropped.
    """
    rows: list
    preloads: list
    acts: list
    start: int = 0
    stop: int = None
    history: dict = field(default_factory=dict)
    wipes: list = field(default_factory=list)
    reads: dict = field(default_factory=dict)
    free: list = field(default_factory=list)
    problems: list = field(default_factory=list)

    def value(self, bin_index, cycle):
        """count of a bin for an item issued at cycle"""
        changes = self.history.get(bin_index, [])
        position = bisect.bisect_left(changes, (cycle, -1)) - 1
        wipe = self.wipes[bisect.bisect_right(self.wipes, cycle) - 1] if self.wipes and self.wipes[0] <= cycle \
            else None
        if position < 0 or (wipe is not None and changes[position][0] < wipe):
            return 0
        return changes[position][1]

    def issue(self, bin_index, cycle):
        count = self.value(bin_index, cycle) + 1
        count = count & COUNT_MAX if FAULT == "saturate" else min(COUNT_MAX, count)
        effective = cycle + 1 if FAULT == "forward" else cycle
        self.history.setdefault(bin_index, []).append((effective, count))

    def play(self):
        waiting = []
        self.free = [False] * self.start
        preloads = {}
        for cycle, bin_index, count in self.preloads:
            preloads.setdefault(cycle, []).append((bin_index, count))
        acts = set(self.acts)
        for row in self.rows[self.start:self.stop]:
            t = row.cycle
            for bin_index, count in preloads.get(t, []):
                # placed ahead of edge t, seen by every item from t on
                self.history.setdefault(bin_index, []).append((t - 0.5, count))
            # a reset clears nothing, and an update waiting at a reset is still counted
            if FAULT == "reset_clears" and row.rst:
                self.wipes.append(t)
            if t in acts:
                self.wipes.append(t)
                waiting = []
                if FAULT == "clear_cycle" and row.update_valid:
                    row = Row(**{**row.__dict__, "update_valid": 0})
            if row.update_valid:
                waiting.append((t, row.update_bin))
            if row.host_valid:
                seen = self.value(row.host_bin, t)
                if FAULT == "same_cycle" and row.update_valid and row.update_bin == row.host_bin:
                    seen = min(COUNT_MAX, seen + 1)
                self.reads[t] = seen
                self.free.append(False)
            elif waiting and waiting[0][0] <= t - UPDATE_WAIT:
                self.issue(waiting.pop(0)[1], t)
                self.free.append(False)
            else:
                self.free.append(True)
            if len(waiting) > (0 if FAULT == "queue" else QUEUE):
                self.problems.append(f"the stimulus overfills the update queue at cycle {t}")
        return self


def envelope(rows):
    """cycles at which an update finds the register still taken, where the design loses it; the stimuli stay
    clear of them"""
    crowded, waiting = [], False
    for row in rows:
        taken = waiting and not row.host_valid
        if row.update_valid and waiting and not taken:
            crowded.append(row.cycle)
        waiting = bool(row.update_valid) or (waiting and not taken)
    return crowded


def host_reads(rows):
    """window reads and their answers; a missing or extra answer is a problem"""
    latency = READ_LATENCY + (1 if FAULT == "latency" else 0)
    # a reset ends the reads still in flight
    issued = [row.cycle for row in rows if row.host_valid and not row.rst
              and not any(later.rst for later in rows[row.cycle + 1:row.cycle + latency + 1])]
    answered = [row.cycle for row in rows if row.host_done]
    problems = []
    if [t + latency for t in issued] != answered:
        index = next((i for i, (a, b) in enumerate(zip(issued, answered)) if a + latency != b),
                     min(len(issued), len(answered)))
        problems.append(f"window read {index} of {len(issued)} issued at cycle "
                        f"{issued[index] if index < len(issued) else None} answered at cycle "
                        f"{answered[index] if index < len(answered) else None}, {latency} cycles expected")
    data = {t: rows[t + latency].read_data for t in issued if t + latency < len(rows)}
    return data, problems


def dump_reads(rows):
    """each dump: the cycles and values of its 2,048 answers, bin by bin"""
    dumps, current = [], None
    for row in rows:
        if row.dump_done:
            if current is None or len(current) == BINS:
                current = []
                dumps.append(current)
            current.append((row.cycle, row.read_data))
    return dumps


def clear_steps(rows):
    """cycles at which each clear is requested and at which clear_done counts it"""
    requested, completed = [], []
    for previous, row in zip(rows, rows[1:]):
        if row.rst or previous.rst:
            continue
        steps = (row.clear_request - previous.clear_request) % 16
        requested += [row.cycle] * steps
        done = (row.clear_done - previous.clear_done) % 16
        completed += [row.cycle] * done
    return requested, completed


def mismatch(model, reads, dumps, rows):
    """the first cycle of a read that the model contradicts, or None"""
    first = None

    def note(cycle, text):
        nonlocal first
        if first is None or cycle < first[0]:
            first = (cycle, text)

    stop = len(rows) if model.stop is None else model.stop
    for t, value in reads.items():
        if not model.start <= t < stop:
            continue
        want = model.reads.get(t)
        if want != value:
            note(t, f"window read of bin {rows[t].host_bin} at cycle {t} gave {value}, the model {want}")
    for number, answers in enumerate(dumps):
        for bin_index, (cycle, value) in enumerate(answers):
            issue = cycle - READ_LATENCY
            if FAULT == "dump":
                bin_index ^= 1
            if not model.start <= issue < stop:
                continue
            want = model.value(bin_index, issue)
            if value != want:
                note(issue, f"dump {number} bin {bin_index} answered at cycle {cycle} with {value}, the model "
                     f"{want} for a read issued at {issue}")
                break
    return first


def free_bound(free, end, needed):
    """the latest start from which [start, end) holds the needed free cycles"""
    count = 0
    for t in range(min(end, len(free)) - 1, -1, -1):
        count += free[t]
        if count >= needed:
            return t
    return -1


def check_trace(rows, preloads):
    """every read, dump word, clear completion and the settling against the documented rules"""
    problems = []
    crowded = envelope(rows)
    if crowded:
        problems.append(f"the stimulus sends an update while one waits behind a window read at cycles "
                        f"{crowded[:6]}")
    reads, read_problems = host_reads(rows)
    problems += read_problems
    dumps = dump_reads(rows)
    starts = [row.cycle for row in rows if row.dump_start] + ([len(rows)] if FAULT == "dump_count" else [])
    if len(dumps) != len(starts) or any(len(answers) != BINS for answers in dumps):
        problems.append(f"{len(starts)} dumps started, answers {[len(a) for a in dumps]}")
    for start_cycle, answers in zip(starts, dumps):
        if answers and answers[0][0] <= start_cycle:
            problems.append(f"a dump started at cycle {start_cycle} answered at cycle {answers[0][0]}")
    for answers in dumps:
        for cycle, value in answers:
            issue = cycle - READ_LATENCY
            if rows[issue].host_valid != (FAULT == "dump_slot"):
                problems.append(f"a dump read answered at cycle {cycle} took the slot of a window read")
                break
            allowed = [rows[t].dump_allow != (FAULT == "allow") for t in range(max(0, issue - 2), issue + 1)]
            if not any(allowed):
                problems.append(f"a dump read answered at cycle {cycle} was issued while dump_allow was low")
                break

    # settled rises a cycle after the first load that follows each release, since no sweep follows a reset
    releases = [row.cycle for previous, row in zip(rows, rows[1:]) if previous.rst and not row.rst]
    for release in releases:
        load = next((row.cycle for row in rows[release:] if row.loaded), None)
        rise = next((row.cycle for row in rows[release:] if row.settled), None)
        latest = SETTLE + (0 if FAULT != "settle" else -1)
        if load is None or rise is None or not 0 <= rise - load <= latest:
            problems.append(f"settled rose at cycle {rise} after the release at {release} and the load at {load}, "
                            f"within {latest} cycles of the load expected")

    requested, completed = clear_steps(rows)
    expected_done = len(requested) - (1 if FAULT == "clear_done" else 0)
    if len(completed) != expected_done:
        problems.append(f"{len(requested)} clears requested at {requested[:8]}, {len(completed)} completed at "
                        f"{completed[:8]}")
        return problems

    # The cycle at which each clear acts is not visible at the ports. It lies after its request and after the
    # previous sweep, and leaves 2,048 free cycles before its completion. One choice must explain every read.
    first_model = Model(rows, preloads, []).play()
    ranges = []
    for index, (request, done) in enumerate(zip(requested, completed)):
        # a clear waits for the settings after a release, so it acts only in a settled cycle with loaded set
        low = max(request, completed[index - 1] - 2 if index else 0)
        low = next((t for t in range(low, len(rows)) if rows[t].settled and rows[t].loaded), low)
        high = free_bound(first_model.free, done + 1, SWEEP + (1 if FAULT == "sweep" else 0))
        ranges.append(range(low, high + 1))
        if high < low:
            problems.append(f"clear {index}: requested at cycle {request}, completed at {done}, with fewer than "
                            f"{SWEEP} free cycles after the request or the previous completion")
            return problems
    paths = [[]]
    best = None
    for index, choices in enumerate(ranges):
        horizon = ranges[index + 1][0] if index + 1 < len(ranges) else len(rows)
        kept = []
        for path in paths:
            for act in choices:
                # the counts from the previous clear on explain every read up to the next one
                begin = path[-1] if path else 0
                model = Model(rows, preloads, path[-1:] + [act], begin, horizon + READ_LATENCY + 1).play()
                found = mismatch(model, reads, dumps, rows)
                if found is None or found[0] >= horizon:
                    kept.append(path + [act])
                elif best is None or found[0] > best[0]:
                    best = found
        if not kept:
            problems.append(f"no cycle of {choices.start} to {choices.stop - 1} for clear {index} explains the "
                            f"reads: {best[1] if best else ''}")
            return problems
        # the counts after a clear do not depend on the cycles of the clears before it
        latest = {}
        for path in kept:
            latest.setdefault(path[-1], path)
        paths = list(latest.values())
    model = Model(rows, preloads, paths[0]).play()
    INFERRED[:] = [(request, sorted({path[index] for path in paths}), len(choices))
                   for index, (request, choices) in enumerate(zip(requested, ranges))]
    problems += model.problems
    found = mismatch(model, reads, dumps, rows)
    if found:
        problems.append(found[1])

    # a sweep takes 2,048 free cycles, and clear_done counts it with its last one
    for index, (act, done) in enumerate(zip(paths[0], completed)):
        free = sum(model.free[act:done + 1])
        if free < SWEEP:
            problems.append(f"clear {index} acted at cycle {act} and completed at {done} after {free} free cycles")
        count, end = 0, None
        for t in range(act, len(model.free)):
            count += model.free[t]
            if count >= SWEEP:
                end = t
                break
        if end is not None and done > end + DONE_SLACK:
            problems.append(f"clear {index} acted at cycle {act}, had its free cycles by {end} and completed "
                            f"only at {done}")
    return problems


def run_stimulus(name, stimulus):
    folder = workdir(f"histogram_{name}")
    path = folder / "stimulus.txt"
    path.write_text("\n".join(stimulus.lines) + "\n")
    trace = folder / "trace.txt"
    problems = []
    try:
        run(build(), [f"stimulus={path}", f"trace={trace}"], timeout=300)
    except SimError as error:
        problems.append(str(error))
    if not trace.exists():
        raise AssertionError("\n".join(problems + ["no trace"]))
    rows, preloads = parse_trace(trace)
    problems += check_trace(rows, preloads)
    if problems:
        raise AssertionError("\n".join(problems[:20]) + f"\nstimulus and trace kept in {folder}")
    shutil.rmtree(folder, ignore_errors=True)
    return rows


def test_same_bin_in_consecutive_cycles():
    # bursts of updates of one bin in consecutive cycles, read in the cycle of the first update, in the first
    # cycle after the burst and a few cycles later
    stimulus = start()
    for length in range(2, 10):
        bin_index = 100 + length
        stimulus.cycle(update=bin_index, host=bin_index)
        stimulus.cycle(update=bin_index, repeats=length - 1)
        stimulus.cycle(host=bin_index)
        stimulus.cycle(host=bin_index)
        stimulus.idle(length % 3)
        stimulus.cycle(host=bin_index)
        stimulus.idle(3)

    # two bins alternating in consecutive cycles, and one bin every second cycle, read one to four cycles behind
    for gap in (1, 2, 3, 4):
        for k in range(12):
            stimulus.cycle(update=(300, 301, 300, 302)[k % 4])
        for delay in range(gap - 1):
            stimulus.idle(1)
        stimulus.cycle(host=300)
        for k in range(8):
            stimulus.cycle(update=310)
            stimulus.cycle(host=310 if k % gap == 0 else None)
        stimulus.idle(4)
        for b in (300, 301, 302, 310):
            stimulus.cycle(host=b)
    for b in range(100, 110):
        stimulus.cycle(host=b)
        stimulus.idle(1)
    stimulus.idle(20)
    stimulus.dump()
    stimulus.idle(2300)
    rows = run_stimulus("consecutive", stimulus)
    assert sum(row.update_valid for row in rows) > 100


def test_read_in_the_cycle_of_an_update():
    # a window read of the bin updated in the same cycle misses that update and later reads see it, also when
    # the next reads follow in consecutive cycles and hold the update back
    stimulus = start()
    for repeat in range(4):
        stimulus.cycle(update=7, host=7)
        for k in range(repeat):
            stimulus.cycle(host=7)
        stimulus.idle(repeat % 2)
        stimulus.cycle(host=7)
        stimulus.idle(3)
    for other in (8, 9):
        # a read of another bin in the cycle of an update, then a read of both
        stimulus.cycle(update=7, host=other)
        stimulus.cycle(update=other)
        stimulus.cycle(host=7)
        stimulus.cycle(host=other)
        stimulus.idle(3)
    stimulus.idle(10)
    run_stimulus("same_cycle", stimulus)


def test_saturation():
    # bins preloaded a few counts below 2**32 - 1 hold there under updates in consecutive cycles
    stimulus = start()
    stimulus.preload(5, COUNT_MAX - 3)
    stimulus.preload(6, COUNT_MAX)
    stimulus.preload(2047, COUNT_MAX - 1)
    stimulus.idle(2)
    stimulus.cycle(host=5)
    for k in range(6):
        stimulus.cycle(update=5)
        stimulus.cycle(host=5)
    stimulus.cycle(update=5, repeats=4)
    stimulus.idle(4)
    stimulus.cycle(host=5)
    stimulus.cycle(update=6, host=6)
    stimulus.cycle(update=6)
    stimulus.idle(4)
    stimulus.cycle(host=6)
    stimulus.cycle(update=2047, repeats=3)
    stimulus.cycle(host=2047)
    stimulus.idle(4)
    stimulus.cycle(host=2047)
    stimulus.idle(4)
    stimulus.dump()
    stimulus.idle(2100)

    # a clear brings a saturated bin back to zero and it counts again
    stimulus.clear()
    stimulus.idle(2200)
    stimulus.cycle(host=5)
    stimulus.cycle(update=5, repeats=2)
    stimulus.idle(4)
    stimulus.cycle(host=5)
    stimulus.idle(4)
    rows = run_stimulus("saturation", stimulus)
    assert any(row.host_done and row.read_data == COUNT_MAX for row in rows)


BUSY = (40, 41, 42, 43)


def clear_trial(stimulus, rng, phase, step=1, dense=False):
    """updates across a clear: every cycle when dense, so the counts left pin the cycle of the clear, otherwise
    every second cycle with window reads between them that see the old counts change to the new"""
    for b in BUSY:
        stimulus.cycle(update=b, repeats=3)
    stimulus.idle(6)
    if dense:
        stimulus.clear(steps=step, update=rng.choice(BUSY))
        stimulus.cycle(update=rng.choice(BUSY), repeats=1)
        for k in range(phase + 24):
            stimulus.cycle(update=rng.choice(BUSY))
    else:
        stimulus.clear(steps=step, update=rng.choice(BUSY) if phase % 2 else None,
                       host=None if phase % 2 else rng.choice(BUSY))
        for k in range(phase // 2):
            stimulus.cycle(update=rng.choice(BUSY))
            stimulus.cycle(host=rng.choice(BUSY))
        for k in range(10):
            stimulus.cycle(update=rng.choice(BUSY))
            stimulus.cycle(host=rng.choice(BUSY))
    stimulus.idle(10)


def read_busy(stimulus):
    for b in BUSY:
        stimulus.cycle(host=b)
    stimulus.idle(4)


def test_clear_during_updates():
    # the clear acts at one cycle: updates before it are gone, updates from it on count, once each, and the
    # reads around it change from the old counts to the new ones at that cycle
    rng = random.Random(3)
    stimulus = start()
    for phase in range(8):
        clear_trial(stimulus, rng, phase)
        stimulus.idle(2100)
        read_busy(stimulus)
        clear_trial(stimulus, rng, phase, dense=True)
        stimulus.idle(2100)
        read_busy(stimulus)
    rows = run_stimulus("clear", stimulus)
    requested, completed = clear_steps(rows)
    assert len(completed) == 16


def test_clears_that_meet():
    # a clear requested during the sweep of the previous one acts after it, two clears in one step act one
    # after the other, and a dump runs across a clear
    rng = random.Random(5)
    stimulus = start()
    for b in range(0, 64):
        stimulus.cycle(update=b, repeats=2)
    clear_trial(stimulus, rng, 1)
    stimulus.idle(500)
    clear_trial(stimulus, rng, 2)
    stimulus.idle(4000)
    read_busy(stimulus)
    clear_trial(stimulus, rng, 3, step=2)
    stimulus.idle(6000)
    read_busy(stimulus)
    for b in range(0, 64):
        stimulus.cycle(update=b)
    stimulus.dump()
    stimulus.idle(700)
    stimulus.clear()
    for k in range(300):
        stimulus.cycle(update=rng.randrange(0, 64))
    stimulus.idle(5000)
    read_busy(stimulus)
    rows = run_stimulus("clears_meet", stimulus)
    requested, completed = clear_steps(rows)
    assert len(completed) == 5


def test_random_traffic():
    # random updates, reads, dumps with dump_allow toggling, clears and one reset in mid-traffic
    rng = random.Random(11)
    stimulus = start()
    hot = [rng.randrange(BINS) for _ in range(12)]
    waiting = False
    for k in range(30000):
        if k in (8000, 17000):
            stimulus.clear()
            waiting = False
            continue
        if k == 12000:
            stimulus.dump()
            waiting = False
            continue
        if k == 24000:
            stimulus.reset(7)
            waiting = False
            continue
        if k % 500 == 0:
            stimulus.dump_allow = int(rng.random() < 0.7)
        update = rng.choice(hot) if rng.random() < 0.45 else None
        host = rng.choice(hot) if rng.random() < 0.08 else None
        if update is not None and waiting and host is not None and FAULT != "envelope":
            host = None
        stimulus.cycle(update=update, host=host)
        waiting = update is not None or (waiting and host is not None)
    stimulus.dump_allow = 1
    stimulus.idle(3000)
    stimulus.dump()
    stimulus.idle(2200)
    rows = run_stimulus("random", stimulus)
    assert sum(row.host_valid for row in rows) > 1000


def test_counts_kept_across_resets():
    # counts outlive a processing reset and a unit reset, and a clear written while the domain is held acts
    # after the release
    stimulus = start()
    bins = [5, 700, 2047]
    for k in range(300):
        stimulus.cycle(update=bins[k % 3])
        stimulus.idle(1)
    stimulus.idle(10)
    stimulus.reset(9)
    for b in bins:
        stimulus.cycle(host=b)
        stimulus.idle(3)
    stimulus.cycle(update=700)
    stimulus.idle(2)
    stimulus.reset(5, unit=True)
    for b in bins:
        stimulus.cycle(host=b)
        stimulus.idle(3)
    stimulus.loaded = 0
    stimulus.clear()
    stimulus.reset(12)
    stimulus.loaded = 1
    stimulus.idle(2)
    for b in bins:
        stimulus.cycle(host=b)
        stimulus.idle(3)
    stimulus.idle(2100)
    stimulus.cycle(host=700)
    stimulus.idle(3)
    rows = run_stimulus("resets", stimulus)
    reads, problems = host_reads(rows)
    values = [reads[t] for t in sorted(reads)]
    assert values == [100, 100, 100, 100, 101, 100, 0, 0, 0, 0], values
