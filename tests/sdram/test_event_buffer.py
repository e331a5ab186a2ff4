import random
import subprocess

import pytest

import sdramlib
from sdramlib import ANY, PAGE, PROTOCOL, RECORD, SKIP, Script, check_counts, check_stream, simulate
from simlib import ROOT, icarus_build, run, verilator_build

HERE = ROOT / "tests" / "sdram"

MODEL_RULES = {
    "early": "during the power-up wait",
    "trcd": "(tRCD 20.0 ns)",
    "trp": "(tRP 20.0 ns)",
    "tras": "(tRAS 42.0 ns)",
    "trc": "(tRC 80.0 ns)",
    "trfc": "(tRFC 66.0 ns)",
    "twr": "(tWR 14.0 ns)",
    "refresh": "refresh deadline missed",
    "closed": "which has no open row",
    "open": "which has row 1 open",
    "latency": "CAS latency 2 written",
    "setup": "(tIS 1.5 ns)",
    "hold": "(tIH 0.8 ns)",
    "contention": "DQ driven by the controller",
    "data_setup": "write data changed 1.000 ns before the clock edge",
    "data_hold": "write data changed 0.500 ns after the clock edge",
    "init_refreshes": "after 1 of 2 initialization refreshes",
    "before_init": "activate before the initialization was finished",
    "trrd": "(tRRD 14.0 ns)",
    "tras_max": "open for more than tRAS(max)",
    "refresh_open": "refresh while bank 0 has row 1 open",
    "mode_open": "mode register write while bank 0 is open",
    "mode_bits": "burst length code 001",
    "tmrd": "within tMRD",
    "terminate": "(burst terminate) is not expected",
    "auto_precharge": "auto precharge is not modeled",
    "write_during_read": "write while the SDRAM still drives read data",
    "no_precharge": "refresh before the precharge of every bank",
    "interleaved": "interleaved burst order",
    "reserved": "mode register bits 12:7",
    "mode_again": "outside the initialization sequence",
    "refresh_trc": "refresh within tRC of an activate",
}


def model_binary():
    sources = [sdramlib.models() / "sdram_model.sv", HERE / "tb_sdram_model.sv"]
    name = "test_shell/sdram_model" + ("" if sdramlib.models() == ROOT / "sim" / "models" else "_copy")
    with sdramlib.build_lock(name):
        return verilator_build(name, "tb_sdram_model", sources, flags=["--timescale", "1ns/1ps"])


FOUR_STATE_RULES = {
    "unknown_pins": "command pins unknown with CKE high",
    "undriven_write": "not driven",
}


def icarus_model():
    sources = [sdramlib.models() / "sdram_model.sv", HERE / "tb_sdram_model.sv"]
    name = "test_shell/sdram_model_icarus" + ("" if sdramlib.models() == ROOT / "sim" / "models" else "_copy")
    with sdramlib.build_lock(name):
        return icarus_build(name, "tb_sdram_model", sources)


def test_model_runs_in_icarus():
    run(icarus_model(), ["case=good"], icarus=True)


@pytest.mark.parametrize("case", sorted(FOUR_STATE_RULES))
def test_model_reports_unknown_values_in_icarus(case):
    result = subprocess.run(["vvp", "-n", str(icarus_model()), f"+case={case}"], capture_output=True, text=True,
                            timeout=60)
    errors = [line for line in result.stdout.splitlines() if line.startswith("ERROR")]
    assert any(FOUR_STATE_RULES[case] in line for line in errors), "\n".join(errors) or "no ERROR line"


def test_model_read_timing_and_storage():
    run(model_binary(), ["case=good"])


@pytest.mark.parametrize("case", sorted(MODEL_RULES))
def test_model_reports_each_broken_rule(case):
    result = subprocess.run([str(model_binary()), f"+case={case}"], capture_output=True, text=True, timeout=60)
    errors = [line for line in result.stdout.splitlines() if line.startswith("ERROR")]
    assert errors, f"case {case} gave no ERROR line"
    assert any(MODEL_RULES[case] in line for line in errors), "\n".join(errors)
    assert "TEST PASSED" not in result.stdout


def test_two_producers_whole_records_in_grant_order():
    script = Script()
    script.add(2, "ready", 70)
    tags = sdramlib.random_traffic(script, 11, 40, (1, 400), gaps=(80, 60))
    log, _ = simulate("two_producers", script)
    epochs = check_stream(log, tags)
    check_counts(log, epochs)
    assert epochs[-1]["grants"] == 80 and epochs[-1]["refusals"] == 0
    assert log["model"]["unwritten"] == 0


