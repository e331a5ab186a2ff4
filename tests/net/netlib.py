"""Scripts, builds and response parsing for the network unit tests."""
import contextlib
import fcntl
import os
import pathlib

from simlib import ROOT, SimError, package_files, run, verilator_build

WORK = ROOT / "build" / "test_shell"
HERE = pathlib.Path(__file__).resolve().parent
PROTOCOL = ROOT / "tests" / "cases" / "protocol"

NET_RTL = ["net/net_pkg.sv", "common/reset_sync.sv", "common/sync_bit.sv", "net/net_frame_fifo.sv",
           "net/net_rgmii_rx.sv", "net/net_rgmii_tx.sv", "net/net_mac_rx.sv", "net/net_mac_tx.sv",
           "net/net_stream.sv", "net/net_control.sv", "net/net_bridge.sv", "net/net_regs.sv", "net/net_mdio.sv",
           "net/net_top.sv", "top/reg_decoder.sv", "top/reg_group.sv", "common/reg_page_port.sv"]
def models():
    folder = pathlib.Path(os.environ.get("SHELL_TEST_MODELS") or ROOT / "sim" / "models")
    return [ROOT / "sim" / "ecp5" / "DELAYG.v", ROOT / "sim" / "ecp5" / "IDDRX1F.v", ROOT / "sim" / "ecp5" / "ODDRX1F.v", folder / "rgmii_phy.sv",
            folder / "host_net.sv"]

MAGIC = 0x53520100
OPEN = 1
READ, WRITE, BURST, INVALID = 0, 1, 2, 3

# register addresses of the test register file and page 4
SCRATCH = 0x000C
BUS_ERRORS = 0x0010
RESET = 0x0014
RAM = 0x0800
STATUS = 0x3040
UNMAPPED = 0x4000
NET = 0x2000
COUNTERS = {"rx_frames": 0x2040, "fcs_errors": 0x2044, "rx_dropped": 0x2048, "requests_executed": 0x204C,
            "rejected_1": 0x2050, "rejected_2": 0x2054, "rejected_3": 0x2058, "rejected_4": 0x205C,
            "rejected_5": 0x2060, "responses_resent": 0x2064, "stream_packets": 0x2068, "stream_sequence": 0x206C}
HOST_IP = 0xC0A8010A
HOST_MAC = 0x020000000010
UNIT_IP = 0xC0A80132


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


def build(rtl=None):
    rtl = pathlib.Path(rtl or os.environ.get("SHELL_TEST_RTL") or ROOT / "rtl")
    copy = rtl != ROOT / "rtl" or "SHELL_TEST_MODELS" in os.environ
    name = "test_shell/net" + ("_copy" if copy else "")
    sources = package_files() + models() + [rtl / name for name in NET_RTL] + [HERE / "tb_net.sv"]
    with build_lock(name):
        return verilator_build(name, "tb_net", sources, flags=["--timescale", "1ns/1ps"])


def operation(kind, address, value=None):
    if kind == "read":
        return [(READ << 30) | address]
    if kind == "write":
        return [(WRITE << 30) | address, value]
    if kind == "burst":
        return [(BURST << 30) | (value << 16) | address]
    if kind == "raw":
        return [address]
    raise ValueError(kind)


class Response:
    def __init__(self, words):
        self.words = words
        self.flags = words[0] & 0xFF
        self.token = words[1]
        self.sequence = words[2]
        self.status = words[3] >> 16
        self.executed = words[3] & 0xFFFF
        self.results = words[4:]

    def __eq__(self, other):
        return self.words == other.words

    def __repr__(self):
        return f"Response(status {self.status}, token {self.token:08x}, seq {self.sequence}, " \
               f"{len(self.results)} results)"


