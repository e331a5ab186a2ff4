import pytest

from snowpack_model.formats import HISTOGRAM_BINS, TYPE_EPOCH, TYPE_HISTOGRAM

import scenario
from pulse_toplib import (PACKET_EVENTS, check_zero_window, compare_epoch, converter_index, epochs, histogram_of,
                          pulse_reset)
from scenario import FILLED, FILLED_BIN, READ_CHANNEL, REARM_DUMP, RESETS, STRADDLE
from test_top_pulse_list import PACKET_WAIT, epoch_model, run
from toplib import BREAK

RESET_EPOCHS = {"proc": 1, "cap_l": 2, "cap_r": 3}


def kept_bin(run):
    """the count of the window's bin after the epochs before the soft resets, which no reset clears"""
    if BREAK == "reset_clears":
        return 0
    if "kept_bin" not in run:
        run["kept_bin"] = sum(epoch_model(run, index).histograms[READ_CHANNEL][FILLED_BIN] for index in (0, 1))
    return run["kept_bin"]


def straddle_results(log, reset):
    """the status and value of every read across the release, by domain, in execution order"""
    seen = {}
    for index, tag in enumerate(reset["straddle"]):
        _, port, number = log.sent[tag]
        answers = [words for p, time, words in log.arrivals if p == port and words[2] == number]
        assert len(answers) == 1, f"{tag}: {len(answers)} responses"
        status, results = answers[0][3] >> 16, answers[0][4:]
        assert status == 0, f"{tag}: request status {status}"
        if index == 0:
            assert results[0] == 0, "the write that clears the soft reset"
            results = results[1:]
        for position in range(0, len(results), 2):
            domain, where = STRADDLE[position // 2 % len(STRADDLE)]
            seen.setdefault(domain, []).append((where, results[position], results[position + 1]))
    return seen


@pytest.mark.parametrize("name", [name for name, _, _ in RESETS])
def test_soft_reset_alone_in_mid_traffic(run, name):
    """a capture or processing soft reset: status reads of every held domain end with status 2 while setting
    writes succeed, and across the release every read returns either status 2 or its own register's value
    after the reset, the first access after the release included"""
    log, tags = run["log"], run["tags"]
    reset = tags["resets"][name]
    results = log.response(reset["set"]).results
    assert results[0] == 0 and results[1] in (0, 2), f"{name}: the write and the status read in its request"
    assert results[3:] == [0, 0, 150, 0, 0], f"{name}: a setting written in reset reads back at once"
    held = log.response(reset["held"]).results
    assert held[0::2] == [2, 2, 2, 2, 0, 0], f"{name}: status reads of the held domains {held[0::2]}"
    assert held[9] & 0xFFFF == 0xFFFF, f"{name}: histogram_status {held[9]:08x}, every histogram clearing"
    assert held[11] >> 8 & 0xF != 5, f"{name}: the supervisor runs while the reset is held"
    seen = straddle_results(log, reset)
    for domain, reads in seen.items():
        statuses = [status for _, status, _ in reads]
        assert set(statuses) <= {0, 2}, f"{name}: {domain} read statuses {sorted(set(statuses))}"
        if domain == "sys":
            shaping = run["setup"].pulse[5].flat << 16 | run["setup"].pulse[5].rise
            assert statuses == [0] * len(reads) and {value for _, _, value in reads} == {shaping}
            continue
        released = statuses.index(0) if 0 in statuses else len(statuses)
        assert statuses == [2] * released + [0] * (len(statuses) - released), \
            f"{name}: {domain} reads went back into reset after the release: {statuses}"
        assert 0 < released < len(statuses), f"{name}: the {domain} reads did not straddle the release " \
                                             f"({released} of {len(statuses)} in reset)"
        if domain == "proc":
            values = [(where, value) for where, status, value in reads[released:]]
            counts = [value for where, value in values if where != FILLED]
            bins = {value for where, value in values if where == FILLED}
            assert all(value == 0 for value in counts), f"{name}: counts read after the release {counts[:4]}"
            assert len(bins) == 1 and min(bins) >= kept_bin(run) and (kept_bin(run) > 0 or bins == {0}), \
                f"{name}: bin {FILLED_BIN} of channel {READ_CHANNEL} read {sorted(bins)} after the release, the " \
                f"histogram keeps at least {kept_bin(run)}"
            if name == "proc":
                assert bins == {kept_bin(run)}, f"{name}: bin {FILLED_BIN} read {sorted(bins)}, the model " \
                                                f"{kept_bin(run)} before the reset"
    assert log.polls[reset["resumed"]][0] == "done", f"{name}: no run after the reset"


def test_soft_reset_epochs_match_the_model(run):
    """the cut epochs hold whole events that the model gives, a prefix per channel, and the epoch that follows
    each reset has its cause"""
    log, tags, groups = run["log"], run["tags"], run["groups"]
    for name, _, cause in RESETS:
        index = RESET_EPOCHS[name]
        group = groups[index]
        epoch_model(run, index)
        for skip in group["skips"]:
            assert len(skip.words) in (4, HISTOGRAM_BINS + 2), f"{name}: skip record of {len(skip.words)} words"
        if name != "proc":
            assert not group["histograms"], f"{name}: histogram records in a cut epoch without a dump"
        marker = groups[index + 1]["marker"]
        assert marker.cause & cause, f"{name}: epoch cause {marker.cause:#x}"
    totals = [log.value(tags["totals"], i) for i in range(8)]
    count = run["count"]
    loss_count, epoch, skips, errors, aborted, dumps, dumps_refused, last = totals
    assert (loss_count, epoch, errors, dumps_refused) == (count - 1, count, 0, 0)
    assert skips == aborted and skips >= 1, f"{skips} skip records, {aborted} aborted by the pulse producer"
    histograms = sum(len(g["histograms"]) for g in groups)
    assert dumps == histograms, f"{dumps} dumps counted, {histograms} in the stream"


def test_transmit_reset_alone_in_mid_traffic(run):
    """responses and the stream packet in preparation are lost while it is held, requests still execute, and
    the events after it arrive whole"""
    log, tags, groups = run["log"], run["tags"], run["groups"]
    assert tags["tx_set"] in log.silences
    retry = log.response(tags["tx_retry"])
    assert (retry.status, retry.executed, retry.results) == (0, 1, [0])
    after = log.response(tags["tx_after"])
    assert after.status == 0 and after.results[:4] == [0, 0, 0, 0x12345678] and after.results[4] == 0
    model = epoch_model(run, run["count"] - 1)
    assert model.missing <= PACKET_EVENTS
    print(f"events lost with the packet in preparation: {model.missing}")


def final_epoch(run):
    """records from the re-arm on: the host resynchronizes where it can, and the epoch of the re-arm follows"""
    _, (records, resyncs), pending = scenario.split_stream(run["log"], run["tags"])
    marker = next((i for i, r in enumerate(records) if r.kind == TYPE_EPOCH), None)
    assert marker is not None, "no epoch marker after the re-arm"
    return records[:marker], records[marker:], resyncs, pending


def test_rearm_while_dumps_drain(run):
    before, after, resyncs, _ = final_epoch(run)
    assert not resyncs, f"the host lost the records at {resyncs}"
    dumps = [histogram_of(r)[0] for r in before + after if r.kind == TYPE_HISTOGRAM]
    assert dumps == [c for c in range(16) if REARM_DUMP >> c & 1], f"dumps of channels {dumps}"


def test_unit_reset_in_mid_traffic(run):
    """the response to the reset write leaves, a request sent during the reset is dropped, the first request
    after it sees every setting at its reset value and an empty buffer, and the stream holds whole events"""
    log, tags = run["log"], run["tags"]
    _, port, number = log.sent[tags["unit_reset"]]
    answers = [words for p, time, words in log.arrivals if p == port and words[2] == number]
    assert len(answers) == 1 and answers[0][3:] == [1, 0]
    probes = []
    for tag in tags["unit_probe"]:
        _, port, number = log.sent[tag]
        probes.append([words for p, time, words in log.arrivals if p == port and words[2] == number])
    dropped = sum(1 for answers in probes if not answers)
    assert probes[:dropped] == [[]] * dropped and 0 < dropped < len(probes), \
        f"requests sent across the reset: {['answered' if a else 'dropped' for a in probes]}"
    for answers in probes[dropped:]:
        assert len(answers) == 1 and answers[0][3:] == [3, 0, 0x12345678, 0, pulse_reset("shaping"), 0, 0xFFFF], \
            f"a request after the reset: {[hex(w) for w in answers[0][3:]] if answers else 'no answer'}"
    after = log.response(tags["unit_after"])
    assert after.status == 0
    values = after.results
    assert values[0:18:2] == [0] * 9
    assert values[1:18:2] == [0x12345678, pulse_reset("shaping"), pulse_reset("gain"), 0xFFFF, 0, 0, 0, 0, 0], \
        "scratch, shaping, gain, list_mode, control, state, fill, written, bus_errors"
    # the window register restarts at channel 0, whose bin is not modeled here
    assert values[18] == 2 or values[18] == 0, "the window read right after the unit reset"
    assert values[20] == 2 or values[20:22] == [0, 0], "a count read right after the unit reset"
    assert log.polls[tags["unit_proc"]][0] == "done"
    bins = log.response(tags["unit_bins"]).results
    kept = kept_bin(run)
    # a write answers with its status alone
    assert bins[:2] == [0, 0] and bins[3:5] == [0, 0], "the window write, the bin's status and the count"
    assert bins[2] >= kept and (kept > 0 or bins[2] == 0), \
        f"bin {FILLED_BIN} of channel {READ_CHANNEL} after the unit reset reads {bins[2]}, at least {kept} kept"

    reset_time = log.steps[tags["unit_reset"]]
    late = [time for time, _ in log.packets if time > reset_time + 20000]
    assert not late, f"stream packets at {late[:3]} after the unit reset"
    _, records, resyncs, pending = final_epoch(run)
    groups = epochs(records)
    assert len(groups) == 1 and groups[0]["marker"].epoch == run["count"]
    injects = run["injects"][-1]
    # the packet in preparation and the ring are lost, so only the events of packets that have surely left are
    # required of each channel's prefix
    cut = {side: converter_index(log, injects[0], side, reset_time) - PACKET_WAIT - 1000 for side in (0, 1)}
    model = compare_epoch(groups[0], run["stimulus"], injects, run["setups"][-1], cut=cut)
    assert groups[0]["events"] and len(groups[0]["events"]) < sum(len(e) for e in model.events)
    low, high = tags["windows"][run["count"]]
    check_zero_window(log, injects[0], model.zeros, log.steps[low], log.polls[high][1])


def test_receive_reset_stops_requests(run):
    """the request that sets the receive reset runs whole and is answered, and no request is taken after it"""
    log, tags = run["log"], run["tags"]
    assert tags["rx_set"] not in log.silences, "the request that set the receive reset got no response"
    response = log.response(tags["rx_set"])
    assert (response.status, response.executed, response.results) == (0, 3, [0, 0, 0, 0xDEAD0001])
    assert all(tag in log.silences for tag in tags["rx_after"])
