import random
from dataclasses import replace

from snowpack_model.formats import decode_histogram
from pulse_corelib import (UPDATE_MARGIN, WINDOW, Run, Scenario, channel_address, check_clear, check_reads,
                           global_address, run_registers, run_scenario, sample_at)
from pulselib import DISCRIMINATOR, pulses, shaping


def poisson_times(rng, start, end, spacing):
    times, t = [], start
    while True:
        t += rng.expovariate(1 / spacing)
        if t >= end:
            return times
        times.append(t)


def mixed_channels(seed, count, quiet=1500):
    """every channel with its own pulses and settings"""
    rng = random.Random(seed)
    samples, discriminator, settings = [], [], []
    for c in range(16):
        polarity = int(c % 5 == 4)
        rise, flat = [(20, 4), (60, 20), (100, 20), (200, 40)][c % 4]
        discriminator.append(replace(DISCRIMINATOR, polarity=polarity, fast_length=(c + 2) % 4,
                                     bl_shift=6 + c % 8))
        settings.append(shaping(rise=rise, flat=flat, scale=[4, 10, 2][c % 3], hist_pileup=int(c % 3 == 0),
                                cfd_delay=1 + c % 15, cfd_fraction=[128, 64, 200, 255][c % 4],
                                pulse_threshold=60 + 20 * (3 - (c + 2) % 4)))
        times = poisson_times(rng, 3000, count - quiet, rng.choice([300, 600, 1200]))
        samples.append(pulses(count, times, seed * 100 + c, amplitude=((300.0, 2), (1000.0, 2), (2500.0, 1)),
                              baseline=rng.uniform(-600, 600), polarity=polarity, noise=rng.choice([0.5, 2.0]),
                              drift=20.0))
    return samples, discriminator, settings


def busiest(item, channel):
    """the bin of a channel with the most updates"""
    counts = {}
    for done, b in item.updates[channel]:
        counts[b] = counts.get(b, 0) + 1
    return max(counts, key=counts.get)


def window_reads(channel, bins, repeats):
    lines = [f"write {global_address('window'):04x} {channel:08x}"]
    for _ in range(repeats):
        lines += [f"read_log {WINDOW + 4 * b:04x} 1" for b in bins]
    return lines


def test_list_mode_and_histograms_of_16_channels():
    # events of every channel against the model, per channel in order, then every histogram by dump and one
    # by the window, and one busy bin read through the window while it fills
    count = 16000
    samples, discriminator, settings = mixed_channels(3, count)
    samples[7] = pulses(count, range(4200, count - 1500, 50), 71, amplitude=800.0, noise=0.0, decay=400.0)
    settings[7] = shaping(pileup=0, decay=400.0)

    def during(item):
        busy = busiest(item, 7)
        return ["at 5000"] + window_reads(7, [busy], 60) + window_reads(7, range(busy - 32, busy + 32), 1)

    item = Run("mixed", samples, discriminator, settings, arm=2500, base=(1 << 48) - 9000, ready=70, during=during)

    def check(log, dumps, problems):
        values = [v for v in log.values if v[0] == "mixed"]
        busy = busiest(item, 7)
        problems += check_reads("window during the run", values[:60], item.updates[7], busy)
        for index, value in enumerate(values[60:]):
            problems += check_reads("window during the run", [value], item.updates[7], busy - 32 + index)
        if len(values) != 124:
            problems.append(f"{len(values)} window reads during the run")

    run_scenario(Scenario("mixed", [item], window_channels=(2,)), check=check)
    assert sum(len(e) for e in item.events) > 150 and len(item.updates[7]) > 150
    assert sum(1 for done, b in item.updates[7] if b == busiest(item, 7)) > 100


def clear_channels(seed, count):
    """channels 4 to 6 with an update every 37 to 43 samples, the others mixed"""
    samples, discriminator, settings = mixed_channels(seed, count)
    samples[4] = pulses(count, range(4200, count - 1500, 37), 83, amplitude=((400.0, 1), (600.0, 1)), noise=1.0,
                        decay=300.0)
    samples[5] = pulses(count, range(4200, count - 1500, 40), 81, amplitude=700.0, noise=0.0, decay=300.0)
    samples[6] = pulses(count, range(4200, count - 1500, 43), 82, amplitude=((200.0, 1), (900.0, 1)), noise=1.0,
                        decay=300.0)
    settings[4] = settings[5] = shaping(rise=20, flat=4, pileup=0, decay=300.0)
    settings[6] = shaping(rise=20, flat=4, pileup=0, decay=300.0, scale=20, pulse_threshold=40)
    discriminator[4] = discriminator[5] = discriminator[6] = DISCRIMINATOR
    return samples, discriminator, settings


