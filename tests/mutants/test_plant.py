import importlib.util
import shutil
import subprocess
from pathlib import Path

import pytest
import yaml

ROOT = Path(__file__).resolve().parents[2]
spec = importlib.util.spec_from_file_location("plant", ROOT / "tools" / "plant.py")
plant = importlib.util.module_from_spec(spec)
spec.loader.exec_module(plant)

COUNTER = """\
module counter (
    input  logic       clk,
    input  logic       rst,
    input  logic       enable,
    output logic [3:0] count,
    output logic       wrapped
);
    always_ff @(posedge clk) begin
        if (rst) begin
            count <= '0;
        end else if (enable) begin
            count <= count + 4'd1;
        end
    end

    assign wrapped = count == 4'd15 && enable;
endmodule
"""

CLOCKS = "clock,target,net\nsys_clk,100,sys_clk\nproc_clk,80,proc_clk\n"

CHECK = """\
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]


def test_counter_text():
    text = (ROOT / "rtl" / "counter.sv").read_text()
    assert "count <= count + 4'd1;" in text
    assert "assign wrapped = count == 4'd15 && enable;" in text
    assert "count <= '0;" in text


def test_clocks():
    assert "proc_clk,80," in (ROOT / "constraints" / "clocks.csv").read_text()
"""


def forms(path, text, number, operator):
    lines = text.splitlines()
    return [form.strip() for form in
            plant.mutations(path, lines, plant.masked_lines(path, lines), number - 1, operator)]


@pytest.mark.parametrize("operator,number,expected", [
    ("relational_equality", 16, ["assign wrapped = count != 4'd15 && enable;"]),
    ("logical", 16, ["assign wrapped = count == 4'd15 || enable;"]),
    ("constant", 16, ["assign wrapped = count == 4'd14 && enable;"]),
    ("constant", 12, ["count <= count + 4'd2;"]),
    ("arithmetic", 12, ["count <= count - 4'd1;"]),
    ("stuck_at", 12, ["count <= '0;", "count <= '1;"]),
    ("stuck_at", 10, []),
    ("reset_value", 10, ["count <= '1;"]),
    ("reset_value", 12, []),
    ("condition_inverted", 9, ["if (!(rst)) begin"]),
    ("enable_dropped", 11, ["end else if (1'b1) begin"]),
    ("enable_dropped", 9, []),
    ("relational_order", 12, []),
    ("bit_select", 5, []),
])
def test_rtl_operators(operator, number, expected):
    assert forms("rtl/counter.sv", COUNTER, number, operator) == expected


def test_operators_skip_comments_and_declarations():
    text = "module m;\n  logic [3:0] a = 4'd1; // b == c\n  assign x = y[3] < z; // 7\nendmodule\n"
    assert forms("rtl/m.sv", text, 2, "relational_equality") == []
    assert forms("rtl/m.sv", text, 2, "constant") == []
    assert forms("rtl/m.sv", text, 3, "bit_select") == ["assign x = y[2] < z; // 7"]
    assert forms("rtl/m.sv", text, 3, "relational_order") == ["assign x = y[3] <= z; // 7"]


def test_nonblocking_assignment_is_not_a_relation():
    text = "module m;\n  always_ff @(posedge c) if (a <= b) x <= y < z;\nendmodule\n"
    assert forms("rtl/m.sv", text, 2, "relational_order") == [
        "always_ff @(posedge c) if (a < b) x <= y < z;", "always_ff @(posedge c) if (a <= b) x <= y <= z;"]


@pytest.mark.parametrize("path,line,operator,expected", [
    ("constraints/snowpack.lpf", 'IOBUF PORT "a" IO_TYPE=LVDS DIFFRESISTOR=100;', "lpf_io_type",
     ['IOBUF PORT "a" IO_TYPE=LVCMOS25 DIFFRESISTOR=100;']),
    ("constraints/snowpack.lpf", 'IOBUF PORT "a" IO_TYPE=LVDS DIFFRESISTOR=100;', "lpf_diffresistor",
     ['IOBUF PORT "a" IO_TYPE=LVDS;']),
    ("constraints/snowpack.lpf", 'LOCATE COMP "a" SITE "H4";', "lpf_locate", ['LOCATE COMP "a" SITE "H5";']),
    ("constraints/snowpack.lpf", 'FREQUENCY PORT "a" 280 MHZ;', "lpf_frequency", ['FREQUENCY PORT "a" 210 MHZ;']),
    ("mk/flow.mk", "DEVICE_OPTIONS := --85k --package CABGA381 --speed 8", "nextpnr_option",
     ["DEVICE_OPTIONS := --45k --package CABGA381 --speed 8", "DEVICE_OPTIONS := --85k --package CABGA381 --speed 6",
      "DEVICE_OPTIONS := --85k --package CABGA256 --speed 8"]),
    ("mk/flow.mk", 'yosys -p "read_slang x; synth_ecp5 -nowidelut -top t -json o; stat -json"', "yosys_option",
     ['yosys -p "read_slang x; synth_ecp5 -top t -json o; stat -json"']),
])
def test_settings_operators(path, line, operator, expected):
    assert forms(path, "# header\n" + line + "\n", 2, operator) == expected


