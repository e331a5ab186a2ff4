import toplib
from toplib import BREAK, check_latencies, make_stimulus, stream_groups
from test_top_trigger import R9_PULSES, r9_script, sweep_count

from pulse_toplib import RTL, trigger_latencies
from test_top_pulse_list import cut_of, epoch_model, run


def waveform_latencies():
    """the waveform image's measurement of tests/top, the same run when both suites use one tree"""
    count = sweep_count()
    script, session, setup = r9_script(count)
    stimulus = make_stimulus(R9_PULSES)
    log = toplib.simulate("trigger_latency", script, stimulus, binary=toplib.build(rtl=RTL), timeout=900 + 400 * count)
    session.check_start(log)
    _, groups = stream_groups(log)
    assert len(groups) == count
    latencies = []
    for index, group in enumerate(groups):
        zeros, expected, begin = toplib.compare_epoch(group, stimulus, log.injects[index], setup)
        before = log.injects[index + 1][3] * 1000 if index + 1 < count else None
        latencies += toplib.trigger_latencies(log, expected, begin, zeros, after_ps=log.injects[index][3] * 1000,
                                              before_ps=before)
    return latencies, count


def pulse_latencies(run):
    """every alignment of the shared pulse run: the first, the loss, the soft resets and further losses"""
    latencies = []
    for index in range(run["count"]):
        model = epoch_model(run, index)
        before = run["injects"][index + 1][0][3] * 1000
        latencies += trigger_latencies(run["log"], model, run["injects"][index][0], before_ps=before,
                                       partial=cut_of(run, index) is not None)
    return latencies


def test_trigger_out_latency_of_both_images(run):
    """R9: within 500 ns of the converter's sampling edge in both images, over every alignment of each run at
    swept converter phases, and one spread of at most one sample over both images together"""
    pulse = pulse_latencies(run)
    if BREAK == "latency":
        # a bad input for the break check: the pulse image three samples later
        pulse = [latency + 37_500 for latency in pulse]
    waveform, count = waveform_latencies()
    print("trigger-out latency (ns), pulse image:", sorted(round(x / 1000, 1) for x in pulse))
    print("trigger-out latency (ns), waveform image:", sorted(round(x / 1000, 1) for x in waveform))
    check_latencies(pulse, 3 * run["count"])
    check_latencies(waveform, 2 * count)
    check_latencies(pulse + waveform, len(pulse) + len(waveform))