CLEAR = global_address("histogram_clear")
STATUS = global_address("histogram_status")


def clears(log, writes, reads):
    written = [w for w in log.writes if w[1] == CLEAR]
    states = [v for v in log.values if v[1] == STATUS]
    if len(written) != writes or len(states) != reads:
        raise AssertionError(f"{len(written)} clears and {len(states)} status reads in the log")
    return written, states


def test_histogram_clear_during_updates():
    # one bin filling at an update every 40 samples is cleared, and read through the window after the clear
    count = 16000
    samples, discriminator, settings = clear_channels(5, count)

    def during(item):
        return (["at 9000", f"write_log {CLEAR:04x} 00000020", f"read_log {STATUS:04x} 1", "wait 300"]
                + window_reads(5, [busiest(item, 5)], 20))

    item = Run("clear", samples, discriminator, settings, arm=0, during=during)

    def check(log, dumps, problems):
        written, states = clears(log, 1, 1)
        mark, address, data, start, end = written[0]
        if states[0][2] & 0x20 != 0x20:
            problems.append(f"histogram_status {states[0][2]:08x} right after the clear of channel 5")
        for words in dumps:
            channel, counts, length = decode_histogram(words)
            if channel == 5:
                problem = check_clear("channel 5", counts, item.updates[5], start, end)
                if problem:
                    problems.append(problem)
        reads = [v for v in log.values if v[1] == WINDOW + 4 * busiest(item, 5)]
        since = [(done, b) for done, b in item.updates[5] if done >= start - UPDATE_MARGIN]
        settled = [(done, b) for done, b in item.updates[5] if done >= end + UPDATE_MARGIN]
        problems += check_reads("bin read after the clear", reads, since, busiest(item, 5), settled)

    run_scenario(Scenario("clear", [item], cleared=(5,)), check=check)
    assert len(item.updates[5]) > 200


def test_histogram_clears_that_meet():
    # a second clear while the first is in progress (channel 6), and two clears back to back (channel 4): each
    # second clear acts when the first has completed, 2,048 cycles or more after it, and clearing stays set
    count = 16000
    samples, discriminator, settings = clear_channels(5, count)

    def during(item):
        return ["at 9000", f"write_log {CLEAR:04x} 00000040", f"read_log {STATUS:04x} 1",
                "at 9500", f"write_log {CLEAR:04x} 00000040", f"read_log {STATUS:04x} 1",
                "at 12000", f"write_log {CLEAR:04x} 00000010", f"write_log {CLEAR:04x} 00000010",
                f"read_log {STATUS:04x} 1"]

    item = Run("clears_meet", samples, discriminator, settings, arm=0, during=during)

    def check(log, dumps, problems):
        written, states = clears(log, 4, 3)
        for state, mask in zip(states, (0x40, 0x40, 0x10)):
            if state[2] & mask != mask:
                problems.append(f"histogram_status {state[2]:08x} at sample {state[4]} after a clear of "
                                f"{mask:04x}, whose bits must stay set until the clears complete")
        if written[1][3] - written[0][3] > 2048 - UPDATE_MARGIN:
            problems.append(f"the second clear was written at sample {written[1][3]}, too late to meet the first")
        for words in dumps:
            channel, counts, length = decode_histogram(words)
            bounds = {6: (written[0][3] + 2048, count), 4: (written[2][3] + 2048, count)}.get(channel)
            if bounds:
                problem = check_clear(f"channel {channel}", counts, item.updates[channel], *bounds)
                if problem:
                    problems.append(problem)

    run_scenario(Scenario("clears_meet", [item], cleared=(4, 6)), check=check)
    assert len(item.updates[4]) > 200 and len(item.updates[6]) > 200


