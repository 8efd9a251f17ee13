#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tools"))
import simulate  # noqa: E402

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
SLICES = ("l0", "l1", "l2", "l3", "r0", "r1", "r2", "r3")
FILL_LIMIT = 9
OUTPUT_LIMIT = 6

FILL_LINE = re.compile(r"^LATENCY fill slice (\w+) beats (\d+) worst (\d+) seen (\S+)")
OUTPUT_LINE = re.compile(r"^LATENCY output slice (\w+) pixels (\d+) worst (\d+) queued (\d+) queued_worst (\d+)")
ERROR_LINE = re.compile(r"^LATENCY errors (\d+)")


def sources(build_dir, rtl_dir):
    cell = os.path.join(build_dir, "clock_gate_cell.sv")
    with open(cell, "w") as model:
        model.write(simulate.RTL_CELLS)
    files = [cell]
    for path, suffix in ((os.path.join(rtl_dir, "common"), ".sv"), (os.path.join(rtl_dir, "slice"), ".sv"),
                         (os.path.join(rtl_dir, "spine"), ".sv"), (os.path.join(ROOT, "tb", "models"), ".v")):
        files += sorted(os.path.join(path, name) for name in os.listdir(path) if name.endswith(suffix))

    # packages ahead of the modules that import them
    bench = os.path.join(ROOT, "tb")
    names = sorted(name for name in os.listdir(bench) if name.endswith(".sv"))
    files += [os.path.join(bench, name) for name in names if name.endswith("_pkg.sv")]
    files += [os.path.join(bench, name) for name in names if not name.endswith("_pkg.sv")]
    files.append(os.path.join(ROOT, "tests", "latency_monitor.sv"))
    return files


def build(build_dir, rtl_dir, jobs):
    log_path = os.path.join(build_dir, "build.log")
    started = time.time()
    built = simulate.build(sources(build_dir, rtl_dir), "skoll_warp_tb", os.path.join(build_dir, "obj"),
                           "skoll_warp_latency", log_path, jobs)
    print("build: %s, %.0f s, log %s" % ("done" if built else "FAILED",
                                          time.time() - started, log_path))
    if not built:
        with open(log_path) as log:
            lines = log.read().splitlines()
        print("\n".join(line for line in lines if "%Error" in line)[:4000])
    return built


def run(build_dir, run_text, seed, extra):
    test, *plusargs = run_text.split(":")
    binary = os.path.join(build_dir, "obj", "skoll_warp_latency")
    command = [binary, "+test=%s" % test, "+seed=%d" % seed] + plusargs + extra
    started = time.time()
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=build_dir)
    with open(os.path.join(build_dir, "%s.log" % run_text.replace(":", "_").replace("+", "").replace("=", "")),
              "w") as log:
        log.write(result.stdout)
    lines = result.stdout.splitlines()
    bench = next((line for line in reversed(lines) if line.startswith("BENCH")), "no BENCH line")
    print("run %s: exit %d, %.1f s, %s" % (" ".join([test] + plusargs), result.returncode,
                                             time.time() - started, bench))
    return lines, bench == "BENCH PASS"


def collect(lines, fill, output, problems, test):
    errors = None
    fill_lines = output_lines = 0
    for line in lines:
        match = FILL_LINE.match(line)
        if match:
            name, beats, worst, seen = match.groups()
            entry = fill.setdefault(name, {"beats": 0, "worst": 0, "seen": set()})
            entry["beats"] += int(beats)
            entry["worst"] = max(entry["worst"], int(worst))
            if seen != "-":
                entry["seen"] |= {int(value) for value in seen.split(",")}
            fill_lines += 1
            continue
        match = OUTPUT_LINE.match(line)
        if match:
            name, pixels, worst, queued, queued_worst = match.groups()
            entry = output.setdefault(name, {"pixels": 0, "worst": 0, "queued": 0, "queued_worst": 0})
            entry["pixels"] += int(pixels)
            entry["worst"] = max(entry["worst"], int(worst))
            entry["queued"] += int(queued)
            entry["queued_worst"] = max(entry["queued_worst"], int(queued_worst))
            output_lines += 1
            continue
        match = ERROR_LINE.match(line)
        if match:
            errors = int(match.group(1))
        elif line.startswith("LATENCY ERROR"):
            print("  " + line)
    if fill_lines != len(SLICES) or output_lines != len(SLICES) or errors is None:
        problems.append("run %s: the monitor report is missing or incomplete" % test)
    elif errors:
        problems.append("run %s: the monitor lost %d beats or pixels" % (test, errors))