def test_csv_operators_leave_the_header():
    assert forms("constraints/clocks.csv", CLOCKS, 1, "clock_dropped") == []
    assert forms("constraints/clocks.csv", CLOCKS, 3, "clock_dropped") == [""]
    assert forms("constraints/clocks.csv", CLOCKS, 3, "clock_target") == ["proc_clk,60,proc_clk"]
    pins = "port,ball,bank,standard,interface,frequency,options\nadc,G3,7,LVDS,adc_a,280,\n"
    assert forms("constraints/pins.csv", pins, 2, "pin_standard") == ["adc,G3,7,LVCMOS25,adc_a,280,"]
    assert forms("constraints/pins.csv", pins, 2, "pin_options") == []


def make_tree(root):
    (root / "rtl").mkdir(parents=True)
    (root / "rtl" / "counter.sv").write_text(COUNTER)
    (root / "constraints").mkdir()
    (root / "constraints" / "clocks.csv").write_text(CLOCKS)
    (root / "mk").mkdir()
    (root / "mk" / "flow.mk").write_text("DEVICE_OPTIONS := --85k --package CABGA381 --speed 8\n")
    (root / "tests" / "check").mkdir(parents=True)
    (root / "tests" / "check" / "test_check.py").write_text(CHECK)
    (root / "sim" / "ecp5").mkdir(parents=True)
    return root


def row(identifier, path, line, operator, mutated, site=0, before=(), after=(), status="active", reason=""):
    return {"id": identifier, "file": path, "line": line, "before": list(before), "after": list(after),
            "operator": operator, "site": site, "mutated": mutated, "check": "pytest tests/check",
            "draw": "by hand", "status": status, "reason": reason}


def caught_rows():
    return [row("f001", "rtl/counter.sv", "count <= count + 4'd1;", "arithmetic", "count <= count - 4'd1;"),
            row("f002", "rtl/counter.sv", "assign wrapped = count == 4'd15 && enable;", "relational_equality",
                "assign wrapped = count != 4'd15 && enable;"),
            row("f003", "constraints/clocks.csv", "proc_clk,80,proc_clk", "clock_dropped", "")]


def test_locate_follows_a_moved_line():
    lines = COUNTER.splitlines()
    target = row("f001", "rtl/counter.sv", "count <= count + 4'd1;", "arithmetic", "")
    assert plant.locate(lines, target) == 11
    moved = lines[:8] + ["", "        // new", "        x <= y;"] + lines[8:]
    assert plant.locate(moved, target) == 14


def test_locate_uses_context_for_repeated_lines():
    lines = ["a", "b", "x <= 1;", "c", "d", "x <= 1;", "e"]
    first = row("f001", "rtl/m.sv", "x <= 1;", "constant", "", before=["a", "b"], after=["c", "d"])
    second = row("f002", "rtl/m.sv", "x <= 1;", "constant", "", before=["c", "d"], after=["e"])
    assert plant.locate(lines, first) == 2
    assert plant.locate(lines, second) == 5
    unknown = row("f003", "rtl/m.sv", "x <= 1;", "constant", "", before=["q"], after=["r"])
    with pytest.raises(plant.PlantError, match="followed by hand"):
        plant.locate(lines, unknown)


def test_rewritten_line_fails_and_asks_to_follow():
    lines = COUNTER.replace("count + 4'd1", "count + 4'd2").splitlines()
    with pytest.raises(plant.PlantError, match="must be followed by hand"):
        plant.locate(lines, caught_rows()[0])


