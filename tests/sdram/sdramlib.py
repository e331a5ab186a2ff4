"""Scripts, builds and stream checks for the event buffer tests."""
import contextlib
import fcntl
import os
import pathlib
import random

import yaml

from simlib import ROOT, SimError, package_files, run, verilator_build

WORK = ROOT / "build" / "test_shell"
HERE = pathlib.Path(__file__).resolve().parent
PROTOCOL = ROOT / "tests" / "cases" / "protocol"

SDRAM_RTL = ["sdram/dma_fifo.sv", "sdram/dma_registers.sv", "sdram/event_dma.sv", "sdram/sdram_io_reg.sv",
             "sdram/sdram_ctrl.sv"]
IO_MODELS = ["OFS1P3DX.v", "IFS1P3DX.v", "BB.v"]

PAGE = {"fill": 0, "unread": 1, "records": 2, "grants": 3, "refusals": 4, "skips": 5, "words_written": 6,
        "words_read": 7, "status": 8, "refreshes": 9}
RECORD = 0x10
SKIP = 0x01
ANY = None

# read words leave the SDRAM model at the part's CAS latency
LATE = 0

# a ring of 4,096 words wraps within a short run
RING_LOG2 = 12


@contextlib.contextmanager
def build_lock(name):
    path = WORK / "locks" / (name.replace("/", "_") + ".lock")
    path.parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w") as handle:
        fcntl.flock(handle, fcntl.LOCK_EX)
        try:
            yield
        finally:
            fcntl.flock(handle, fcntl.LOCK_UN)


def models():
    """the behavioral models, or a copy named by SHELL_TEST_MODELS"""
    return pathlib.Path(os.environ.get("SHELL_TEST_MODELS") or ROOT / "sim" / "models")


def sources(rtl=None):
    rtl = pathlib.Path(rtl) if rtl else ROOT / "rtl"
    return (package_files() + [ROOT / "sim" / "ecp5" / name for name in IO_MODELS]
            + [rtl / name for name in SDRAM_RTL] + [models() / "sdram_model.sv", HERE / "tb_sdram_dma.sv"])


def build(rtl=None):
    rtl = rtl or os.environ.get("SHELL_TEST_RTL")
    copy = rtl or os.environ.get("SHELL_TEST_MODELS")
    name = "test_shell/sdram_dma" + ("_copy" if copy else "")
    with build_lock(name):
        return verilator_build(name, "tb_sdram_dma", sources(rtl), params={"RING_LOG2": RING_LOG2},
                               flags=["--timescale", "1ns/1ps"])


class Script:
    """Lines of the three testbench threads: producers 0 and 1, and control (2)"""

    def __init__(self):
        self.lines = []
        self.flag = 0

    def add(self, thread, command, a=0, b=0):
        self.lines.append(f"{thread} {command} {a} {b}")

    def sync(self, source, target):
        """target waits until source has come this far"""
        self.flag += 1
        self.add(source, "signal", self.flag)
        self.add(target, "wait", self.flag)

    def barrier(self):
        for source in range(3):
            for target in range(3):
                if source != target:
                    self.sync(source, target)

    def record(self, producer, words, tag, send=None, expect=0):
        """request, then the record's words up to send (all when None)"""
        self.add(producer, "req", words, expect)
        self.add(producer, "record", tag, words if send is None else send)

    def text(self):
        return "\n".join(self.lines) + "\n"


def simulate(name, script, rtl=None, limit=3_000_000, timeout=110, late=LATE):
    binary = build(rtl)
    folder = WORK / "sdram" / name
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "script.txt").write_text(script.text())
    output = run(binary, [f"script={folder / 'script.txt'}", f"log={folder / 'run.log'}", f"limit={limit}",
                          f"sdram_late_read_cycles={late}"], cwd=folder, timeout=timeout)
    return parse(folder / "run.log"), output


def parse(path):
    log = {"events": [], "page": {}, "page_reads": [], "bursts": {}, "efficiency": []}
    for line in path.read_text().splitlines():
        fields = line.split()
        kind = fields[0]
        if kind == "page":
            log["page"][int(fields[1])] = (int(fields[2], 16), int(fields[3]), int(fields[4]))
            log["page_reads"].append((int(fields[1]), int(fields[2], 16), int(fields[3]), int(fields[4])))
        elif kind == "bursts":
            log["bursts"][(int(fields[1]), int(fields[2]))] = int(fields[3])
        elif kind == "model":
            log["model"] = dict(zip(("errors", "refreshes", "reinitializations", "written", "read", "unwritten"),
                                    map(int, fields[1:])))
        elif kind == "resets":
            log["resets"] = int(fields[1])
        elif kind == "lost":
            log["lost"] = int(fields[1], 16)
        elif kind == "efficiency":
            log["efficiency"].append((int(fields[1]), int(fields[2])))
        else:
            log["events"].append(fields)
    if "model" not in log:
        raise SimError(f"{path} has no end summary")
    return log


