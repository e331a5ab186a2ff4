"""Plants one fault in a copy of the RTL and runs the shell tests on it; every fault must be caught.

Run from the repository root: python3 tests/common/shell_mutants.py [name ...]
"""
import os
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
WORK = ROOT / "build" / "test_shell" / "mutants"

# name: (file, original text, faulty text, tests that must fail)
MUTANTS = {
    "toggle_source_reset_only": ("common/toggle_xfer.sv", "assign either_rst = src_rst | dst_rst;",
                                 "assign either_rst = src_rst;", "tests/common"),
    "fifo_far_reset_ignored": ("common/async_fifo.sv", "assign either_rst = wr_rst | rd_rst;",
                               "assign either_rst = wr_rst;", "tests/common"),
    "fifo_ebr_far_reset_ignored": ("common/async_fifo_ebr.sv", "assign either_rst = wr_rst | rd_rst;",
                                   "assign either_rst = rd_rst;", "tests/common"),
    "settings_loaded_early": ("common/settings_copy.sv", ".arst_in(src_rst | dst_rst)", ".arst_in(dst_rst)",
                              "tests/common"),
    "toggle_no_acknowledge": ("common/toggle_xfer.sv", "peer_sync[1] & (request == ack_sync[1]);",
                              "peer_sync[1];", "tests/common"),
    "fifo_writes_when_full": ("common/async_fifo.sv", "assign wr_full  = wr_hold | wr_level[N];",
                              "assign wr_full  = wr_hold;", "tests/common"),
    "status_far_reset_ignored": ("common/status_bridge.sv", ".arst_in(far_rst | sys_rst)", ".arst_in(sys_rst)",
                                 "tests/common"),
}


def plant(name):
    path, original, faulty, tests = MUTANTS[name]
    copy = WORK / name / "rtl"
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(ROOT / "rtl", copy)
    text = (copy / path).read_text()
    if text.count(original) != 1:
        raise SystemExit(f"{name}: the text to change is not found once in {path}")
    (copy / path).write_text(text.replace(original, faulty))
    result = subprocess.run([sys.executable, "-m", "pytest", "-q", "-x", "-n", "4", tests], cwd=ROOT,
                            env=dict(os.environ, SHELL_TEST_RTL=str(copy)), capture_output=True, text=True)
    caught = result.returncode != 0
    summary = [line for line in result.stdout.splitlines() if " failed" in line or " passed" in line]
    print(f"{name}: {'caught' if caught else 'NOT CAUGHT'} ({summary[-1] if summary else 'no summary'})")
    return caught


if __name__ == "__main__":
    names = sys.argv[1:] or list(MUTANTS)
    missed = [name for name in names if not plant(name)]
    sys.exit(1 if missed else 0)
