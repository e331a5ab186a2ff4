#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from pathlib import Path

RESOURCES = [("LUT4", "TRELLIS_COMB"), ("FF", "TRELLIS_FF"), ("EBR", "DP16KD"), ("MULT", "MULT18X18D"),
             ("PLL", "EHXPLLL"), ("IO", "TRELLIS_IO")]


DEVICE = {"LUT4": 83640, "FF": 83640, "EBR": 208, "MULT": 156, "PLL": 4}


class SummaryError(Exception):
    pass


def load_run(log_path, report_path):
    log_path, report_path = Path(log_path), Path(report_path)
    if not log_path.is_file():
        raise SummaryError(f"{log_path}: no log")
    log = log_path.read_text(errors="replace")
    errors = [line for line in log.splitlines() if line.startswith("ERROR")]
    if not report_path.is_file():
        raise SummaryError(f"{report_path}: no report" + (f" ({errors[0]})" if errors else ""))
    try:
        report = json.loads(report_path.read_text())
        fmax = {name: (float(entry["constraint"]), float(entry["achieved"])) for name, entry in report["fmax"].items()}
        utilization = {name: (int(entry["used"]), int(entry["available"]))
                       for name, entry in report["utilization"].items()}
    except (ValueError, KeyError, TypeError) as error:
        raise SummaryError(f"{report_path}: cannot read report ({error})")
    if not fmax:
        raise SummaryError(f"{report_path}: no clock in the report")
    # nextpnr prints the hold count only when it is not zero, and then also an error for each path
    holds = [int(count) for count in re.findall(r"(\d+) Hold/min time violations", log)]
    crossings = {}
    for path in report.get("critical_paths", []):
        source, destination = path.get("from", ""), path.get("to", "")
        if "<async>" in (source, destination) or source == destination:
            continue
        try:
            delay = sum(float(step["delay"]) for step in path["path"])
            endpoints = (path["path"][0]["from"]["cell"], path["path"][-1]["to"]["cell"])
        except (KeyError, IndexError, TypeError, ValueError):
            raise SummaryError(f"{report_path}: cannot read the path {source} -> {destination}")
        crossings[(edge_clock(source), edge_clock(destination))] = (delay, endpoints)
    return {"fmax": fmax, "utilization": utilization, "hold": holds[-1] if holds else 0, "errors": errors,
            "crossings": crossings, "report": str(report_path)}


def edge_clock(domain):
    return domain.split(" ", 1)[-1]


def clock_name(net):
    return net.removeprefix("$glbnet$")


def format_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines)


def ooc(args):
    run = load_run(args.log, args.report)
    rows = []
    failed = False
    for net, (constraint, achieved) in sorted(run["fmax"].items()):
        verdict = "pass" if achieved >= constraint else "FAIL"
        failed |= verdict == "FAIL"
        rows.append((clock_name(net), f"{constraint:.1f}", f"{achieved:.1f}", f"{achieved / constraint - 1:+.0%}", verdict))
    print(format_table(["clock", "constraint MHz", "achieved MHz", "margin", "result"], rows))
    print(f"hold violations: {run['hold']}")
    failed |= run["hold"] > 0
    used = [f"{label} {run['utilization'][cell][0]}" for label, cell in RESOURCES if cell in run["utilization"]]
    print("placed: " + ", ".join(used))
    if run["errors"]:
        print("\n".join(run["errors"]))
        failed = True
    return 1 if failed else 0


