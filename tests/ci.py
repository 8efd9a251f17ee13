#!/usr/bin/env python3
"""Run the landing checks, or the full sign-off, in order and print one line per step and a total."""
import os
import subprocess
import sys
import time

LOG_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "build", "signoff_steps")

STEPS = [
    ("model tests", ["make", "test-model"]),
    ("slice bench", ["make", "bench-warp_slice"]),
    ("top bench", ["make", "bench-skoll_warp"]),
    ("slice synthesis", ["make", "synth-warp_slice"]),
    ("slice placement", ["make", "place-warp_slice"]),
    ("floorplan and scan targets", ["make", "check-floorplan"]),
    ("slice equivalence", ["make", "equivalence-placed"]),
    ("slice scan shift", ["make", "scan-shift-warp_slice"]),
    ("four-state reset of the RTL", ["make", "reset-x-rtl"]),
    ("slice early sign-off", ["make", "early-warp_slice"]),
    ("top synthesis", ["make", "synth-skoll_warp"]),
    ("top early sign-off", ["make", "early-skoll_warp"]),
]


# Every level rebuilt from its sources to GDS, the hand-off views, the
# sign-off command on each level, and the project's own checks on the routed
# designs. The simulations of the RTL alone run beside the rest from the start,
# since the frame-end run takes over half an hour.
SIGNOFF_BESIDE = [
    ("latency monitors", ["make", "latency"]),
    ("two frames without a reset", ["make", "frame-end"]),
]

SIGNOFF_STEPS = [
    ("clean", ["make", "clean-layout"]),
    ("synthesis", ["make", "synth"]),
    ("slice layout", ["make", "layout-warp_slice"]),
    ("top layout", ["make", "layout-skoll_warp"]),
    ("hand-off views", ["make", "handoff"]),
    ("slice sign-off", ["make", "signoff-warp_slice"]),
    ("top sign-off", ["make", "signoff-skoll_warp"]),
    ("floorplan and scan targets", ["make", "check-layout"]),
    ("bank pins under the top's markers", ["make", "check-nested-pins"]),
    ("bank pins, spoiled markers", ["make", "check-nested-pins-spoiled"]),
    ("scan shift", ["make", "scan-shift"]),
    ("four-state reset", ["make", "reset-x"]),
    ("flat timing", ["make", "flat-timing"]),
]


def report(verdicts, name, code, minutes):
    verdict = "PASS" if code == 0 else "FAIL"
    print(f"{verdict} {name} ({minutes:.1f} min)", flush=True)
    verdicts.append((name, code == 0))


def main():
    signoff = "--signoff" in sys.argv[1:]
    steps = SIGNOFF_STEPS if signoff else STEPS
    verdicts = []
    beside = []
    if signoff:
        os.makedirs(LOG_DIR, exist_ok=True)
        for name, command in SIGNOFF_BESIDE:
            log_path = os.path.join(LOG_DIR, command[-1] + ".log")
            log = open(log_path, "w")
            print(f"started {name} beside the rest, log {log_path}", flush=True)
            beside.append((name, subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT), time.time(), log))
    for name, command in steps:
        started = time.time()
        result = subprocess.run(command)
        report(verdicts, name, result.returncode, (time.time() - started) / 60)
    for name, process, started, log in beside:
        code = process.wait()
        log.close()
        report(verdicts, name, code, (time.time() - started) / 60)
    failed = [name for name, ok in verdicts if not ok]
    for name in failed:
        print(f"failed step: {name}")
    print(f"{len(verdicts) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