class NetScript:
    def __init__(self):
        self.lines = []
        self.next_id = 1
        self.slot_names = {}
        self.requests = {}

    def slot(self, name):
        return self.slot_names.setdefault(name, len(self.slot_names))

    def request(self, port, seq, ops=(), open=False, token=0, mode=0, bind=None, word0=None, timeout_us=200,
                words=None):
        """token is a number or the name of a token bound earlier; returns the request id"""
        identity = self.next_id
        self.next_id += 1
        first = word0 if word0 is not None else MAGIC | (OPEN if open else 0)
        if isinstance(token, str):
            self.lines.append(f"begin {identity} {port} {first} {self.slot(token)} 0 {seq}")
        else:
            self.lines.append(f"begin {identity} {port} {first} -1 {token} {seq}")
        body = list(words or [])
        for op in ops:
            body += operation(*op)
        for word in body:
            self.lines.append(f"word {identity} {word & 0xFFFFFFFF}")
        self.requests[identity] = {"port": port, "seq": seq, "open": open, "ops": list(ops)}
        self.lines.append(f"send {identity} {mode} {self.slot(bind) if bind else -1} {timeout_us}")
        return identity

    def resend(self, identity, mode=0, bind=None, timeout_us=200):
        self.lines.append(f"resend {identity} {mode} {self.slot(bind) if bind else -1} {timeout_us}")

    def collect(self, identity, bind=None, timeout_us=200):
        self.lines.append(f"collect {identity} {self.slot(bind) if bind else -1} {timeout_us}")

    def open(self, port, seq, name, mode=0):
        return self.request(port, seq, open=True, bind=name, mode=mode)

    def add(self, *fields):
        self.lines.append(" ".join(str(field) for field in fields))

    def text(self):
        return "\n".join(self.lines) + "\n"


def simulate(name, script, limit_us=20000, timeout=110):
    binary = build()
    folder = WORK / "net" / name
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "script.txt").write_text(script.text())
    run(binary, [f"script={folder / 'script.txt'}", f"log={folder / 'run.log'}", f"limit_us={limit_us}"],
        cwd=folder, timeout=timeout)
    return parse(folder / "run.log")


def parse(path):
    log = {"responses": {}, "dropped": {}, "none": set(), "outcomes": {}, "sent": {}, "bus": [], "arp": [], "noarp": [],
           "echo": [], "noecho": [], "headers": [], "data": [], "streamed": [], "streamed_cycles": [], "unit_resets": [], "order": [],
           "answered": {}, "arrivals": []}
    for line in path.read_text().splitlines():
        fields = line.split()
        kind = fields[0]
        log["order"].append(fields)
        if kind == "response":
            reply = Response([int(w, 16) for w in fields[2:]])
            log["responses"].setdefault(int(fields[1]), []).append(reply)
            log["outcomes"].setdefault(int(fields[1]), []).append(reply)
        elif kind == "dropped":
            reply = Response([int(w, 16) for w in fields[2:]])
            log["dropped"][int(fields[1])] = reply
            log["outcomes"].setdefault(int(fields[1]), []).append(reply)
        elif kind == "noresponse":
            log["none"].add(int(fields[1]))
            log["outcomes"].setdefault(int(fields[1]), []).append(None)
        elif kind == "sent":
            log["sent"].setdefault(int(fields[1]), []).append(int(fields[2]))
        elif kind == "bus":
            log["bus"].append((int(fields[1]), int(fields[2], 16), int(fields[3], 16), int(fields[4]),
                               int(fields[5], 16)))
        elif kind == "arp":
            log["arp"].append((int(fields[1], 16), int(fields[2], 16)))
        elif kind == "noarp":
            log["noarp"].append(int(fields[1], 16))
        elif kind == "echo":
            log["echo"].append([int(f) for f in fields[1:]])
        elif kind == "noecho":
            log["noecho"].append(int(fields[1]))
        elif kind == "header":
            log["headers"].append(int(fields[1], 16))
        elif kind == "data":
            log["data"].append(int(fields[1], 16))
        elif kind == "streamed":
            log["streamed"].append(int(fields[1], 16))
            log["streamed_cycles"].append(int(fields[2]))
        elif kind == "answered":
            log["answered"].setdefault(int(fields[1]), []).append(int(fields[2]))
        elif kind == "arrival":
            log["arrivals"].append(int(fields[1]))
        elif kind == "unitreset":
            log["unit_resets"].append(int(fields[1]))
        elif kind == "host":
            log["host"] = list(map(int, fields[1:]))
    if "host" not in log:
        raise SimError(f"{path} has no end summary")
    return log


def response(log, identity, index=-1):
    if identity not in log["responses"]:
        raise AssertionError(f"request {identity} got no response")
    return log["responses"][identity][index]


def writes(log):
    return [(address, data) for write, address, data, status, cycle in log["bus"] if write]
