import re

import sdramlib
from sdramlib import PAGE, Script, check_counts, check_stream, simulate
from simlib import ROOT


def initialization_refreshes():
    text = (ROOT / "rtl" / "sdram" / "sdram_ctrl.sv").read_text()
    match = re.search(r"parameter\s+int\s+INIT_REFRESHES\s*=\s*(\d+)", text)
    assert match, "INIT_REFRESHES not found in sdram_ctrl"
    return int(match.group(1))


def test_page_counters_match_model_and_traffic():
    script = Script()
    script.add(2, "ready", 80)
    tags = sdramlib.random_traffic(script, 23, 30, (1, 300), gaps=(120, 90), pause=(200, 1500))
    log, _ = simulate("dma_page", script)
    epochs = check_stream(log, tags)
    check_counts(log, epochs)
    page = {name: log["page"][offset] for name, offset in PAGE.items()}
    for name, (value, error, _) in page.items():
        assert error == 0, f"page 5 {name} answered with an error"
    page = {name: value for name, (value, _, _) in page.items()}
    model = log["model"]
    assert model["errors"] == 0 and log["resets"] == 0

    # the register counts periodic refreshes only, and a refresh may still
    # reach the model between the last page read and the end summary
    periodic = model["refreshes"] - initialization_refreshes()
    assert periodic >= 20, f"{periodic} periodic refreshes, the run is too short to judge the count"
    assert page["refreshes"] in (periodic, periodic - 1), \
        f"page 5 refreshes = {page['refreshes']:#x}, the SDRAM model saw {periodic} periodic refreshes"

    words = sum(record["words"] for record in epochs[-1]["records"])
    assert page["words_written"] == words, f"page 5 words_written = {page['words_written']:#x}, {words} granted"
    assert model["written"] == words, f"the SDRAM model took {model['written']} words, {words} granted"
    assert page["words_read"] == model["read"] == words
    assert page["records"] == page["grants"] == 60
    assert page["refusals"] == page["skips"] == 0
