import random

import pytest

import sdramlib
from sdramlib import ANY, Script, check_counts, expected_epochs, record_words, simulate


def check_cut_stream(log, tags):
    """the words handed to the link are the committed records in order, except that after every cut of the
    link the rest of the record in progress is left out; returns the number of records cut"""
    epochs = expected_epochs(log, tags)
    assert len(epochs) == 1, "no reset in a cut run"
    records = [record_words(record) for record in epochs[0]["records"] if record["state"] in ("done", "skip")]
    index, offset, cut, cuts = 0, 0, 0, 0
    for fields in log["events"]:
        if fields[0] == "cut":
            cuts += 1
            if offset:
                index, offset, cut = index + 1, 0, cut + 1
        elif fields[0] == "stream":
            word = int(fields[1], 16)
            assert index < len(records), f"word {word:08x} after the last record, cycle {fields[2]}"
            wanted = records[index][offset]
            assert wanted is ANY or word == wanted, \
                f"record {index} word {offset} is {word:08x}, expected {wanted:08x}, cycle {fields[2]}"
            offset += 1
            if offset == len(records[index]):
                index, offset = index + 1, 0
    assert (index, offset) == (len(records), 0), f"the stream stops in record {index} at word {offset}"
    return cut, cuts


def cut_script(seed, count, sizes, cuts, down):
    script = Script()
    script.add(2, "init")
    script.add(2, "ready", 60)
    tags = sdramlib.random_traffic(script, seed, count, sizes, aborts=0.1, gaps=(80, 60))
    generator = random.Random(seed + 100)
    for _ in range(cuts):
        script.add(2, "idle", generator.randint(1, 2500))
        script.add(2, "cut", generator.choice(down))
    return script, tags


@pytest.mark.parametrize("seed", [31, 32])
def test_cut_link_skips_to_the_next_record(seed):
    script, tags = cut_script(seed, 40, (1, 600), 12, (1, 2, 30, 300))
    log, _ = simulate(f"record_skip_{seed}", script)
    cut, cuts = check_cut_stream(log, tags)
    epochs = expected_epochs(log, tags)
    assert cuts == 12 and cut >= 3, f"{cut} of {cuts} cuts fell inside a record"
    page = {name: log["page"][offset][0] for name, offset in sdramlib.PAGE.items()}
    assert page["words_read"] == len(epochs[0]["streamed"]), "words_read counts the words handed out only"
    assert (page["fill"], page["unread"]) == (0, 0), "skipped words stay in the ring"


def test_cut_twice_in_a_row_inside_long_records():
    """two cuts a few cycles apart inside records of 1,800 words, the second while the first skips, and two
    more with one cycle between them"""
    script = Script()
    script.add(2, "init")
    script.add(2, "ready", 40)
    tags = {0: [], 1: []}
    for index in range(8):
        script.add(0, "reqretry", 1800, 50)
        script.add(0, "record", 0x200 + index, 1800)
        tags[0].append(0x200 + index)
    script.add(2, "idle", 3500)
    script.add(2, "cut", 2)
    script.add(2, "idle", 3)
    script.add(2, "cut", 1)
    script.add(2, "idle", 2500)
    script.add(2, "cut", 50)
    script.add(2, "idle", 1)
    script.add(2, "cut", 50)
    log, _ = simulate("record_skip_twice", script)
    cut, cuts = check_cut_stream(log, tags)
    assert cuts == 4 and cut >= 2, f"{cut} of {cuts} cuts fell inside a record"


def test_counts_without_cuts_unchanged():
    script, tags = cut_script(33, 30, (1, 300), 0, (1,))
    log, _ = simulate("record_skip_none", script)
    epochs = sdramlib.check_stream(log, tags)
    check_counts(log, epochs)