def test_repeated_bin_at_the_closest_spacing():
    # bursts of four pulses two samples apart, every event saturated into bin 2047 or zero into bin 0, read and
    # cleared through the window while the bursts arrive
    count = 14000
    samples, discriminator, settings = mixed_channels(7, count)
    steps = replace(DISCRIMINATOR, fast_length=0, bl_shift=4)
    for c in (0, 1, 2, 3):
        times = [4300 + 150 * k + 2 * j + c for k in range(50) for j in range(4)]
        samples[c] = pulses(count, times, 90 + c, rise=0.0, amplitude=300.0, noise=0.0, decay=400.0)
        discriminator[c] = steps
        settings[c] = shaping(pileup=0, pulse_threshold=150, decay=400.0, gain=131071, energy_shift=0)
    settings[3] = replace(settings[3], gain=0)

    def during(item):
        return (["at 6000"] + window_reads(0, [2047], 40) + window_reads(3, [0], 20)
                + ["at 9000", f"write_log {global_address('histogram_clear'):04x} 00000002"]
                + window_reads(1, [2047], 20))

    item = Run("repeated", samples, discriminator, settings, arm=0, during=during)

    def check(log, dumps, problems):
        problems += check_reads("bin 2047 of channel 0", [v for v in log.values if v[1] == WINDOW + 4 * 2047
                                                          and v[0] == "repeated"][:40], item.updates[0], 2047)
        problems += check_reads("bin 0 of channel 3", [v for v in log.values if v[1] == WINDOW
                                                        and v[0] == "repeated"],
                                item.updates[3], 0)
        written = [w for w in log.writes if w[1] == global_address("histogram_clear")]
        for words in dumps:
            channel, counts, length = decode_histogram(words)
            if channel == 1 and written:
                problem = check_clear("channel 1", counts, item.updates[1], written[0][3], written[0][4])
                if problem:
                    problems.append(problem)

    run_scenario(Scenario("repeated", [item], window_channels=(0,), cleared=(1,)), check=check)
    assert [b for done, b in item.updates[0]] == [2047] * 200 and [b for done, b in item.updates[3]] == [0] * 200


def test_full_rate_with_dumps_during_traffic():
    # every channel at 250,000 pulses/s loses nothing, and a dump of all 16 histograms in mid-traffic writes whole
    # records between events, each bin holding its count at some cycle of the dump
    count = 20000
    rng = random.Random(23)
    samples, discriminator, settings = [], [], []
    for c in range(16):
        times = poisson_times(rng, 3000, count - 1500, 320.0)
        samples.append(pulses(count, times, 200 + c, amplitude=((500.0, 2), (1500.0, 1)), decay=300.0, noise=1.0,
                              baseline=-200.0))
        discriminator.append(DISCRIMINATOR)
        settings.append(shaping(rise=40, flat=8, decay=300.0, pileup=30, scale=[2, 4][c % 2],
                                pulse_threshold=60))
    dump = global_address("histogram_dump")
    # the second write finds every dump pending and adds none
    item = Run("rate", samples, discriminator, settings, arm=0, dumps=16,
               during=["at 12000", f"write_log {dump:04x} 0000ffff", f"write {dump:04x} 0000ffff"])

    def check(log, dumps, problems):
        records = [r for r in log.records if r.mark in ("rate", "rate_after") and not r.aborted]
        written = [w for w in log.writes if w[1] == dump]
        start = written[0][3] if written else 0
        for index, record in enumerate(records):
            if not record.words or record.words[0] >> 24 != 0x21:
                continue
            channel, bins, length = decode_histogram(record.words)
            following = records[index + 1].time if index + 1 < len(records) else None
            end = sample_at(log, "rate", following) + 2 if following else count
            for b, value in enumerate(bins):
                low = sum(1 for done, u in item.updates[channel] if u == b and done < start - UPDATE_MARGIN)
                high = sum(1 for done, u in item.updates[channel] if u == b and done < end)
                if not low <= value <= high:
                    problems.append(f"dump of channel {channel} during samples {start} to {end}: bin {b} holds "
                                    f"{value}, the model allows {low} to {high}")
                    break

    run_scenario(Scenario("rate", [item]), check=check)
    total = sum(len(e) for e in item.events)
    assert total > 16 * 40 and all(len(u) > 10 for u in item.updates)


def test_event_buffer_refusal():
    # three refused requests lose three whole events, counted, and nothing else
    count = 12000
    samples, discriminator, settings = mixed_channels(11, count)
    item = Run("refusal", samples, discriminator, settings, arm=1000, refuse=(1, 4, 5), ready=90)
    run_scenario(Scenario("refusal", [item]))
    assert sum(len(e) for e in item.events) > 50


