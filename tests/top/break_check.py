"""Runs the top-level tests with a bad input and lists every test that did not fail."""
import argparse
import os
import pathlib
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent.parent

# the four-state runs are outside this folder's default collection, and make four-state-break plants their fault
EXEMPT = {}
SELECT = {"address": None,
          "response": "(shell or smoke or loss or resets) and not across and not epochs_match",
          "model": "basic or drifting or read_capture or settings_survive or across or epochs_match "
                   "or frame_slip or data_lane or over_realignments"}


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=sorted(SELECT))
    parser.add_argument("--workers", default="8")
    arguments = parser.parse_args(argv)
    report = ROOT / "build" / "test_top" / f"break_{arguments.mode}.xml"
    report.parent.mkdir(parents=True, exist_ok=True)
    command = [sys.executable, "-m", "pytest", "-q", "-n", arguments.workers, "-p", "no:cacheprovider",
               f"--junitxml={report}", str(HERE)]
    if SELECT[arguments.mode]:
        command += ["-k", SELECT[arguments.mode]]
    subprocess.run(command, cwd=ROOT, env=dict(os.environ, TOP_BREAK=arguments.mode))
    cases = ElementTree.parse(report).getroot().iter("testcase")
    caught, missed = [], []
    for case in cases:
        name = case.get("name")
        failed = any(child.tag in ("failure", "error") for child in case)
        expected_failure = any(child.tag == "skipped" and "xfail" in (child.get("type", "") + child.get(
            "message", "")) for child in case)
        if name in EXEMPT.get(arguments.mode, ()):
            continue
        (caught if failed or expected_failure else missed).append(name)
    for name in caught:
        print(f"caught {name}")
    for name in missed:
        print(f"MISSED {name}")
    print(f"{len(caught)} caught, {len(missed)} missed with TOP_BREAK={arguments.mode}")
    return 1 if missed or not caught else 0


if __name__ == "__main__":
    sys.exit(main())