def load_clocks(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != ["clock", "target", "net"]:
            raise SummaryError(f"{path}: columns must be clock,target,net")
        return [(row["clock"], float(row["target"]), re.compile(row["net"])) for row in reader]


def load_estimates(path, variant):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != ["variant", "resource", "estimate"]:
            raise SummaryError(f"{path}: columns must be variant,resource,estimate")
        return {row["resource"]: int(row["estimate"]) for row in reader if row["variant"] == variant}


def load_crossings(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if not reader.fieldnames or reader.fieldnames[:2] != ["From", "To"]:
            raise SummaryError(f"{path}: the first columns must be From,To")
        return {(row["From"], row["To"]) for row in reader}


def resolve(clocks, net):
    names = [clock for clock, _, pattern in clocks if pattern.search(clock_name(net))]
    return names[0] if len(names) == 1 else None


def region_fill(path):
    """Packed cells against sites of every region, from the summary that the region script writes."""
    path = Path(path)
    try:
        summary = json.loads(path.read_text())
        rows = []
        for region in summary["regions"]:
            cells, sites = region["cells"], region["sites"]
            row = [region["name"]]
            for kind in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD"):
                fill = f" ({cells[kind] / sites[kind]:.0%})" if sites[kind] else ""
                row.append(f"{cells[kind]:,} of {sites[kind]:,}{fill}")
            rows.append(row)
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise SummaryError(f"{path}: cannot read the region summary ({error})")
    if not rows:
        raise SummaryError(f"{path}: no region")
    return rows, summary.get("errors", [])


def variant_in_shell_regions(routed_path, table, prefix="core."):
    """Variant cells on slice sites inside the shell regions of a routed image, per region."""
    sys.path.insert(0, str(Path(__file__).resolve().parent))
    import floorplan

    regions = [region for region in floorplan.read_regions(table)[0] if region["part"] == "shell"]
    try:
        module = next(iter(json.loads(Path(routed_path).read_text())["modules"].values()))
    except (OSError, ValueError, KeyError, StopIteration) as error:
        raise SummaryError(f"{routed_path}: cannot read the routed netlist ({error})")
    counts = {region["name"]: 0 for region in regions}
    for name, cell in module.get("cells", {}).items():
        if not name.startswith(prefix) or cell.get("type") not in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"):
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if not match:
            raise SummaryError(f"{routed_path}: variant cell {name} is not placed")
        x, y = int(match.group(1)), int(match.group(2))
        for region in regions:
            if any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in region["rects"]):
                counts[region["name"]] += 1
                break
    return counts


def full(args):
    clocks = load_clocks(args.clocks)
    estimates = load_estimates(args.estimates, args.variant)
    runs = []
    for item in args.run:
        seed, log, report = item.split(":", 2)
        runs.append((seed, load_run(log, report)))
    problems = []
    verdicts = {}
    rows = []
    for seed, run in runs:
        verdicts[seed] = not run["errors"] and run["hold"] == 0
        matched = set()
        for clock, target, pattern in clocks:
            nets = [net for net in run["fmax"] if pattern.search(clock_name(net))]
            if len(nets) != 1:
                problems.append(f"seed {seed}: clock {clock} matches {len(nets)} nets")
                verdicts[seed] = False
                continue
            matched.add(nets[0])
            constraint, achieved = run["fmax"][nets[0]]
            if abs(constraint - target) > 0.05 * target:
                problems.append(f"seed {seed}: clock {clock} constrained at {constraint:.1f} MHz, target {target:g}")
                verdicts[seed] = False
            if achieved < target:
                verdicts[seed] = False
        for net in sorted(set(run["fmax"]) - matched):
            problems.append(f"seed {seed}: clock {clock_name(net)} is not in the clock table")
            verdicts[seed] = False

    crossing_rows = {}
    if args.crossings:
        listed = load_crossings(args.crossings)
        targets = {clock: target for clock, target, _ in clocks}
        for seed, run in runs:
            for (source, destination), (delay, endpoints) in run["crossings"].items():
                names = [resolve(clocks, net) for net in (source, destination)]
                if None in names:
                    problems.append(f"seed {seed}: crossing {clock_name(source)} -> {clock_name(destination)} "
                                    "has a clock outside the clock table")
                    verdicts[seed] = False
                    continue
                pair = tuple(names)
                bound = 1000.0 / max(targets[pair[0]], targets[pair[1]])
                row = crossing_rows.setdefault(pair, {"bound": bound, "seeds": {}})
                within = delay <= bound
                row["seeds"][seed] = f"{delay:.2f} {'pass' if within else 'FAIL'}"
                if pair not in listed:
                    problems.append(f"seed {seed}: crossing {pair[0]} -> {pair[1]} is not in the crossing table")
                    verdicts[seed] = False
                if not within:
                    problems.append(f"seed {seed}: crossing {pair[0]} -> {pair[1]} takes {delay:.2f} ns "
                                    f"over {bound:.2f} ns, {endpoints[0]} to {endpoints[1]}")
                    verdicts[seed] = False

    header = ["clock", "target MHz"] + [f"seed {seed}" for seed, _ in runs]
    for clock, target, pattern in clocks:
        row = [clock, f"{target:g}"]
        for seed, run in runs:
            nets = [net for net in run["fmax"] if pattern.search(clock_name(net))]
            if len(nets) == 1:
                achieved = run["fmax"][nets[0]][1]
                row.append(f"{achieved:.1f} {'pass' if achieved >= target else 'FAIL'}")
            else:
                row.append("missing")
        rows.append(row)
    rows.append(["hold violations", ""] + [str(run["hold"]) for _, run in runs])
    rows.append(["result", ""] + ["pass" if verdicts[seed] else "FAIL" for seed, _ in runs])
    print(format_table(header, rows))
    print()
    if args.crossings:
        table_rows = [[f"{a} -> {b}", f"{row['bound']:.2f}"] + [row["seeds"].get(seed, "") for seed, _ in runs]
                      for (a, b), row in sorted(crossing_rows.items())]
        print(format_table(["crossing", "bound ns"] + [f"seed {seed}" for seed, _ in runs], table_rows))
        print()

    first = runs[0][1]
    usage = []
    for label, cell in RESOURCES:
        if cell not in first["utilization"]:
            continue
        used, available = first["utilization"][cell]
        estimate = estimates.get(label)
        usage.append((label, used, available, f"{used / available:.0%}",
                      f"{estimate:,}" if estimate else "", f"{used / estimate:.0%}" if estimate else ""))
    print(format_table(["resource", "used", "device", "load", "estimate", "of estimate"], usage))

    if args.elapsed:
        try:
            seconds = int(Path(args.elapsed).read_text().split()[0])
        except (OSError, ValueError, IndexError) as error:
            raise SummaryError(f"{args.elapsed}: cannot read the run time ({error})")
        print()
        print(f"place and route: {seconds} s ({seconds / 60:.1f} min)")

    if args.regions:
        fill_rows, errors = region_fill(args.regions)
        print()
        print(format_table(["region", "LUT4 cells of sites", "FF cells of sites", "EBR cells of sites"], fill_rows))
        for error in errors:
            problems.append(f"region check: {error}")
            verdicts[runs[0][0]] = False

    if args.shell_regions:
        print()
        print("variant cells on slice sites inside the shell regions")
        rows = []
        for seed, run in runs:
            counts = variant_in_shell_regions(Path(run["report"]).parent / "routed.json", args.shell_regions)
            rows.append([f"seed {seed}"] + [f"{count:,}" for count in counts.values()] + [f"{sum(counts.values()):,}"])
        print(format_table(["run", *counts, "all"], rows))

    for problem in problems:
        print(f"problem: {problem}")
    committed = runs[0][0]
    others = [seed for seed, _ in runs[1:] if verdicts[seed]]
    closed = verdicts[committed] and (len(runs) == 1 or others)
    print(f"committed seed {committed}: {'pass' if verdicts[committed] else 'FAIL'}"
          + (f", other seeds passing: {len(others)} of {len(runs) - 1}" if len(runs) > 1 else ""))
    return 0 if closed else 1


def load_counts(path):
    path = Path(path)
    try:
        cells = json.loads(path.read_text())["design"]["num_cells_by_type"]
    except (OSError, ValueError, KeyError) as error:
        raise SummaryError(f"{path}: cannot read yosys statistics ({error})")
    return {
        "LUT4": cells.get("LUT4", 0) + 2 * cells.get("CCU2C", 0),
        "FF": cells.get("TRELLIS_FF", 0),
        "EBR": cells.get("DP16KD", 0),
        "MULT": cells.get("MULT18X18D", 0),
        "PLL": cells.get("EHXPLLL", 0),
    }


def synth(args):
    counts = load_counts(args.stat)
    estimates = load_estimates(args.estimates, args.variant)
    rows = []
    for label, count in counts.items():
        estimate = estimates.get(label)
        rows.append((label, count, DEVICE[label], f"{count / DEVICE[label]:.0%}",
                     f"{estimate:,}" if estimate else "", f"{count / estimate:.0%}" if estimate else ""))
    print(format_table(["resource", "synthesized", "device", "load", "estimate", "of estimate"], rows))
    print("LUT4 counts each CCU2C as two.")
    if args.part:
        parts = []
        for item in args.part:
            label, _, path = item.partition("=")
            if not path:
                raise SummaryError(f"--part {item}: expected LABEL=STAT")
            parts.append((label, *load_counts(path).values()))
        print()
        print(format_table(["part", *counts], parts))
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(description="summarize yosys and nextpnr-ecp5 runs: cells, Fmax per clock, hold")
    commands = parser.add_subparsers(dest="command", required=True)
    synthesis = commands.add_parser("synth", help="cells after synthesis against the estimates")
    synthesis.add_argument("--stat", required=True, help="output of yosys stat -json")
    synthesis.add_argument("--estimates", required=True)
    synthesis.add_argument("--variant", required=True)
    synthesis.add_argument("--part", action="append", default=[],
                           help="LABEL=STAT, statistics of one synthesis stage listed below the total")
    single = commands.add_parser("ooc", help="one out-of-context run")
    single.add_argument("--log", required=True)
    single.add_argument("--report", required=True)
    single.add_argument("--utilization", help="yosys stat output, kept for reference")
    several = commands.add_parser("full", help="full-size runs, committed seed first")
    several.add_argument("--clocks", required=True)
    several.add_argument("--estimates", required=True)
    several.add_argument("--variant", required=True)
    several.add_argument("--crossings", help="table of listed crossings; each worst cross-domain path must stay "
                                            "within the shorter of the two clock periods")
    several.add_argument("--regions", help="region summary of the run's pre-place script; its fill is listed")
    several.add_argument("--elapsed", help="file with the run time in seconds")
    several.add_argument("--shell-regions", help="region table; the variant cells inside the shell regions of each "
                                                 "run's routed.json are counted")
    several.add_argument("run", nargs="+", help="SEED:LOG:REPORT, committed seed first")
    args = parser.parse_args(argv)
    try:
        return {"synth": synth, "ooc": ooc, "full": full}[args.command](args)
    except (SummaryError, OSError) as error:
        print(f"pnr_summary: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
