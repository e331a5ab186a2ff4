import re
from dataclasses import dataclass, field

from snowpack_model import DiscriminatorSettings

from toplib import Stimulus

# 16 data lanes and the frame clock on each side
LANES = 17
RUN = 0x2
CAPTURE_READY = 0x4
STATUS_CAPTURE_READY = 1 << 6
STATE_FIELD = 0xF00
ALIGN = 4
RUNNING = 5


def zero_stimulus():
    """every channel at code 0 from power-up on; the stimulus itself is never injected"""
    return Stimulus([0] * 16, [[0] * 64 for _ in range(16)])


def slow_baselines(threshold=100):
    """the longest baseline time constant on every channel, even channels positive with the shortest fast
    filter, odd channels negative"""
    return [DiscriminatorSettings(polarity=channel % 2, fast_length=0, bl_shift=15, threshold=threshold)
            for channel in range(16)]


def signed32(value):
    return value - (1 << 32) if value >> 31 else value


def clock_restarts(log):
    """times in ns at which the sample clock ran again after a stop"""
    return [int(time) for time in re.findall(r"^sample_clock 1 (\d+)$", log.text, re.MULTILINE)]


# probes of tb/top/tb_probes.sv

@dataclass
class Probe:
    kind: str
    path: str
    changes: list = field(default_factory=list)

    def pulses(self):
        """(rise, fall) in ps of every completed high interval; a level high at the start rises at its first
        entry"""
        found = []
        rise = None
        for time, level in self.changes:
            if level == "1" and rise is None:
                rise = time
            elif level != "1" and rise is not None:
                found.append((rise, time))
                rise = None
        return found


def read_probes(folder):
    path = folder / "probes.log"
    if not path.exists():
        raise AssertionError(f"the testbench wrote no {path}")
    probes = {}
    for line in path.read_text().splitlines():
        kind, name, level, time = line.split()
        probe = probes.setdefault(name, Probe(kind, name.rsplit(".", 1)[0]))
        probe.changes.append((int(time), level))
    return list(probes.values())


@dataclass
class EdgeChain:
    """one capture side: its ECLKSYNCB stop, CLKDIVF reset and the resets of its IDDRX2F cells"""
    side: str
    stop: Probe
    divider: Probe
    iddr: list

    def restarts(self):
        """(stop, reset, release, start) in ps of every complete restart: the edge clock stopped, the divider and
        every IDDRX2F of the side reset and released while it is stopped, then started"""
        found = []
        for stopped, started in self.stop.pulses():
            resets = [(rise, fall) for rise, fall in self.divider.pulses() if stopped <= rise and fall < started]
            if not resets:
                continue
            if all(any(stopped <= rise and fall < started for rise, fall in cell.pulses()) for cell in self.iddr):
                found.append((stopped, resets[-1][0], resets[-1][1], started))
        return found


def edge_chains(probes):
    stops = [p for p in probes if p.kind == "edge_stop"]
    chains = []
    for stop in stops:
        side = stop.path.rsplit(".", 1)[0]
        dividers = [p for p in probes if p.kind == "divider_reset" and p.path.startswith(side + ".")]
        iddr = [p for p in probes if p.kind == "iddr_reset" and p.path.startswith(side + ".")]
        assert len(dividers) == 1, f"{side}: {len(dividers)} CLKDIVF beside its ECLKSYNCB"
        assert len(iddr) == LANES, f"{side}: {len(iddr)} IDDRX2F, expected {LANES}"
        chains.append(EdgeChain(side, stop, dividers[0], iddr))
    assert len(chains) == 2, f"{len(chains)} edge-clock chains, expected one per side"
    return chains


def setup_transfers(probes):
    """times in ps at which converter A's chip select fell"""
    selects = [p for p in probes if p.kind == "adc_csb"]
    assert len(selects) == 1, f"{len(selects)} chip select probes"
    return [time for time, level in selects[0].changes[1:] if level == "0"]


def check_edge_restarts(log, losses):
    """every side restarts its edge-clock chain at power-up and after each return of the sample clock, before
    the next ADC setup transfer"""
    probes = read_probes(log.folder)
    chains = edge_chains(probes)
    transfers = setup_transfers(probes)
    restarts = clock_restarts(log)
    assert len(restarts) == losses, f"{len(restarts)} returns of the sample clock, the script has {losses}"
    for name, begin in [("power-up", 0)] + [("clock return", time * 1000) for time in restarts]:
        later = [time for time in transfers if time > begin]
        assert later, f"no ADC setup transfer after the {name} at {begin / 1e6:.1f} us"
        for chain in chains:
            done = [r for r in chain.restarts() if r[2] > begin and begin < r[3] < later[0]]
            assert done, (f"{chain.side}: the edge-clock chain was not restarted between the {name} at "
                          f"{begin / 1e6:.1f} us and the ADC setup at {later[0] / 1e6:.1f} us; restarts end at "
                          f"{[round(r[3] / 1e6, 1) for r in chain.restarts()]} us")
