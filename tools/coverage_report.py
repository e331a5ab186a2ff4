#!/usr/bin/env python3
"""Line coverage of the RTL per image from Verilator coverage files."""
import argparse
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
TARGET = 90.0
OTHER_VARIANT = {"waveform": "pulse", "pulse": "waveform"}
# files of an image with no procedural line that the image elaborates
NO_LINES = {
    "rtl/top/clock_gen.sv": "instances only",
    "rtl/sdram/sdram_io_reg.sv": "its process is the fabric stand-in, not built with the I/O cells",
}
NOT_IN = {"waveform": {"rtl/common/async_fifo_ebr.sv": "used by the pulse list mode only"},
          "pulse": {"rtl/common/settings_tree.sv": "used by the waveform core only"}}


def expected_units(image):
    units = []
    for path in sorted((ROOT / "rtl").rglob("*.sv")):
        name = path.relative_to(ROOT).as_posix()
        if path.name.endswith("_pkg.sv") or path.parent.name in ("gen", OTHER_VARIANT[image]):
            continue
        if path.name == "lane_side_timing.sv" or name in NO_LINES or name in NOT_IN.get(image, {}):
            continue
        units.append(name)
    return units


def merged_lines(files, info):
    result = subprocess.run(["verilator_coverage", "--write-info", str(info)] + [str(f) for f in files],
                            capture_output=True, text=True)
    if result.returncode != 0 or not info.exists():
        raise SystemExit(f"verilator_coverage failed:\n{result.stderr}")
    lines = {}
    source = None
    for line in info.read_text().splitlines():
        if line.startswith("SF:"):
            source = pathlib.Path(line[3:]).resolve()
        elif line.startswith("DA:"):
            number, count = line[3:].split(",")[:2]
            try:
                name = source.relative_to(ROOT).as_posix()
            except ValueError:
                continue
            key = (name, int(number))
            lines[key] = max(lines.get(key, 0), int(count))
        elif line and not line.startswith(("TN:", "end_of_record", "LF:", "LH:", "BRDA:", "BRF:", "BRH:",
                                           "FN:", "FNDA:", "FNF:", "FNH:")):
            raise SystemExit(f"{info}: unparsed line {line!r}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--data", type=pathlib.Path, required=True, help="folder with one subfolder per image")
    parser.add_argument("--table", type=pathlib.Path, required=True)
    parser.add_argument("--uncovered", type=pathlib.Path, required=True)
    parser.add_argument("images", nargs="+", choices=sorted(OTHER_VARIANT))
    arguments = parser.parse_args()
    failures = []
    rows = []
    uncovered = []
    for image in arguments.images:
        files = sorted((arguments.data / image).glob("*.dat"))
        if not files:
            failures.append(f"{image}: no coverage data")
            continue
        lines = merged_lines(files, arguments.data / f"{image}.info")
        total = hit = 0
        for unit in expected_units(image):
            unit_lines = sorted(n for (name, n) in lines if name == unit)
            if not unit_lines:
                failures.append(f"{image}: no coverage data for {unit}")
                continue
            unit_hit = sum(1 for n in unit_lines if lines[(unit, n)] > 0)
            rows.append((image, unit.removeprefix("rtl/"), len(unit_lines), unit_hit))
            uncovered += [f"{image} {unit}:{n}" for n in unit_lines if lines[(unit, n)] == 0]
            total += len(unit_lines)
            hit += unit_hit
        extra = sorted({name for name, _ in lines if name.startswith("rtl/")} - set(expected_units(image)))
        if extra:
            failures.append(f"{image}: data for units outside the image list: {', '.join(extra)}")
        rows.append((image, "total", total, hit))
        if total == 0 or 100.0 * hit / total < TARGET:
            failures.append(f"{image}: {hit} of {total} lines, under {TARGET:.0f} %")
    width = max(len(r[1]) for r in rows) if rows else 10
    rule = f"{'=' * 8} {'=' * width} {'=' * 5} {'=' * 5} {'=' * 7}"
    table = [rule, f"{'Image':8} {'Unit':{width}} {'Lines':>5} {'Hit':>5} {'Percent':>7}", rule]
    for image, unit, total, hit in rows:
        percent = 100.0 * hit / total if total else 0.0
        table.append(f"{image:8} {unit:{width}} {total:5d} {hit:5d} {percent:7.1f}")
    table.append(rule)
    arguments.table.write_text("\n".join(table) + "\n")
    arguments.uncovered.write_text("\n".join(uncovered) + "\n")
    print("\n".join(table))
    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