def test_ring_wraps_refuses_and_never_passes_commit():
    ring = 1 << sdramlib.RING_LOG2
    script = Script()
    script.add(2, "init")
    script.add(2, "ready", 35)
    script.sync(2, 0)
    script.sync(2, 1)
    tags = {0: [], 1: []}
    # requests that can never fit, or ask for nothing
    for producer, words in ((0, ring + 1), (1, 0)):
        script.add(producer, "req", words, 2)
        tags[producer].append(None)
    more = sdramlib.random_traffic(script, 5, 120, (1, 700), pause=(0, 2000))
    for producer in (0, 1):
        tags[producer] += more[producer]
    script.sync(0, 2)
    script.sync(1, 2)
    script.add(2, "ready", 100)
    log, _ = simulate("ring_wrap", script)
    epochs = check_stream(log, tags)
    check_counts(log, epochs)
    last = epochs[-1]
    assert last["refusals"] >= 10, f"only {last['refusals']} refusals, the ring never filled"
    assert len(last["streamed"]) > 4 * ring, "the ring did not wrap four times"
    assert log["lost"] == last["refusals"]
    assert log["model"]["unwritten"] == 0


def test_r4_aborted_events_become_skip_records():
    script = Script()
    script.add(2, "ready", 50)
    tags = {0: [], 1: []}
    # abort mid-event, then a record of the other producer
    script.record(0, 300, 0x100, send=120)
    script.add(0, "abort")
    tags[0].append(0x100)
    script.sync(0, 1)
    script.record(1, 4, 0x200)
    tags[1].append(0x200)
    script.sync(1, 0)
    # abort before the first word, abort while the request is pending, abort with nothing granted
    script.record(0, 50, 0x101, send=0)
    script.add(0, "abort")
    tags[0].append(0x101)
    script.add(0, "reqabort", 64, 0)
    tags[0].append(0x102)
    script.add(0, "abort")
    script.record(0, 10, 0x103)
    tags[0].append(0x103)
    script.sync(0, 1)
    more = sdramlib.random_traffic(script, 23, 40, (1, 500), aborts=0.35, gaps=(70, 90), tag_base=0x1000)
    for producer in (0, 1):
        tags[producer] += more[producer]
    log, _ = simulate("aborts", script)
    epochs = check_stream(log, tags)
    check_counts(log, epochs)
    records = epochs[-1]["records"]
    assert [r["state"] for r in records[:5]] == ["skip", "done", "skip", "skip", "done"]
    assert epochs[-1]["skips"] >= 10
    stream = epochs[-1]["streamed"]
    assert stream[0] == (SKIP << 24) | 300 and stream[300] == (RECORD << 24) | 4


def test_reset_mid_traffic_and_first_cycle_after_release():
    script = Script()
    script.add(2, "ready", 60)
    script.add(2, "init")
    tags = sdramlib.random_traffic(script, 31, 60, (1, 600), aborts=0.1, gaps=(90, 90))
    # two resets while records are in flight, each followed at once by a request and a page read
    for delay in (10000, 3000):
        script.add(2, "init")
        script.add(2, "idle", delay)
        script.add(2, "reset", 20, PAGE["grants"] + 1)
    log, _ = simulate("resets", script, limit=4_000_000)
    assert log["resets"] == 2
    epochs = check_stream(log, tags)
    check_counts(log, epochs)
    assert all(epoch["grants"] > 0 for epoch in epochs), "an epoch without traffic does not test the reset"
    # the page answers in the first cycles after the release, with its counts restarted
    for offset, value, error, cycles in log["page_reads"][:2]:
        assert offset == PAGE["grants"] and error == 0 and value <= 1 and cycles <= 4


def test_request_in_first_cycle_after_reset():
    script = Script()
    script.add(2, "init")
    script.sync(2, 0)
    script.record(0, 200, 1, send=100)
    script.sync(0, 2)
    script.sync(2, 1)
    script.add(2, "reset", 15)
    script.add(1, "reqrelease", 32)
    script.add(1, "record", 2, 32)
    script.sync(1, 2)
    script.sync(2, 0)
    script.add(2, "init")
    script.add(2, "reset", 15)
    script.add(0, "reqrelease", 64)
    script.add(0, "record", 3, 64)
    log, _ = simulate("first_cycle", script, limit=2_000_000)
    tags = {0: [1, 3], 1: [2]}
    epochs = check_stream(log, tags)
    check_counts(log, epochs)
    assert len(epochs) == 3 and epochs[1]["grants"] == 1 and epochs[2]["grants"] == 1