def test_shaping_refusal_keeps_the_setting():
    count = 12000
    samples, discriminator, settings = mixed_channels(13, count)
    settings[3] = shaping(rise=944, flat=80, scale=2)
    settings[4] = shaping(rise=1024, flat=0, scale=2)
    settings[5] = shaping(rise=1, flat=1023, scale=2, peak=600)
    shaping_3 = channel_address(3, "shaping")
    refusal_3 = channel_address(3, "refusal")
    count_3 = channel_address(3, "refusals")
    writes = [f"read {shaping_3:04x} 005003b0", f"read {refusal_3:04x} 00000000",
              f"write {shaping_3:04x} 005003b1", f"read {shaping_3:04x} 005003b0", f"read {refusal_3:04x} 00000001",
              f"read {count_3:04x} 00000001", f"write {shaping_3:04x} 000a0000", f"read {shaping_3:04x} 005003b0",
              f"read {count_3:04x} 00000002", f"write {refusal_3:04x} 00000001", f"read {refusal_3:04x} 00000000",
              f"read {channel_address(4, 'shaping'):04x} 00000400",
              f"read {channel_address(4, 'refusal'):04x} 00000000",
              f"read {channel_address(5, 'shaping'):04x} 03ff0001"]
    # list mode off for four channels, whose histograms still fill
    item = Run("shaping", samples, discriminator, settings, arm=0, writes=writes, enable=0x0F3F)
    run_scenario(Scenario("shaping", [item]))
    assert all(len(item.events[c]) >= 2 for c in (3, 4, 5))


def test_processing_reset_in_mid_traffic():
    # the reset cuts a busy run, the first accesses after it see counts at zero and the settings kept,
    # histograms keep their counts, and the next run is whole
    count = 16000
    samples, discriminator, settings = mixed_channels(17, count)
    cut = Run("cut", samples, discriminator, settings, arm=0, ready=60, reset_at=11000)
    samples, discriminator, settings = mixed_channels(19, count)
    settings[9] = replace(settings[9], pulse_threshold=settings[9].pulse_threshold + 13)
    after = Run("after", samples, discriminator, settings, arm=500)
    log = run_scenario(Scenario("reset", [cut, after], window_channels=(9,)))
    assert sum(len(e) for e in cut.events) > 50
    assert sum(len(e) for e in after.events) > 50
    assert [r for r in log.records if r.mark == "cut"]


def test_registers_while_the_processing_domain_is_held():
    # settings write and read back at once, status reads end with an error, and the histograms settle after the
    # release without a sweep
    shaping_7 = channel_address(7, "shaping")
    lines = ["proc_hold", "wait 50",
             f"write {shaping_7:04x} 00100080", f"read {shaping_7:04x} 00100080",
             f"read_error {channel_address(7, 'pulses'):04x}", f"read_error {global_address('merged'):04x}",
             f"write {global_address('window'):04x} 00000007", f"read_error {WINDOW + 4 * 100:04x}",
             "proc_release",
             f"write {channel_address(7, 'peak'):04x} 00000055", f"read {shaping_7:04x} 00100080",
             f"read_settling {channel_address(7, 'pulses'):04x} 00000000", "wait 50",
             f"read {channel_address(7, 'pulses'):04x} 00000000", f"read {channel_address(7, 'peak'):04x} 00000055",
             "wait 200",
             f"read {global_address('histogram_status'):04x} 00000000",
             f"read {WINDOW + 4 * 100:04x} 00000000",
             f"read {global_address('list_mode'):04x} 0000ffff",
             f"write {global_address('list_mode'):04x} ffff1234", f"read {global_address('list_mode'):04x} 00001234",
             f"read {0x6800:04x} 00000000", f"read {0x7ffc:04x} 00000000"]
    # a refused histogram record is counted and not repeated
    lines += ["refuse 0", f"write {global_address('histogram_dump'):04x} 00000004",
              f"poll {global_address('histogram_status'):04x} ffff0000 00000000 2000", "wait 20000",
              f"read {global_address('dumps_refused'):04x} 00000001", f"read {global_address('dumps'):04x} 00000000"]
    log = run_registers("held", lines)
    assert "requests 1, granted 0, refused 1" in log
