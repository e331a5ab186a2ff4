"""Runs the pulse image's top-level tests with a bad input and lists every test that did not fail."""
import argparse
import os
import pathlib
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent.parent

# the tests that each bad input is meant for: a shifted register address, a changed gain in the model, a
# flipped bit in every response word, a histogram bin moved in the model and the pulse image's trigger-out
# latency made three samples longer, and histograms expected empty after every reset
SELECT = {"address": None, "model": None, "response": None,
          "histogram": "histogram or dumps or clock_loss",
          "latency": "trigger_out",
          "reset_clears": "histogram_kept or dumps_match or settings_survive or soft_reset_alone or unit_reset"}
# tests that compare no model output, and tests that read no response
EXEMPT = {"model": {"test_image_select_between_both_images", "test_receive_reset_stops_requests",
                    "test_soft_reset_alone_in_mid_traffic", "test_stream_of_whole_records",
                    "test_one_epoch_through_every_override"}
          | {f"test_frame_lane_override_while_running[{side}-{step}]" for side in ("left", "right")
             for step in ("own", "two_more", "two_fewer")},
          "response": {"test_receive_reset_stops_requests", "test_list_mode_events_match_the_model",
                       "test_histogram_dumps_match_the_model", "test_timestamp_origin_of_every_epoch"}}


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=sorted(SELECT))
    parser.add_argument("--workers", default="2")
    arguments = parser.parse_args(argv)
    report = ROOT / "build" / "test_top" / f"break_pulse_{arguments.mode}.xml"
    report.parent.mkdir(parents=True, exist_ok=True)
    command = [sys.executable, "-m", "pytest", "-q", "-n", arguments.workers, "-p", "no:cacheprovider",
               f"--junitxml={report}", str(HERE)]
    if SELECT[arguments.mode]:
        command += ["-k", SELECT[arguments.mode]]
    subprocess.run(command, cwd=ROOT, env=dict(os.environ, TOP_BREAK=arguments.mode))
    caught, missed = [], []
    for case in ElementTree.parse(report).getroot().iter("testcase"):
        name = case.get("name")
        failed = any(child.tag in ("failure", "error") for child in case)
        expected_failure = any(child.tag == "skipped" and "xfail" in (child.get("type", "") + child.get(
            "message", "")) for child in case)
        if name.split("[")[0] in EXEMPT.get(arguments.mode, ()):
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
