#!/usr/bin/env python3
"""Run the landing checks, or the full sign-off, in order and print one line per step and a total."""
import subprocess
import sys
import time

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


# Every level rebuilt from its sources to GDS, the sign-off command on each
# level, and the project's own checks on the routed designs
SIGNOFF_STEPS = [
    ("clean", ["make", "clean-layout"]),
    ("synthesis", ["make", "synth"]),
    ("slice layout", ["make", "layout-warp_slice"]),
    ("top layout", ["make", "layout-skoll_warp"]),
    ("slice sign-off", ["make", "signoff-warp_slice"]),
    ("top sign-off", ["make", "signoff-skoll_warp"]),
    ("floorplan and scan targets", ["make", "check-layout"]),
    ("bank pins under the top's markers", ["make", "check-nested-pins"]),
    ("bank pins, spoiled markers", ["make", "check-nested-pins-spoiled"]),
    ("scan shift", ["make", "scan-shift"]),
    ("four-state reset", ["make", "reset-x"]),
    ("flat timing", ["make", "flat-timing"]),
    ("latency monitors", ["make", "latency"]),
    ("two frames without a reset", ["make", "frame-end"]),
]


def main():
    steps = SIGNOFF_STEPS if "--signoff" in sys.argv[1:] else STEPS
    passed = []
    failed = []
    for name, command in steps:
        started = time.time()
        result = subprocess.run(command)
        minutes = (time.time() - started) / 60
        verdict = "PASS" if result.returncode == 0 else "FAIL"
        print(f"{verdict} {name} ({minutes:.1f} min)", flush=True)
        (passed if result.returncode == 0 else failed).append(name)
    for name in failed:
        print(f"failed step: {name}")
    print(f"{len(passed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
