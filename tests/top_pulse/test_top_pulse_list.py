import pytest

from snowpack_model.formats import HISTOGRAM_BINS, ListModeEvent, TYPE_HISTOGRAM, TYPE_LIST, TYPE_SKIP

import scenario
from pulse_toplib import (compare_epoch, converter_index, check_zero_window, epochs, first_difference,
                          histogram_bounds, histogram_of, window_bins)
from scenario import (BUSY, BUSY_MASK, FILLED_BIN, FILLING_CHANNEL, GAIN_CHANNEL, LOSS_CAUSES, LOSS_DUMP,
                      READ_CHANNEL, THRESHOLD_CHANNEL)
from toplib import BREAK


@pytest.fixture(scope="module")
def run():
    log, session, tags, setup, later, stimulus = scenario.pulse_run()
    count = scenario.realignments()
    (records, resyncs, whole), _, _ = scenario.split_stream(log, tags)
    groups = epochs(records)
    return dict(log=log, session=session, tags=tags, setup=setup, later=later, stimulus=stimulus, count=count,
                records=records, resyncs=resyncs, whole=whole, groups=groups,
                injects=scenario.epoch_injects(log, count), setups=scenario.epoch_setups(setup, later, count))


# a packet's longest wait before it leaves, in converter samples
PACKET_WAIT = 5120


def epoch_model(run, index):
    """the model of one epoch before the re-arm test, compared with its events"""
    return compare_epoch(run["groups"][index], run["stimulus"], run["injects"][index], run["setups"][index],
                         cut=cut_of(run, index), lost=lost_of(run, index))


def lost_of(run, index):
    """converter samples between which events may be lost with the packet that the transmit reset discards"""
    if index != run["count"] - 1:
        return None
    log, tags = run["log"], run["tags"]
    inject = run["injects"][index][0]
    return {side: (converter_index(log, inject, side, log.steps[tags["tx_set"]]) - PACKET_WAIT - 1000,
                   converter_index(log, inject, side, log.response(tags["tx_retry"]).time)) for side in (0, 1)}


def cut_of(run, index):
    """converter sample at which a soft reset cut the epoch, none for an epoch that ran to its end"""
    names = {2: "cap_l", 3: "cap_r"}
    if index not in names:
        return None
    log = run["log"]
    tag = run["tags"]["resets"][names[index]]["set"]
    inject = run["injects"][index][-1]
    return {side: converter_index(log, inject, side, log.steps[tag]) for side in (0, 1)}