def test_draw_only_appends(tmp_path):
    root = make_tree(tmp_path)
    first = plant.draw(root, 1, 2, "design", gate=False)
    text = (root / plant.TABLE).read_text()
    second = plant.draw(root, 2, 2, "design", gate=False)
    assert (root / plant.TABLE).read_text().startswith(text)
    rows = plant.read_table(root)
    assert [r["id"] for r in rows] == ["f001", "f002", "f003", "f004"]
    assert len({(r["file"], r["line"]) for r in rows}) == 4
    assert rows[:2] == first and rows[2:] == second


def test_draw_is_repeatable(tmp_path):
    one = plant.draw(make_tree(tmp_path / "one"), 7, 3, "design", gate=False)
    two = plant.draw(make_tree(tmp_path / "two"), 7, 3, "design", gate=False)
    assert one == two


def test_table_rejects_a_bare_equivalent(tmp_path):
    root = make_tree(tmp_path)
    plant.append_rows(root, [row("f001", "rtl/counter.sv", "count <= '0;", "reset_value", "count <= '1;",
                                 status="equivalent")])
    with pytest.raises(plant.PlantError, match="needs a written reason"):
        plant.read_table(root)


def test_follow_moves_the_fault_to_the_rewritten_line(tmp_path):
    root = make_tree(tmp_path)
    plant.append_rows(root, caught_rows())
    source = root / "rtl" / "counter.sv"
    source.write_text(source.read_text().replace("count + 4'd1", "4'd1 + count"))
    plant.follow(root, "f001", None, 12)
    rows = plant.read_table(root)
    assert rows[0]["line"] == "count <= 4'd1 + count;" and rows[0]["mutated"] == "count <= 4'd1 - count;"
    assert rows[1:] == caught_rows()[1:]


@pytest.fixture
def verilator():
    if shutil.which("verilator") is None:
        pytest.fail("verilator is not installed")


def test_run_catches_planted_faults(tmp_path, verilator, capsys):
    root = make_tree(tmp_path)
    plant.append_rows(root, caught_rows() + [row("f004", "rtl/counter.sv", "count <= '0;", "reset_value",
                                                 "count <= '1;", status="equivalent", reason="example")])
    assert plant.run(root, parallel=2, jobs=0) == 0
    out = capsys.readouterr().out
    assert out.count(" caught ") == 3
    assert "planted: 4 rows, 3 run, 3 caught, 0 survived" in out
    assert "1 equivalent" in out


def test_run_fails_on_a_surviving_fault(tmp_path, verilator, capsys):
    root = make_tree(tmp_path)
    survivor = row("f004", "rtl/counter.sv", "end else if (enable) begin", "enable_dropped",
                   "end else if (1'b1) begin")
    plant.append_rows(root, caught_rows() + [survivor])
    assert plant.run(root, parallel=2, jobs=0) == 1
    assert "f004  survived" in capsys.readouterr().out


def test_run_fails_when_a_line_is_gone(tmp_path, verilator, capsys):
    root = make_tree(tmp_path)
    plant.append_rows(root, caught_rows())
    clocks = root / "constraints" / "clocks.csv"
    clocks.write_text(clocks.read_text().replace("proc_clk,80,proc_clk", "proc_clk,80,proc_clock"))
    assert plant.run(root, parallel=2, jobs=0) == 1
    out = capsys.readouterr().out
    assert "f003  cannot apply" in out and "followed by hand" in out


def test_run_counts_only_new_failures(tmp_path, verilator, capsys):
    root = make_tree(tmp_path)
    rows = caught_rows()
    plant.append_rows(root, rows + [row("f004", "rtl/counter.sv", "end else if (enable) begin", "enable_dropped",
                                        "end else if (1'b1) begin")])
    check = root / "tests" / "check" / "test_check.py"
    check.write_text(check.read_text() + "\n\ndef test_broken():\n    assert False\n")
    assert plant.run(root, parallel=2, jobs=0) == 1
    out = capsys.readouterr().out
    assert "baseline  pytest tests/check: usable, 1 failing without a fault" in out
    assert "f001  caught" in out and "new: test_counter_text, 1 failing without the fault too" in out
    assert "f004  survived" in out


def test_run_fails_when_the_check_cannot_collect(tmp_path, verilator, capsys):
    root = make_tree(tmp_path)
    plant.append_rows(root, caught_rows())
    check = root / "tests" / "check" / "test_check.py"
    check.write_text("import missing_module\n" + check.read_text())
    assert plant.run(root, parallel=2, jobs=0) == 1
    out = capsys.readouterr().out
    assert "baseline  pytest tests/check: cannot run without a fault" in out
    assert sum(line.startswith("f00") and "check cannot run" in line for line in out.splitlines()) == 3