def judge(fill, output, fill_max, output_max, problems):
    print("%-6s %8s %10s %-12s %9s %12s %8s %12s" % ("slice", "beats", "fill worst", "fill seen", "pixels",
                                                      "output worst", "queued", "queued worst"))
    for name in SLICES:
        beats = fill.get(name, {"beats": 0, "worst": 0, "seen": set()})
        pixels = output.get(name, {"pixels": 0, "worst": 0, "queued": 0, "queued_worst": 0})
        print("%-6s %8d %10d %-12s %9d %12d %8d %12d" % (
            name, beats["beats"], beats["worst"], ",".join(str(value) for value in sorted(beats["seen"])) or "-",
            pixels["pixels"], pixels["worst"], pixels["queued"], pixels["queued_worst"]))

        if beats["beats"] == 0:
            problems.append("slice %s: no fill beat was seen" % name)
        elif len(beats["seen"]) < 4:
            problems.append("slice %s: beats met only %d of the four slot phases" % (name, len(beats["seen"])))
        if beats["worst"] > fill_max:
            problems.append("slice %s: fill latency %d above %d" % (name, beats["worst"], fill_max))
        if pixels["pixels"] == 0:
            problems.append("slice %s: no uncontended output pixel was seen" % name)
        if pixels["worst"] > output_max:
            problems.append("slice %s: output latency %d above %d" % (name, pixels["worst"], output_max))

    worst_fill = max((entry["worst"] for entry in fill.values()), default=0)
    worst_output = max((entry["worst"] for entry in output.values()), default=0)
    print("worst fill latency %d cycles (bound %d), worst output latency %d cycles (bound %d)"
          % (worst_fill, fill_max, worst_output, output_max))


def main():
    parser = argparse.ArgumentParser(description="fill and output latency of every slice in the testbench")
    parser.add_argument("--build-dir", default=os.path.join(ROOT, "build", "latency"))
    parser.add_argument("--rtl-dir", default=os.path.join(ROOT, "rtl"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--no-build", action="store_true")
    parser.add_argument("--tests", default="workload,fabric:+latency=200",
                        help="testbench runs, each a test name with its plusargs after colons")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--plusarg", action="append", default=[], help="extra plusarg for every run")
    parser.add_argument("--fill-max", type=int, default=FILL_LIMIT)
    parser.add_argument("--output-max", type=int, default=OUTPUT_LIMIT)
    arguments = parser.parse_args()

    os.makedirs(arguments.build_dir, exist_ok=True)
    if not arguments.no_build and not build(arguments.build_dir, arguments.rtl_dir, arguments.jobs):
        print("LATENCY FAIL: the testbench did not build")
        return 1

    fill = {}
    output = {}
    problems = []
    for test in arguments.tests.split(","):
        lines, passed = run(arguments.build_dir, test, arguments.seed, arguments.plusarg)
        if not passed:
            problems.append("run %s: the testbench did not pass, so its latencies are not trusted" % test)
        collect(lines, fill, output, problems, test)
    judge(fill, output, arguments.fill_max, arguments.output_max, problems)

    for problem in problems:
        print("  " + problem)
    print("LATENCY %s" % ("FAIL" if problems else "PASS"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