def histogram_until(model, channel, index):
    """the model's bins of a channel from the updates that complete before a converter sample"""
    bins = [0] * HISTOGRAM_BINS
    for done, bin_index in model.updates[channel]:
        if model.timestamp_index(channel // 8, done) < index:
            bins[bin_index] += 1
    return bins


def test_stream_of_whole_records(run):
    """every packet follows its predecessor and every record of the epochs before the re-arm parses"""
    run["session"].check_start(run["log"])
    assert not run["resyncs"], f"the host lost the records at {run['resyncs']}"
    assert run["whole"], "a record spans the start of the re-arm test"
    count = run["count"]
    groups = run["groups"]
    assert len(groups) == count, f"{len(groups)} epochs, {count} expected"
    assert [g["marker"].epoch for g in groups] == list(range(count))
    assert groups[0]["marker"].cause == scenario.ARM and groups[0]["marker"].lost == 0


def test_list_mode_events_match_the_model(run):
    """epoch 0 event by event, per channel in order, the disabled channel's events left out"""
    log, tags = run["log"], run["tags"]
    model = epoch_model(run, 0)
    assert sum(len(events) for events in model.events) >= 25
    assert model.events[13], "the channel with list mode off has no pulse"
    low, high = tags["windows"][0]
    check_zero_window(log, run["injects"][0][0], model.zeros, log.steps[low], log.polls[high][1])
    flags = [ListModeEvent.decode(words)[0] for channel in BUSY for words in model.events[channel]]
    assert any(e.pileup for e in flags) and any(e.saturated for e in flags) and all(e.cfd_valid for e in flags)


def test_timestamp_origin_of_every_epoch(run):
    """the fitted origin of each epoch's timestamps lies between the request or event that starts the epoch
    and the read that finds it armed, and both sides agree to one sample"""
    log, tags = run["log"], run["tags"]
    for index in range(run["count"]):
        model = epoch_model(run, index)
        low, high = tags["windows"][index]
        check_zero_window(log, run["injects"][index][0], model.zeros, log.steps[low], log.polls[high][1])


def test_histogram_window_while_filling(run):
    """bins read through the window during the stimulus, each between the updates old enough to be in and those
    that can be in"""
    log, tags = run["log"], run["tags"]
    model = epoch_model(run, 0)
    bins, statuses = window_bins(log, tags["filling"])
    assert statuses == [0] * len(statuses) and len(bins) == 362
    inject = run["injects"][0][0]
    response = log.response(tags["filling"][0])
    side = FILLING_CHANNEL // 8
    start = converter_index(log, inject, side, response.time - response.latency)
    end = converter_index(log, inject, side, response.time)
    low, high = histogram_bounds(model, FILLING_CHANNEL, start, end)
    wrong = [(b, bins[b], low[b], high[b]) for b in range(362) if not low[b] <= bins[b] <= high[b]]
    assert not wrong, f"bins of channel {FILLING_CHANNEL} outside the model's bounds (bin, read, low, high): {wrong[:8]}"
    final = histogram_until(model, FILLING_CHANNEL, 1 << 60)
    assert sum(low) < sum(final[:362]), "the read did not overlap the filling"


def test_histogram_window_after_the_stimulus(run):
    """every bin of one channel through six burst reads, against the model"""
    log, tags = run["log"], run["tags"]
    model = epoch_model(run, 0)
    bins, statuses = window_bins(log, tags["window"])
    assert len(tags["window"]) == 6 and statuses == [0] * 7
    want = model.histograms[READ_CHANNEL]
    index = first_difference(bins, want)
    assert bins == want, f"bin {index} of channel {READ_CHANNEL}: rtl {bins[index:index + 1]}, model " \
                         f"{want[index:index + 1]} ({sum(bins)} counts, model {sum(want)})"


def test_counts_match_the_model(run):
    log, tags, setup = run["log"], run["tags"], run["setup"]
    model = epoch_model(run, 0)
    values = [log.value(tags["counts"], i) for i in range(7 + 4 * len(BUSY))]
    enabled = sum(len(model.events[c]) for c in range(16) if setup.list_mode >> c & 1)
    assert values[:7] == [enabled, 0, enabled, 0, 0, 0, 0], "merged, merge_lost, written, refused, aborted, dumps, " \
                                                           "dumps_refused"
    for position, channel in enumerate(BUSY):
        events = [ListModeEvent.decode(words)[0] for words in model.events[channel]]
        want = [model.pulses[channel], len(events), sum(e.pileup for e in events), 0]
        assert values[7 + 4 * position:11 + 4 * position] == want, f"channel {channel}: pulses, events, piled_up, " \
                                                                   f"queue_lost"


def added(*histograms):
    return [sum(counts) for counts in zip(*histograms)]


def check_aborted_dumps(group, model, mask, before=None):
    """after the epoch's events, the dumps written whole equal the model, one dump is a skip record of its granted
    length, and the dumps still pending were written after the release from the histograms that the reset kept,
    which hold the counts of the epochs before too"""
    kinds = group["order"]
    events = kinds.count(TYPE_LIST)
    assert kinds[:events] == [TYPE_LIST] * events, "a dump was written before the events of the stimulus"
    rest = kinds[events:]
    assert rest.count(TYPE_SKIP) == 1 and set(rest) == {TYPE_HISTOGRAM, TYPE_SKIP}, f"records after the events {rest}"
    skip = group["skips"][0]
    assert len(skip.words) == HISTOGRAM_BINS + 2 and skip.words[0] == 0x01 << 24 | HISTOGRAM_BINS + 2
    aborted_at = rest.index(TYPE_SKIP)
    dumped = [histogram_of(record) for record in group["histograms"]]
    channels = [c for c in range(16) if mask >> c & 1]
    order = [channel for channel, _ in dumped]
    assert order == channels[:aborted_at] + channels[aborted_at + 1:], \
        f"dumps of channels {order} around the aborted dump {aborted_at}, of {channels}"
    assert aborted_at >= 1, "no dump was written whole before the reset"
    for position, (channel, bins) in enumerate(dumped):
        want = added(model.histograms[channel], *([before[channel]] if before else []))
        if BREAK == "reset_clears" and position >= aborted_at:
            want = [0] * HISTOGRAM_BINS
        index = first_difference(bins, want)
        assert bins == want, f"dump of channel {channel} ({'before' if position < aborted_at else 'after'} the " \
                             f"abort): bin {index} rtl {bins[index:index + 1]}, model {want[index:index + 1]} " \
                             f"({sum(bins)} counts, model {sum(want)})"
    return aborted_at


def test_clock_loss_aborts_the_dump_and_resumes(run):
    """R3, R4: the sample clock stops while dumps are written"""
    log, tags, groups = run["log"], run["tags"], run["groups"]
    model = epoch_model(run, 0)
    check_aborted_dumps(groups[0], model, LOSS_DUMP)
    second = groups[1]["marker"]
    assert second.epoch == 1 and second.cause & LOSS_CAUSES, f"epoch marker {second}"
    pending = log.response(tags["pending"])
    assert pending.status == 0 and pending.results[0] == 0 and pending.results[1] in (0, 2)
    assert pending.results[3:] == [0, 0, 0]
    during = log.response(tags["during"]).results
    assert during[0::2] == [2, 2, 0, 0, 0, 0], "status reads of the processing domain during the loss"
    status, flags, threshold, errors = during[5], during[7], during[9], during[11]
    assert status & 0xFFFF == 0xFFFF, f"histogram_status {status:08x}: every channel reads as clearing while held"
    assert flags & LOSS_CAUSES, f"loss_flags {flags:08x}"
    assert threshold == run["later"].pulse[THRESHOLD_CHANNEL].pulse_threshold and errors == 0
    assert log.polls[tags["resumed"]][0] == "done"


def test_settings_survive_the_loss(run):
    """R10: the settings written while the clock was lost read back and act in the next epoch, which the model
    gives event by event, and its counts start from the release"""
    log, tags, later = run["log"], run["tags"], run["later"]
    first = log.response(tags["first"]).results
    kept = 0 if BREAK == "reset_clears" else epoch_model(run, 0).histograms[READ_CHANNEL][FILLED_BIN]
    assert first == [0, later.pulse[THRESHOLD_CHANNEL].pulse_threshold, 0, later.pulse[GAIN_CHANNEL].gain,
                     0, later.pulse[5].flat << 16 | later.pulse[5].rise, 0, 0, 0, kept]
    model = epoch_model(run, 1)
    assert model.events[GAIN_CHANNEL], "no event of the channel whose gain changed"
    values = [log.value(tags["counts_after"], i) for i in range(7 + 4 * len(BUSY))]
    enabled = sum(len(model.events[c]) for c in range(16) if later.list_mode >> c & 1)
    assert values[:2] == [enabled, 0], "merged and merge_lost count from the release"
    for position, channel in enumerate(BUSY):
        events = [ListModeEvent.decode(words)[0] for words in model.events[channel]]
        want = [model.pulses[channel], len(events), sum(e.pileup for e in events), 0]
        assert values[7 + 4 * position:11 + 4 * position] == want, f"channel {channel}: pulses, events, piled_up, " \
                                                                   f"queue_lost from the release"


def test_histogram_kept_across_the_clock_loss(run):
    """every bin of one channel read through the window after the clock loss and the recovery holds the counts of
    the epoch before the loss, and the first read after the release already does"""
    log, tags = run["log"], run["tags"]
    bins, statuses = window_bins(log, tags["window_after_loss"])
    assert statuses == [0] * 7, f"window reads after the recovery ended with {statuses}"
    want = epoch_model(run, 0).histograms[FILLING_CHANNEL]
    if BREAK == "reset_clears":
        want = [0] * HISTOGRAM_BINS
    index = first_difference(bins, want)
    assert sum(want) >= 3 or BREAK == "reset_clears", \
        f"the epoch before the loss filled {sum(want)} counts, too few to show a loss"
    assert bins == want, f"bin {index} of channel {FILLING_CHANNEL} after the loss: rtl {bins[index:index + 1]}, " \
                         f"model before the loss {want[index:index + 1]} ({sum(bins)} counts, model {sum(want)})"


def test_histogram_dumps_match_the_model(run):
    """the dump of every busy channel after the stimulus of the epoch that followed the loss, cut by the
    processing reset, holding the counts of both epochs"""
    model = epoch_model(run, 1)
    before = epoch_model(run, 0).histograms
    check_aborted_dumps(run["groups"][1], model, BUSY_MASK, before)