def test_efficiency_of_128_word_bursts():
    script = Script()
    script.add(2, "init")
    for index in range(40):
        script.add(0, "reqretry", 2048, 20)
        script.add(0, "record", index, 2048)
    script.add(2, "idle", 4000)
    script.add(2, "measure", 20000)
    log, _ = simulate("efficiency", script)
    check_stream(log, {0: list(range(40)), 1: []})
    busy, window = log["efficiency"][0]
    efficiency = busy / window
    print(f"SDRAM efficiency {efficiency:.3f} over {window} cycles")
    full = sum(count for (write, length), count in log["bursts"].items() if length == 128)
    bursts = sum(log["bursts"].values())
    assert full / bursts > 0.95, f"{full} of {bursts} bursts are 128 words"
    assert efficiency >= 0.70, f"efficiency {efficiency:.3f} is below the 70 % of the specification"


@pytest.mark.parametrize("finish", [
    "last_word", "abort"])
def test_abort_while_request_waits_behind_another_grant(finish):
    script = Script()
    script.add(2, "init")
    script.sync(2, 0)
    script.add(0, "req", 100, 1)
    script.add(0, "record", 1, 30)
    script.sync(0, 1)
    script.add(1, "reqabort", 50, 3)
    script.add(0, "idle", 40)
    if finish == "last_word":
        script.add(0, "record", 1, 70)
    else:
        script.add(0, "abort")
    script.add(1, "idle", 500)
    script.add(1, "req", 20, 1)
    script.add(1, "record", 2, 20)
    log, _ = simulate(f"pending_abort_{finish}", script, limit=100_000)
    epochs = check_stream(log, {0: [1], 1: [None, 2]})
    check_counts(log, epochs)
    assert [record["state"] for record in epochs[-1]["records"]] == ["done" if finish == "last_word" else "skip",
                                                                     "skip", "done"]


@pytest.mark.parametrize("path", sorted(PROTOCOL.glob("dma_*.yaml")), ids=lambda p: p.stem)
def test_protocol_case(path):
    script, expected = sdramlib.protocol_case(path)
    log, _ = simulate(path.stem, script)
    epochs = check_stream(log, None)
    streamed = epochs[-1]["streamed"]
    assert len(streamed) == len(expected), f"{len(streamed)} words streamed, {len(expected)} expected"
    for index, (seen, wanted) in enumerate(zip(streamed, expected)):
        assert wanted is ANY or seen == wanted, f"word {index}: {seen:08x}, expected {wanted:08x}"
    check_counts(log, epochs)


def test_read_capture_at_cas_latency():
    script = Script()
    script.record(0, 300, 7)
    log, _ = simulate("cas_latency", script, late=0)
    check_stream(log, {0: [7], 1: []})


@pytest.mark.parametrize("seed", [3, 4, 5])
def test_random_traffic_with_aborts_and_resets(seed):
    rng = random.Random(seed)
    script = Script()
    tags = {0: [], 1: []}
    # three runs of traffic, each started after the SDRAM is ready and cut by a reset, but the last
    for phase in range(3):
        script.add(2, "init")
        script.add(2, "ready", rng.choice([20, 50, 90]))
        script.flag += 1
        script.add(2, "signal", script.flag)
        script.add(0, "wait", script.flag)
        script.add(1, "wait", script.flag)
        more = sdramlib.random_traffic(script, seed * 10 + phase, 40, (1, rng.choice([100, 800, 2000])),
                                       aborts=0.2, gaps=(rng.choice([50, 100]), rng.choice([50, 100])),
                                       tag_base=phase * 0x1000, pause=(0, 600))
        for producer in (0, 1):
            tags[producer] += more[producer]
        if phase < 2:
            script.add(2, "idle", rng.randint(3000, 15000))
            script.add(2, "reset", rng.randint(1, 40), PAGE["unread"] + 1)
            script.add(2, "ready", 100)
    log, _ = simulate(f"random_{seed}", script, limit=5_000_000)
    epochs = check_stream(log, tags)
    check_counts(log, epochs)
    assert log["resets"] == 2
    assert all(epoch["grants"] >= 5 for epoch in epochs), [epoch["grants"] for epoch in epochs]
