#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
sys.path.insert(0, os.path.join(ROOT, "tools"))
import simulate  # noqa: E402

PROGRAM = "skoll_warp_frame_end"
RUN = ["+test=frame_end", "+reg_period_ns=1.25"]
FRAME_LINE = re.compile(r"^FRAME_END frame (\d+) cycles (\d+) pixels (\d+) values (\d+)")
PROGRESS_LINE = re.compile(r"^(frame \d+: band \d+|cycle \d+: both meshes|frame \d+: last pixel)")


def sources(build_dir):
    """Clock gate model, RTL, macro models and bench files, as the sign-off configuration lists them."""
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    with open(os.path.join(ROOT, "signoff", "skoll_warp.toml"), "rb") as handle:
        config = tomllib.load(handle)
    cell = os.path.join(build_dir, "clock_gate_cell.sv")
    with open(cell, "w") as model:
        model.write(simulate.RTL_CELLS)
    models = [path for macro in config.get("macro", []) for path in macro.get("model", [])]
    bench = [path for path in design["bench"]["files"] if path not in design["files"]]
    return [cell] + [os.path.join(ROOT, path) for path in design["files"] + models + bench]


# Two frames are about 16.6 million clk cycles. The project's simulator front end runs this bench on one
# thread at about 4,700 cycles a second, which takes an hour, so the run is built with Verilator on up to
# four threads by default, as the sign-off command builds the same bench. --project-simulator builds it
# through tools/simulate.py instead.
def build(build_dir, jobs, threads, project_simulator):
    log_path = os.path.join(build_dir, "build.log")
    object_dir = os.path.join(build_dir, "obj")
    started = time.time()
    if project_simulator:
        built = simulate.build(sources(build_dir), "skoll_warp_tb", object_dir, PROGRAM, log_path, jobs)
    else:
        command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(jobs),
                   "--threads", str(threads), "--top-module", "skoll_warp_tb", "-Wno-fatal", "-Wno-lint",
                   "-Wno-style", "--x-initial", "unique", "--x-assign", "unique", "-CFLAGS", "-O2",
                   "-Mdir", object_dir, "-o", PROGRAM] + sources(build_dir)
        with open(log_path, "w") as log:
            built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode == 0
    print("build: %s, %.0f s, log %s" % ("done" if built else "FAILED", time.time() - started, log_path),
          flush=True)
    if not built:
        with open(log_path) as log:
            print("\n".join(line for line in log.read().splitlines() if "%Error" in line)[:4000])
    return built


# The run takes tens of minutes, so its progress lines are printed as they come, with the wall time. The
# program buffers its output into a pipe unless stdbuf makes it flush each line.
def run(build_dir, seed, extra):
    command = [os.path.join(build_dir, "obj", PROGRAM)] + RUN + ["+seed=%d" % seed] + extra
    if shutil.which("stdbuf"):
        command = ["stdbuf", "-oL"] + command
    log_path = os.path.join(build_dir, "run.log")
    print("run: %s" % " ".join(arg for arg in command if arg.startswith("+")), flush=True)
    started = time.time()
    lines = []
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   cwd=ROOT)
        for line in process.stdout:
            log.write(line)
            log.flush()
            lines.append(line.rstrip("\n"))
            if PROGRESS_LINE.match(line) or line.startswith("BENCH"):
                print("  %6.0f s  %s" % (time.time() - started, line.rstrip()), flush=True)
        process.wait()
    return lines, process.returncode, time.time() - started, log_path


def main():
    parser = argparse.ArgumentParser(description="two whole frames of the top, with no reset between them")
    parser.add_argument("--build-dir", default=os.path.join(ROOT, "build", "frame_end"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--threads", type=int, default=3, choices=range(1, 5), help="simulation threads")
    parser.add_argument("--project-simulator", action="store_true",
                        help="build with tools/simulate.py, on one thread")
    parser.add_argument("--no-build", action="store_true")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--plusarg", action="append", default=[],
                        help="extra plusarg, such as +spoil=count or +spoil=base, which must make the run fail")
    arguments = parser.parse_args()

    build_dir = os.path.abspath(arguments.build_dir)
    os.makedirs(build_dir, exist_ok=True)
    if not arguments.no_build and not build(build_dir, arguments.jobs, arguments.threads,
                                                   arguments.project_simulator):
        print("FRAME END FAIL: the testbench did not build")
        return 1

    lines, code, seconds, log_path = run(build_dir, arguments.seed, arguments.plusarg)
    problems = []
    bench = next((line for line in reversed(lines) if line.startswith("BENCH")), "no BENCH line")
    if bench != "BENCH PASS":
        problems.append(bench)
    if code != 0:
        problems.append("the run exited with %d" % code)
    frames = {int(match.group(1)): [int(value) for value in match.groups()[1:]]
              for match in map(FRAME_LINE.match, lines) if match}
    if bench == "BENCH PASS" and sorted(frames) != [1, 2]:
        problems.append("the run reported frames %s, expected 1 and 2" % sorted(frames))

    for frame, (cycles, pixels, values) in sorted(frames.items()):
        print("frame %d: %d cycles, %d pixels in order, %d values checked" % (frame, cycles, pixels, values))
    print("pixels checked: %d in order, %d values" % (sum(entry[1] for entry in frames.values()),
                                                      sum(entry[2] for entry in frames.values())))
    print("wall time of the run: %.0f s (%.1f min), log %s" % (seconds, seconds / 60.0, log_path))
    for problem in problems:
        print("  " + problem)
    print("FRAME END %s" % ("FAIL" if problems else "PASS"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
