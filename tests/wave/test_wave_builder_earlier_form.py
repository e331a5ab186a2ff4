import pytest

from simlib import ROOT, SimError, planted_copy, run, verilator_build, workdir

HERE = ROOT / "tests" / "wave"

# an end of event counted even when a stop meets its last word
FAULT = ("else     finished <= (state == HEADER || state == RECORDS) && !stop && last_word;",
         "else     finished <= (state == HEADER || state == RECORDS) && last_word;")


def builder_pair(case):
    source = ROOT / "rtl" / "waveform" / "wave_builder.sv"
    if case == "planted":
        source = planted_copy(source, *FAULT, "wave_builder")
    sources = [source, ROOT / "tests" / "cases" / "before" / "wave_builder_before.sv", HERE / "tb_wave_builder_pair.sv"]
    return verilator_build(f"earlier_form/builder_{case}", "tb_wave_builder_pair", sources,
                           flags=["--timescale", "1ns/1ps"])


@pytest.mark.parametrize("case", ["present", "planted"])
def test_event_builder_matches_earlier_form(case):
    # random events, refusals, stops, count clears and resets; written one cycle behind
    binary = builder_pair(case)
    if case == "present":
        run(binary, ["cycles=2000000"], cwd=workdir("earlier_builder"), timeout=600)
    else:
        with pytest.raises(SimError, match="mismatch at cycle"):
            run(binary, ["cycles=2000000"], cwd=workdir("earlier_builder"), timeout=600)
