#!/usr/bin/env python3
"""Run the landing checks in order and print one line per step and a total."""
import subprocess
import sys
import time

STEPS = [
    ("model tests", ["make", "test-model"]),
    ("slice bench", ["make", "bench-warp_slice"]),
    ("top bench", ["make", "bench-skoll_warp"]),
    ("slice synthesis", ["make", "synth-warp_slice"]),
    ("slice placement", ["make", "place-warp_slice"]),
    ("slice views", ["make", "abstract-warp_slice"]),
    ("floorplan and scan targets", ["make", "check-floorplan"]),
    ("slice equivalence", ["make", "equivalence-placed"]),
    ("slice early sign-off", ["make", "early-warp_slice"]),
    ("top synthesis", ["make", "synth-skoll_warp"]),
    ("top early sign-off", ["make", "early-skoll_warp"]),
]


def main():
    passed = []
    failed = []
    for name, command in STEPS:
        started = time.time()
        result = subprocess.run(command)
        minutes = (time.time() - started) / 60
        verdict = "PASS" if result.returncode == 0 else "FAIL"
        print(f"CI {verdict} {name} ({minutes:.1f} min)", flush=True)
        (passed if result.returncode == 0 else failed).append(name)
    for name in failed:
        print(f"CI failed step: {name}")
    print(f"{len(passed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