def test_run_fails_when_the_check_is_missing(tmp_path, verilator, capsys):
    root = make_tree(tmp_path)
    rows = caught_rows()
    rows[0]["check"] = "pytest tests/none"
    plant.append_rows(root, rows)
    assert plant.run(root, parallel=2, jobs=0) == 1
    assert "f001  check cannot run" in capsys.readouterr().out


STATE = """\
module state (input logic clk, input logic go, output logic busy);
    typedef enum logic [1:0] {IDLE, RUN} state_t;
    state_t current, next;
    assign next = go ? RUN : IDLE;
    always_ff @(posedge clk) current <= next;
    assign busy = current == RUN;
endmodule
"""


def test_run_fails_when_a_fault_does_not_build(tmp_path, verilator, capsys):
    root = make_tree(tmp_path)
    (root / "rtl" / "state.sv").write_text(STATE)
    enum = row("f004", "rtl/state.sv", "always_ff @(posedge clk) current <= next;", "stuck_at",
               "always_ff @(posedge clk) current <= '0;")
    plant.append_rows(root, caught_rows() + [enum])
    assert plant.run(root, parallel=2, jobs=0) == 1
    assert "f004  does not build" in capsys.readouterr().out


def test_three_caught_with_one_in_the_settings_are_required(tmp_path, verilator, capsys):
    root = make_tree(tmp_path)
    plant.append_rows(root, caught_rows()[:2])
    assert plant.run(root, parallel=2, jobs=0) == 1
    assert "fewer than three faults caught" in capsys.readouterr().out


def test_committed_table_is_well_formed():
    rows = plant.read_table(ROOT)
    assert len(rows) >= 3
    # rows leave the table only as removed or equivalent, so the numbers have no gap
    assert [r["id"] for r in rows] == [f"f{n:03d}" for n in range(1, len(rows) + 1)]
    active = [r for r in rows if r["status"] == "active"]
    assert any(plant.file_kind(r["file"]) != "rtl" for r in active)
    for entry in rows:
        assert entry["operator"] in plant.OPERATORS
        assert plant.file_kind(entry["file"]) == plant.OPERATORS[entry["operator"]].files
    assert yaml.safe_load((ROOT / plant.TABLE).read_text()) == rows


def test_draw_skips_lines_that_are_not_committed(tmp_path):
    root = make_tree(tmp_path)
    git = ["git", "-c", "user.name=test", "-c", "user.email=test@example.com"]
    subprocess.run(["git", "init", "-q"], cwd=root, check=True)
    subprocess.run(git + ["add", "."], cwd=root, check=True)
    subprocess.run(git + ["commit", "-q", "-m", "tree"], cwd=root, check=True)
    clocks = root / "constraints" / "clocks.csv"
    clocks.write_text(clocks.read_text().replace(",100,", ",110,").replace(",80,", ",90,"))
    with pytest.raises(plant.PlantError, match="only 0 of 1 rows"):
        plant.draw(root, 1, 1, "settings", files=["constraints/clocks.csv"], gate=False)


@pytest.mark.parametrize("key,value,message", [("site", "0", "whole number"), ("before", "a", "lists of lines"),
                                               ("operator", "swap", "unknown operator"),
                                               ("check", "run tests", "'pytest <paths>'")])
def test_table_rejects_malformed_rows(tmp_path, key, value, message):
    root = make_tree(tmp_path)
    bad = caught_rows()[0]
    bad[key] = value
    plant.append_rows(root, [bad])
    with pytest.raises(plant.PlantError, match=message):
        plant.read_table(root)


def test_harness_errors_are_not_catches(tmp_path, verilator, capsys):
    root = make_tree(tmp_path)
    plant.append_rows(root, caught_rows())
    (root / "tests" / "check" / "test_check.py").write_text(
        "from pathlib import Path\n\n"
        "ROOT = Path(__file__).resolve().parents[2]\n\n\n"
        "def test_build():\n"
        "    if \"count - 4'd1\" in (ROOT / 'rtl' / 'counter.sv').read_text():\n"
        "        open(ROOT / 'build' / 'missing' / 'build.log')\n")
    assert plant.run(root, ["f001"], parallel=2, jobs=0) == 1
    out = capsys.readouterr().out
    assert "f001  check cannot run" in out and "broken in the harness or environment: test_build" in out
