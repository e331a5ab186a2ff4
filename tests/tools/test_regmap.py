import pathlib
import shutil
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
TOOL = ROOT / "tools" / "regmap.py"

PAGE = """page: 4
name: sample
region: shell
variant: both
registers:
  - {name: first, offset: 0x000, access: rw, reset: 0x1, desc: first register,
     fields: [{name: low, bits: "3:0", desc: low bits}]}
  - {name: second, offset: 0x004, access: ro, desc: second register}
"""

BROKEN = {
    "overlap": PAGE.replace("offset: 0x004", "offset: 0x000"),
    "misaligned": PAGE.replace("offset: 0x004", "offset: 0x006"),
    "outside_page": PAGE.replace("offset: 0x004", "offset: 0x800"),
    "bad_access": PAGE.replace("access: ro", "access: rx"),
    "reset_outside_fields": PAGE.replace("reset: 0x1", "reset: 0x10"),
    "field_overlap": PAGE.replace('[{name: low, bits: "3:0", desc: low bits}]',
                                  '[{name: low, bits: "3:0", desc: a}, {name: high, bits: "4:3", desc: b}]'),
    "shell_page_in_variant_region": PAGE.replace("page: 4", "page: 9"),
    "shell_page_for_one_variant": PAGE.replace("variant: both", "variant: pulse"),
    "repeated_name": PAGE.replace("name: second", "name: first"),
    "missing_desc": PAGE.replace(", desc: second register", ""),
}


def run(folder, *extra):
    return subprocess.run([sys.executable, str(TOOL), "--regs", str(folder), *extra],
                          capture_output=True, text=True)


def test_committed_map_is_current():
    result = run(ROOT / "regs", "--sv", str(ROOT / "rtl/gen/regmap_pkg.sv"),
                 "--rst", str(ROOT / "doc/gen/registers.rst"), "--check")
    assert result.returncode == 0, result.stderr


def test_good_page_generates(tmp_path):
    (tmp_path / "p04.yaml").write_text(PAGE)
    result = run(tmp_path, "--sv", str(tmp_path / "pkg.sv"), "--json", "waveform", str(tmp_path / "map.json"))
    assert result.returncode == 0, result.stderr
    text = (tmp_path / "pkg.sv").read_text()
    assert "SAMPLE_SECOND = 9'h001" in text
    assert "SAMPLE_FIRST_LOW_WIDTH = 4" in text


@pytest.mark.parametrize("case", sorted(BROKEN))
def test_broken_page_is_refused(tmp_path, case):
    (tmp_path / "p04.yaml").write_text(BROKEN[case])
    result = run(tmp_path, "--sv", str(tmp_path / "pkg.sv"))
    assert result.returncode == 1
    assert result.stderr.startswith("regmap: ")
    assert not (tmp_path / "pkg.sv").exists()


def test_page_claimed_twice_is_refused(tmp_path):
    (tmp_path / "p04.yaml").write_text(PAGE)
    (tmp_path / "p04b.yaml").write_text(PAGE.replace("name: sample", "name: other"))
    result = run(tmp_path, "--sv", str(tmp_path / "pkg.sv"))
    assert result.returncode == 1
    assert "page 4" in result.stderr


def test_shell_pages_identical_in_both_variants(tmp_path):
    maps = {}
    for variant in ("waveform", "pulse"):
        path = tmp_path / f"{variant}.json"
        result = run(ROOT / "regs", "--json", variant, str(path))
        assert result.returncode == 0, result.stderr
        maps[variant] = __import__("json").loads(path.read_text())["pages"]
    shell = [str(page) for page in range(8)]
    for page in shell:
        assert maps["waveform"].get(page) == maps["pulse"].get(page), f"page {page} differs"


def test_stale_output_is_refused(tmp_path):
    shutil.copytree(ROOT / "regs", tmp_path / "regs")
    (tmp_path / "pkg.sv").write_text("stale\n")
    result = run(tmp_path / "regs", "--sv", str(tmp_path / "pkg.sv"), "--check")
    assert result.returncode == 1
    assert "out of date" in result.stderr
