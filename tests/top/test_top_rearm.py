import dataclasses

from snowpack_model import DiscriminatorSettings, discriminate
from snowpack_model.generator import PulseSource, generate

from toplib import (Script, Session, Setup, Stimulus, check_latencies, compare_epoch, simulate, stream_groups,
                    trigger_latencies, trigger_rises)

COUNT = 12000
THRESHOLD = 60

# channel: decay in samples, then (start, step height) of each pulse; the second pulse of a channel
# rides on the tail of the first, and channel 9 decays through the threshold over thousands of samples
TAILS = {
    0: (4000.0, [(1000.3, 800.0), (3000.6, 300.0)]),
    6: (4000.0, [(4500.1, 600.0), (5600.8, 400.0)]),
    12: (40000.0, [(7000.4, 500.0), (8800.2, 400.0)]),
    9: (4000.0, [(2000.7, 300.0)]),
}


def tail_stimulus():
    baselines = [40 * c - 300 for c in range(16)]
    samples = []
    for channel in range(16):
        decay, pulses = TAILS.get(channel, (4000.0, []))
        source = PulseSource(count=COUNT, times=tuple(t for t, _ in pulses),
                             amplitude=lambda _, heights=iter([a for _, a in pulses]): next(heights), rise=3.0,
                             decay=decay, baseline=baselines[channel], noise=2.0, seed=41 + channel)
        samples.append(generate(source).samples)
    return Stimulus(baselines, samples)


def pulse_count():
    return sum(len(pulses) for _, pulses in TAILS.values())


def test_model_gives_one_cross_per_tail_pulse():
    stimulus = tail_stimulus()
    settings = Setup().discriminator
    settings = dataclasses.replace(settings, threshold=THRESHOLD)
    for channel in range(16):
        run_in = [stimulus.baselines[channel]] * 1100 + stimulus.samples[channel]
        crosses = [n - 1100 for n in discriminate(run_in, settings).crosses()]
        starts = [t for t, _ in TAILS.get(channel, (0, []))[1]]
        assert len(crosses) == len(starts), f"channel {channel}: crosses {crosses}, pulses at {starts}"
        assert all(0 < cross - start < 24 for cross, start in zip(crosses, starts)), channel


def test_trigger_out_once_per_tail_pulse():
    """long preamplifier tails from the reference model: one trigger-out rise per pulse, events and rises as the
    model gives them, and the latency of every rise within 500 ns"""
    setup = Setup(discriminator=DiscriminatorSettings(threshold=THRESHOLD))
    stimulus = tail_stimulus()
    script = Script()
    session = Session(script, setup)
    session.start()
    session.arm()
    script.inject()
    script.wait_us(COUNT * 0.0125 + 40)
    script.quiet(120, 400)
    log = simulate("rearm", script, stimulus)
    session.check_start(log)
    _, groups = stream_groups(log)
    assert len(groups) == 1
    zeros, expected, begin = compare_epoch(groups[0], stimulus, log.injects[0], setup)
    assert len(groups[0]["events"]) == pulse_count()
    rises = trigger_rises(log)
    assert len(rises) == pulse_count(), f"{len(rises)} trigger-out rises for {pulse_count()} pulses"
    latencies = trigger_latencies(log, expected, begin, zeros, after_ps=log.injects[0][3] * 1000)
    check_latencies(latencies, pulse_count())
    print("trigger-out latencies (ns):", [round(latency / 1000, 1) for latency in latencies])
