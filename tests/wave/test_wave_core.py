import random
from dataclasses import replace

from snowpack_model import CoincidenceSettings, DiscriminatorSettings, WaveformSettings
from snowpack_model.discriminator import cfd_search, cfd_signal, discriminate
from corelib import Run, Scenario, run_registers, run_scenario
from wavelib import pulses, quiet, workdir

SQUARE = DiscriminatorSettings(fast_length=0, bl_shift=4, holdoff=0, threshold=100)


def square(count, starts, height=500, width=4, base=0):
    samples = [base] * count
    for n in starts:
        samples[n:n + width] = [base + height] * width
    return samples


RESET_COINCIDENCE = CoincidenceSettings(coinc_mask=0x7FFF, multiplicity=1, window=10, readout_mask=0x5A5A,
                                        readout_self=1)


def independent_run(name, seed, rounds, ready, coincidence=None, pulse_seed=None):
    """every channel triggers alone in turn, each event read out before the next trigger"""
    rng = random.Random(seed)
    lengths = [2, 16, 64, 250, 512, 1024, 2048, 4096]
    discriminator, waveform, amplitude, shape = [], [], [], []
    for c in range(16):
        length = lengths[(c + seed) % 8]
        polarity = int(c % 5 == 4)
        amplitude.append(rng.choice([300.0, 900.0, 3000.0]))
        shape.append((rng.uniform(1.0, 4.0), rng.uniform(20.0, 400.0), rng.uniform(-500, 500)))
        discriminator.append(DiscriminatorSettings(polarity=polarity, fast_length=(c + seed) % 4, bl_shift=4 + c % 12,
                                                   holdoff=[64, 200, 4095, 100][c % 4],
                                                   threshold=int(amplitude[c] / 4)))
        waveform.append(WaveformSettings(record_length=length, pretrigger=[0, length // 4, length, 1][c % 4],
                                         cfd_delay=1 + (c + seed) % 15, cfd_fraction=[0, 64, 128, 255][c % 4],
                                         zs_enable=int(c % 3 == 0), zs_threshold=(300 if c % 2 else 2000) * (c % 3 == 0)))
    rng = random.Random(pulse_seed or seed)
    times = [[] for _ in range(16)]
    t = 1800
    for k in range(rounds):
        for c in rng.sample(range(16), 16):
            times[c].append(t)
            setting = waveform[c]
            t += setting.record_length - setting.pretrigger + 600 + 5 * (3 + setting.record_length // 2)
            t += rng.randint(0, 300)
    count = t + 500
    samples = [pulses(count, times[c], seed * 100 + c, amplitude=amplitude[c], rise=shape[c][0], decay=shape[c][1],
                      baseline=shape[c][2], noise=0.0, polarity=discriminator[c].polarity) for c in range(16)]
    coincidence = coincidence or CoincidenceSettings(coinc_mask=0xFFFF, multiplicity=1, window=10, readout_self=1)
    return Run(name, samples, discriminator, waveform, coincidence, arm=700)


def test_independent_channels():
    # every channel triggers alone, with its own record, pretrigger, cfd and suppression
    run = independent_run("independent", 5, 2, 70)
    records, refused, text = run_scenario(Scenario("independent", [run], ready=70))
    assert len(records) == 32


def test_coincidence_and_readout_sets():
    count = 26000
    waveform = WaveformSettings(record_length=64, pretrigger=16, cfd_delay=2, cfd_fraction=128)
    starts = {c: [] for c in range(16)}
    # three of the masked channels inside the window
    for c, n in ((0, 2000), (1, 2003), (2, 2009)):
        starts[c].append(n)
    # the first cross leaves the window at its edge, a fourth channel completes the set
    for c, n in ((3, 7000), (4, 7005), (5, 7010), (6, 7012)):
        starts[c].append(n)
    # channels outside the mask neither fire nor take part
    for c, n in ((8, 12000), (0, 12001), (1, 12002), (9, 12003), (10, 12004)):
        starts[c].append(n)
    # every countdown is cleared after a fire
    for c, n in ((0, 17000), (1, 17001), (2, 17002), (3, 17004), (4, 17005), (5, 17006)):
        starts[c].append(n)
    samples = [square(count, starts[c]) for c in range(16)]
    selfish = Run("coincidence_self", samples, SQUARE, waveform,
                  CoincidenceSettings(coinc_mask=0x00FF, multiplicity=3, window=10, readout_self=1), arm=500)

    # fixed readout set, crosses before the window give no CFD time
    starts = {c: [] for c in range(16)}
    for c, n in ((4, 3000), (12, 3003), (5, 3020), (13, 3025), (7, 9000), (15, 9001), (6, 14000), (14, 14007)):
        starts[c].append(n)
    samples = [square(count, starts[c], height=300 + 40 * c) for c in range(16)]
    fixed = Run("coincidence_fixed", samples, SQUARE, waveform,
                CoincidenceSettings(coinc_mask=0xF0F0, multiplicity=2, window=6, readout_mask=0x3C3C,
                                    readout_self=0), arm=800)
    # every channel inside the widest window, then the first one just outside it
    starts = {c: [4000 + 8 * c, 12000 + (128 * c + 14) // 15] for c in range(16)}
    samples = [square(count, starts[c], height=200 + 50 * c) for c in range(16)]
    wide = Run("coincidence_wide", samples, SQUARE, WaveformSettings(record_length=16, pretrigger=4),
               CoincidenceSettings(coinc_mask=0xFFFF, multiplicity=16, window=128, readout_self=1), arm=100)
    records, refused, text = run_scenario(Scenario("coincidence", [selfish, fixed, wide], ready=90))
    sets = [r.readout_set for r in selfish.expected_events()] + [r.readout_set for r in fixed.expected_events()]
    assert sets == [0x0007, 0x0070, 0x0007, 0x0038, 0x3C3C, 0x3C3C]
    assert selfish.expected.lost == 0 and fixed.expected.lost == 1
    assert [(e.timestamp + 100, e.readout_set) for e in wide.expected_events()] == [(4120, 0xFFFF)]
    assert starts[15][1] - starts[0][1] == 128


def test_r2_pretrigger_needs_new_samples():
    # two pulses 1,000 samples apart at the largest pretrigger, then triggers on either side of the limit
    count = 14000
    samples = quiet(count)
    samples[0] = pulses(count, [5000.0, 6000.0, 9200.0], 1)
    discriminator = DiscriminatorSettings(fast_length=2, bl_shift=6, holdoff=32, threshold=150)
    waveform = WaveformSettings(record_length=4096, pretrigger=4096, cfd_delay=3, cfd_fraction=96)
    model_case = Run("r2_model", samples, discriminator, waveform, CoincidenceSettings(coinc_mask=1, window=8))

    samples = quiet(count)
    samples[1] = square(count, [5000, 9095, 9100])
    samples[2] = square(count, [5000, 9096])
    limit = Run("r2_limit", samples, SQUARE, waveform, CoincidenceSettings(coinc_mask=0x6, window=1))
    records, refused, text = run_scenario(Scenario("r2", [model_case, limit], ready=100))
    assert [(e.timestamp // 100, e.readout_set) for e in model_case.expected_events()] == [(50, 1), (92, 1)]
    assert model_case.expected.lost == 1
    assert [(e.timestamp, e.readout_set) for e in limit.expected_events()] == [(5000, 6), (9096, 4), (9100, 2)]
    assert limit.expected.lost == 1
    assert all(len(words) == 4 + 3 + 2048 or len(words) == 4 + 2 * (3 + 2048) for size, words in records)


def test_r6_busy_channel_loses_the_whole_event():
    # channel 15 is still taking post-trigger samples when the next two coincidences fire
    count = 14000
    samples = [pulses(count, [2000.0 + c, 2600.0 + c, 3200.0 + c, 7000.0 + c], 10 + c) for c in range(16)]
    discriminator = DiscriminatorSettings(fast_length=1, bl_shift=6, holdoff=32, threshold=150)
    short = WaveformSettings(record_length=256, pretrigger=64, zs_enable=1, zs_threshold=40)
    long = WaveformSettings(record_length=4096, pretrigger=64, zs_enable=1, zs_threshold=40)
    busy = Run("r6_post", samples, discriminator, [short] * 15 + [long],
               CoincidenceSettings(coinc_mask=0xFFFF, multiplicity=8, window=16, readout_mask=0xFFFF,
                                   readout_self=0), arm=100)

    # both buffers of every channel wait for the event buffer, which grants nothing until sample 5000
    count = 24000
    samples = [pulses(count, [2000.0, 2600.0, 3200.0, 23000.0 - 600], 60 + c, amplitude=500.0 + 50 * c)
               for c in range(16)]
    full = Run("r6_full", samples, discriminator, short,
               CoincidenceSettings(coinc_mask=0x0001, multiplicity=1, window=4, readout_mask=0xFFFF,
                                   readout_self=0), arm=100, hold=5000, base=(1 << 48) - 2500)
    records, refused, text = run_scenario(Scenario("r6", [busy, full], ready=80))
    assert busy.expected.lost >= 2 and len(busy.expected.records) >= 2
    assert full.expected.lost == 1 and len(full.expected.records) == 3
    assert all(e.readout_set == 0xFFFF for e in busy.expected_events() + full.expected_events())


def test_refused_events_leave_a_gap_in_the_numbers():
    run = independent_run("refused", 9, 1, 100)
    run.refuse = (1, 3, 4)
    records, refused, text = run_scenario(Scenario("refused", [run], ready=100))
    numbers = [(words[1]) for size, words in records]
    admitted = len(run.expected.records)
    assert admitted >= 12 and numbers == [n for n in range(admitted) if n not in (1, 3, 4)]
    assert len(refused) == 3


def test_r10_settings_survive_a_processing_reset():
    first = independent_run("r10_before", 11, 1, 100, coincidence=RESET_COINCIDENCE)
    second = independent_run("r10_after", 11, 1, 100, coincidence=RESET_COINCIDENCE, pulse_seed=12)
    # two thresholds change in the first cycle after the reset
    for channel in (2, 9):
        second.discriminator[channel] = replace(second.discriminator[channel],
                                                threshold=second.discriminator[channel].threshold + 37)
    records, refused, text = run_scenario(Scenario("r10", [first, second], ready=85, proc_reset_between=True))
    assert len(second.expected.records) == 15


def test_nothing_before_the_baseline_settles():
    # training words with run low, then large pulses inside the first 1,024 samples of the run
    count = 9000
    samples = [pulses(count, [100.0 + c, 500.0, 950.0 + 3 * c, 1500.0 + 250 * c, 6000.0 + c], 80 + c,
                      amplitude=3000.0, decay=20.0) for c in range(16)]
    discriminator = DiscriminatorSettings(fast_length=0, bl_shift=5, holdoff=16, threshold=200)
    run = Run("settle", samples, discriminator, WaveformSettings(record_length=32, pretrigger=8),
              CoincidenceSettings(coinc_mask=0xFFFF, multiplicity=1, window=2, readout_self=1), arm=0)
    records, refused, text = run_scenario(Scenario("settle", [run], ready=100, train=3000))
    assert all(e.timestamp >= 1024 for e in run.expected_events())
    assert max(max(channel[:1024]) for channel in samples) > 1500
    assert len(records) == 32


def test_processing_reset_in_mid_readout():
    # a full-size event is abandoned by a processing reset while it is read, the next run is whole
    count = 9000
    samples = [square(count, [3000], height=400 + 20 * c) for c in range(16)]
    big = WaveformSettings(record_length=4096, pretrigger=2048, cfd_delay=4, cfd_fraction=200)
    cut = Run("reset_cut", samples, SQUARE, big,
              CoincidenceSettings(coinc_mask=0x0001, multiplicity=1, window=4, readout_mask=0xFFFF, readout_self=0),
              arm=300, reset_at=6800)
    assert len(cut.prepare(workdir("reset")).records) == 1
    after = independent_run("reset_after", 13, 1, 100)
    records, refused, text = run_scenario(Scenario("reset", [cut, after], ready=100))
    assert [r.aborted for r in records if r.run == "reset_cut"] == [True]
    assert len(after.expected.records) >= 12


def test_register_limits():
    # written values outside a setting's range are limited as the register descriptions say
    script = []
    channel = 0x8000 + 5 * 0x800
    for offset, written, kept in ((0x004, 0, 1), (0x004, 17, 16), (0x004, 31, 16), (0x008, 0, 1), (0x008, 200, 128),
                                  (0x008, 129, 128), (0x00C, 0x1FFFF, 0x1FFFF)):
        script += [f"write {0x4000 + offset:04x} {written:08x}", f"read {0x4000 + offset:04x} {kept:08x}"]
    for offset, written, kept in ((0x008, 3, 4), (0x008, 0, 4), (0x008, 15, 15), (0x014, 65, 64), (0x014, 1, 2),
                                  (0x014, 0, 2), (0x014, 5000, 4096), (0x014, 4097, 4096), (0x018, 5000, 4096),
                                  (0x018, 300, 300), (0x01C, 0x0000FF00, 0x0000FF01), (0x01C, 0x00001210, 0x00001201),
                                  (0x020, 0xFFFFFFFF, 0x80007FFF), (0x010, 0xFFFF8000, 0x00008000),
                                  (0x00C, 0xFFFFFFFF, 0x00000FFF), (0x004, 0xFFFFFFFF, 0x00000003)):
        script += [f"write {channel + offset:04x} {written:08x}", f"read {channel + offset:04x} {kept:08x}"]
    other = 0x8000 + 6 * 0x800
    script += [f"read {other + 0x014:04x} 00000400", f"read {other + 0x018:04x} 00000100",
               f"read {other + 0x01C:04x} 00004004", f"read {other + 0x008:04x} 0000000a",
               f"read {other + 0x010:04x} 00007fff", f"read {other + 0x020:04x} 00000000"]
    run_registers("limits", script)


def test_arming_and_suppression_limits():
    count = 12000
    samples = quiet(count)
    # nothing fires before the arm, and the first buffer holds samples only from the arm on
    samples[0] = square(count, [1500, 3010, 5000])
    # one peak-to-peak of 500, kept at a threshold of 500 and suppressed at 501
    samples[1] = square(count, [7000])
    samples[2] = square(count, [7000])
    # a negative pulse and the two ends of the code range
    samples[3] = square(count, [9000], height=-700, base=-100)
    samples[4] = square(count, [10000], height=16383, base=-8192)
    discriminator = [SQUARE] * 3 + [DiscriminatorSettings(polarity=1, fast_length=0, bl_shift=4, holdoff=0,
                                                          threshold=100)] + [SQUARE] * 12
    base = WaveformSettings(record_length=32, pretrigger=16, cfd_delay=1, cfd_fraction=255)
    waveform = [base, WaveformSettings(record_length=32, pretrigger=8, zs_enable=1, zs_threshold=500),
                WaveformSettings(record_length=32, pretrigger=8, zs_enable=1, zs_threshold=501),
                base, WaveformSettings(record_length=32, pretrigger=8, zs_enable=1, zs_threshold=16383)] + [base] * 11
    # a pretrigger above the record length is used as the record length
    samples[5] = square(count, [11000])
    waveform[5] = WaveformSettings(record_length=64, pretrigger=64)
    run = Run("limits_run", samples, discriminator, waveform,
              CoincidenceSettings(coinc_mask=0xFFFF, multiplicity=1, window=3, readout_self=1), arm=3000,
              writes=[f"write {0x8000 + 5 * 0x800 + 0x18:04x} 00000064", f"read {0x8000 + 5 * 0x800 + 0x18:04x} 00000064"])
    records, refused, text = run_scenario(Scenario("arming", [run], ready=100))
    events = run.expected_events()
    assert [(e.timestamp, e.readout_set) for e in events] == [(2000, 1), (4000, 6), (6000, 8), (7000, 16), (8000, 32)]
    assert run.expected.lost == 1
    assert [r.suppressed for r in events[1].records] == [False, True]
    assert (events[2].records[0].minimum, events[2].records[0].maximum) == (-800, -100)
    assert (events[3].records[0].minimum, events[3].records[0].maximum) == (-8192, 8191)


def test_second_record_waits_behind_a_searching_head():
    # each channel's second record is full while the time search of its first still runs, so it waits in the
    # second place of the record queue and must be offered from its own buffer
    count = 9000
    starts, waveform = {}, []
    for c in range(16):
        first = 2000 + 400 * c
        gap = 5 + c % 6
        starts[c] = [first, first + gap]
        length = 2 if c % 2 else 4
        waveform.append(WaveformSettings(record_length=length, pretrigger=c % 2, cfd_delay=2,
                                         cfd_fraction=0 if c < 12 else 128))
    samples = [square(count, starts[c][:1], height=300 + 30 * c) for c in range(16)]
    for c in range(16):
        second = starts[c][1]
        samples[c][second:second + 4] = [700 + 20 * c] * 4
    # the holdoff keeps the baseline from following the pulse, so the cfd of a zero fraction never turns
    # and the search runs its full 16 samples
    held = replace(SQUARE, holdoff=64)
    run = Run("queue_second", samples, held, waveform,
              CoincidenceSettings(coinc_mask=0xFFFF, multiplicity=1, window=1, readout_self=1), arm=500)
    records, refused, text = run_scenario(Scenario("queue", [run], ready=100))
    events = run.expected_events()
    assert len(events) == 32 and run.expected.lost == 0
    waiting = 0
    for c in range(16):
        first, second = [e for e in events if e.readout_set == 1 << c]
        trace = discriminate(samples[c], held)
        search = cfd_search(cfd_signal(trace.fast, 2, waveform[c].cfd_fraction), first.timestamp + 500)
        second_full = second.timestamp + 500 + waveform[c].record_length - waveform[c].pretrigger
        waiting += search.done > second_full
    assert waiting >= 12, f"{waiting} channels use the second place"
