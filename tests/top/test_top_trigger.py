import dataclasses
import os

import pytest

from snowpack_model import CoincidenceSettings, WaveformSettings
from snowpack_model.formats import TYPE_EPOCH, TYPE_SKIP, TYPE_WAVEFORM

from toplib import (ARM, ARMED_AND_RUNNING, BUS_ERRORS, CAPTURE_SOFT, FRAME_LEFT, LOSS_CAUSES, PROC_SOFT,
                    SCRATCH, THRESHOLD_2, TIMESTAMP, Script, Session, Setup, address, compare_epoch, make_stimulus,
                    read_op, simulate, stream_groups, trigger_latencies, wait_running, write_op, check_latencies)


# common converter phase in ps on a 0.6 ns grid, taken in an order that spreads the first few over the
# sample period, the right converter 0.4 ns behind the left one
PHASES = [(300 + 600 * (7 * k % 20), 700 + 600 * (7 * k % 20)) for k in range(20)]
R9_PULSES = {0: [2200], 12: [3400], 5: [4600]}


def sweep_count():
    return int(os.environ.get("TOP_REALIGNMENTS", "3"))


def r9_script(count):
    s = Script()
    setup = Setup()
    session = Session(s, setup)
    session.start()
    s.phase(0, PHASES[0][0])
    s.phase(1, PHASES[0][1])
    session.arm()
    s.inject()
    s.wait_us(110)
    for left, right in PHASES[1:count]:
        s.sample_clock(False)
        s.phase(0, left)
        s.phase(1, right)
        s.wait_us(20)
        s.sample_clock(True)
        wait_running(s)
        s.inject()
        s.wait_us(110)
    s.quiet(120, 400)
    return s, session, setup


def test_trigger_out_latency_over_realignments():
    """R9: alignments at swept phases (TOP_REALIGNMENTS, 3 in CI, 20 in make test-top-full), from the
    converter's sampling edge to the pin, at most 500 ns and a spread of one sample"""
    count = sweep_count()
    script, session, setup = r9_script(count)
    stimulus = make_stimulus(R9_PULSES)
    log = simulate("trigger_latency", script, stimulus, timeout=900 + 400 * count)
    session.check_start(log)
    _, groups = stream_groups(log)
    assert len(groups) == count
    latencies = []
    for index, group in enumerate(groups):
        zeros, expected, begin = compare_epoch(group, stimulus, log.injects[index], setup)
        before = log.injects[index + 1][3] * 1000 if index + 1 < count else None
        latencies += trigger_latencies(log, expected, begin, zeros, after_ps=log.injects[index][3] * 1000,
                                       before_ps=before)
    check_latencies(latencies, 2 * count)
