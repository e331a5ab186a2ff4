import pytest

from simlib import ROOT, SimError, package_files, planted_copy, run, verilator_build
from pulselib import HERE, workdir

BEFORE = ROOT / "tests" / "cases" / "before"

# a field read back without its top bit
REGISTER_FAULT = ("assign field_value[13] = 32'(gain_copy[read_channel]);",
                  "assign field_value[13] = 32'(gain_copy[read_channel][15:0]);")


def register_pair(case):
    source = ROOT / "rtl" / "pulse" / "pulse_registers.sv"
    if case == "planted":
        source = planted_copy(source, *REGISTER_FAULT, "pulse_registers")
    sources = package_files() + [source, BEFORE / "pulse_registers_before.sv", HERE / "tb_pulse_registers_pair.sv"]
    return verilator_build(f"earlier_form/registers_{case}", "tb_pulse_registers_pair", sources,
                           flags=["--timescale", "1ns/1ps"])


@pytest.mark.parametrize("case", ["present", "planted"])
def test_register_page_matches_earlier_form(case):
    # random reads and writes of every field and offset, status traffic, copies, resets
    binary = register_pair(case)
    if case == "present":
        run(binary, ["cycles=3000000"], cwd=workdir("earlier_registers"), timeout=600)
    else:
        with pytest.raises(SimError, match="mismatch at cycle"):
            run(binary, ["cycles=3000000"], cwd=workdir("earlier_registers"), timeout=600)


# dump reads allowed in the cycle of a window read, so both meet on the read path
DUMP_FAULT = ("else               dump_offered <= dump_allow && !window_read;",
              "else               dump_offered <= dump_allow;")


def dump_pair(case):
    # The shaping channels of both forms are replaced by a source of updates,
    # because they changed as well and would make the histograms differ.
    folder = ROOT / "rtl" / "pulse"
    core = folder / "pulse_core.sv"
    if case == "planted":
        core = planted_copy(core, *DUMP_FAULT, "pulse_core")
    units = [folder / f"{name}.sv" for name in ("pulse_registers", "pulse_settings", "pulse_histogram",
                                                "pulse_listmode", "pulse_side_merge", "pulse_counts")]
    sources = (package_files() + sorted((ROOT / "rtl" / "common").glob("*.sv")) + units + [core]
               + [BEFORE / "pulse_registers_before.sv", BEFORE / "pulse_core_before.sv",
                  HERE / "histogram_source.sv", HERE / "tb_pulse_dump_pair.sv"])
    return verilator_build(f"earlier_form/dumps_{case}", "tb_pulse_dump_pair", sources,
                           flags=["--timescale", "1ns/1ps"])


@pytest.mark.parametrize("case", ["present", "planted"])
def test_dumps_and_window_match_earlier_form(case):
    # window reads beside dumps, dumps of settled histograms word by word, dumps during updates
    binary = dump_pair(case)
    if case == "present":
        run(binary, ["rounds=6"], cwd=workdir("earlier_dumps"), timeout=600)
    else:
        with pytest.raises(SimError, match="mismatch at"):
            run(binary, ["rounds=6"], cwd=workdir("earlier_dumps"), timeout=600)
