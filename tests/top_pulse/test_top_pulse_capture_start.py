import pytest

from capture_start import RUN, check_edge_restarts, slow_baselines, zero_stimulus
from toplib import Script, address, trigger_rises
from pulse_toplib import PulseSetup, Session, shaping, simulate

STATE = address("acquisition", "state")


@pytest.fixture(scope="module")
def start_run():
    s = Script()
    setup = PulseSetup(slow_baselines(), [shaping(100, 20, 4) for _ in range(16)])
    session = Session(s, setup)
    tags = {}
    session.start()
    session.arm()
    tags["power_up"] = s.poll(STATE, RUN, RUN, 200)
    s.wait_us(30)
    s.sample_clock(False)
    s.wait_us(30)
    s.sample_clock(True)
    tags["recovery"] = s.poll(STATE, RUN, RUN, 3000)
    s.wait_us(30)
    log = simulate("capture_start", s, zero_stimulus(), timeout=1200)
    session.check_start(log)
    for name, tag in tags.items():
        assert log.polls[tag][0] == "done", f"run did not start after the {name}"
    return log


def test_runs_start_on_normal_samples(start_run):
    """constant 0 on every channel and the longest baseline time constant: the positive channels give no
    trigger-out at the end of the settling time after power-up or after a clock loss, because the first sample
    that a channel processes is a normal sample"""
    rises = [time / 1e6 for time, _ in trigger_rises(start_run)]
    assert rises == [], f"trigger-out pulses at {rises} us with every channel at 0"


def test_edge_clock_chains_restart_at_every_release(start_run):
    """each side restarts its edge-clock chain at power-up and after the clock loss, probed as in tests/top at
    the STOP pin of ECLKSYNCB, the RST pins of CLKDIVF and IDDRX2F and adc_a_csb"""
    check_edge_restarts(start_run, 1)