def expected_epochs(log, tags):
    """records that must appear on the stream, per epoch between resets, in grant order

    tags gives, per producer, the tag of each granted record in order (None for explicit words)"""
    epochs = [{"records": [], "streamed": [], "grants": 0, "refusals": 0, "skips": 0}]
    open_record = {0: None, 1: None}
    grant_count = {0: 0, 1: 0}
    for fields in log["events"]:
        kind = fields[0]
        epoch = epochs[-1]
        if kind == "stream":
            epoch["streamed"].append(int(fields[1], 16))
        elif kind == "reset":
            for producer in open_record:
                open_record[producer] = None
            epochs.append({"records": [], "streamed": [], "grants": 0, "refusals": 0, "skips": 0})
        elif kind == "grant":
            producer, words = int(fields[1]), int(fields[2])
            record = {"producer": producer, "words": words, "data": [], "state": "open",
                      "tag": tags[producer][grant_count[producer]] if tags else None}
            grant_count[producer] += 1
            epoch["records"].append(record)
            epoch["grants"] += 1
            open_record[producer] = record
        elif kind == "refuse":
            epoch["refusals"] += 1
            if tags:
                grant_count[int(fields[1])] += 1
        elif kind == "retry":
            epoch["refusals"] += 1
        elif kind == "word":
            open_record[int(fields[1])]["data"].append(int(fields[2], 16))
        elif kind == "done":
            record = open_record[int(fields[1])]
            record["state"] = "done"
            open_record[int(fields[1])] = None
        elif kind in ("abort", "abandoned"):
            record = open_record[int(fields[1])]
            if record is not None and record["state"] == "open":
                record["state"] = "skip"
                epoch["skips"] += 1
                open_record[int(fields[1])] = None
        elif kind == "cutrequest":
            if tags:
                grant_count[int(fields[1])] += 1
        elif kind == "cutword":
            open_record[int(fields[1])] = None
    return epochs


def record_words(record):
    words = record["words"]
    if record["state"] == "skip":
        return [(SKIP << 24) | words] + [ANY] * (words - 1)
    if record["tag"] is None:
        return record["data"]
    return [(RECORD << 24) | words] + [((record["tag"] & 0xFFFF) << 16) | i for i in range(1, words)]


def check_stream(log, tags=None, complete=True):
    """every epoch's stream is its committed records in grant order, the last epoch complete"""
    epochs = expected_epochs(log, tags)
    problems = []
    for number, epoch in enumerate(epochs):
        expected = []
        for record in epoch["records"]:
            if record["state"] in ("done", "skip"):
                expected += record_words(record)
            elif number == len(epochs) - 1:
                problems.append(f"epoch {number}: a record of producer {record['producer']} never finished")
        streamed = epoch["streamed"]
        last = number == len(epochs) - 1
        if len(streamed) > len(expected) or (last and complete and len(streamed) != len(expected)):
            problems.append(f"epoch {number}: {len(streamed)} words streamed, {len(expected)} committed")
        for index, (seen, wanted) in enumerate(zip(streamed, expected)):
            if wanted is not ANY and seen != wanted:
                problems.append(f"epoch {number}: stream word {index} is {seen:08x}, expected {wanted:08x}")
                break
    if problems:
        raise AssertionError("\n".join(problems[:20]))
    return epochs


def check_counts(log, epochs):
    last = epochs[-1]
    page = {name: log["page"][offset][0] for name, offset in PAGE.items()}
    committed = sum(1 for record in last["records"] if record["state"] in ("done", "skip"))
    wanted = {"grants": last["grants"], "refusals": last["refusals"], "skips": last["skips"],
              "records": committed, "words_read": len(last["streamed"]), "fill": 0, "unread": 0}
    problems = [f"page 5 {name} = {page[name]}, expected {value}" for name, value in wanted.items()
                if page[name] != value]
    if page["status"] & 0b1111 != 0b1001:
        problems.append(f"page 5 status = {page['status']:#x}, expected init_done and empty only")
    if log["model"]["reinitializations"] != log["resets"]:
        problems.append(f"{log['model']['reinitializations']} SDRAM initializations after a reset, "
                        f"{log['resets']} resets applied")
    if page["refreshes"] == 0 or log["model"]["refreshes"] == 0:
        problems.append("no refresh seen")
    if problems:
        raise AssertionError("\n".join(problems))


def random_traffic(script, seed, count, sizes, aborts=0.0, gaps=(100, 100), tag_base=0, pending_aborts=False,
                   pause=None):
    """count records per producer of random size; returns the tags in request order"""
    rng = random.Random(seed)
    tags = {0: [], 1: []}
    for producer in (0, 1):
        script.add(producer, "gap", gaps[producer])
        for index in range(count):
            words = rng.randint(*sizes)
            tag = tag_base + producer * 0x4000 + index
            tags[producer].append(tag)
            if aborts and rng.random() < aborts:
                choice = rng.random()
                if pending_aborts and choice < 0.3:
                    script.add(producer, "reqabort", words, rng.randint(0, 3))
                else:
                    script.record(producer, words, tag, send=rng.randint(0, words - 1))
                    script.add(producer, "abort")
            else:
                script.record(producer, words, tag)
            if pause:
                script.add(producer, "idle", rng.randint(*pause))
            elif rng.random() < 0.2:
                script.add(producer, "idle", rng.randint(1, 200))
    return tags


def protocol_case(path):
    """script of a DMA case from the protocol models, and its expected stream"""
    case = yaml.safe_load(pathlib.Path(path).read_text())
    script = Script()
    previous = None
    for step in case["steps"]:
        if "producer" in step:
            thread = step["producer"]
        else:
            thread = 2
        if previous is not None and previous != thread:
            script.sync(previous, thread)
        if "request" in step:
            expect = {"grant": 1, "refuse": 2}[step.get("expect", "grant")]
            script.add(thread, "req", step["request"], expect)
        elif "data" in step:
            for word in step["data"]:
                script.add(thread, "word", word)
        elif "abort" in step:
            script.add(thread, "abort")
        elif step.get("sdram") == "stall_writes":
            script.add(thread, "stall", 1)
        elif step.get("sdram") == "release_writes":
            script.add(thread, "stall", 0)
        elif step.get("stream") == "expect_empty":
            script.add(thread, "empty", step["cycles"])
        else:
            raise ValueError(f"{path}: unknown step {step}")
        previous = thread
    stream = []
    for record in case["stream"]:
        stream += [ANY if word == "*" else word for word in record]
    return script, stream
