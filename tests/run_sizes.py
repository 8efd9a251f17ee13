#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import re
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "tools"))
import simulate  # noqa: E402

SIZES = (32, 128)
PACKAGE = "rtl/common/skoll_pkg.sv"
TOP = "rtl/spine/skoll_warp.sv"
BENCH_TOP = "skoll_warp_tb"
PERIOD = "+period_ns=0.909"
WANTED = ("test=workload", "test=fabric")

# Used only when design.json does not exist yet.
FALLBACK_RUNS = ["+test=workload +reg_period_ns=1.25",
                 "+test=fabric +latency=200 +reg_period_ns=1.25 +seed=2"]
FALLBACK_BENCH = ["tb/warp_bench_pkg.sv", "tb/fabric_model.sv", "tb/pixel_sink.sv", "tb/skoll_warp_tb.sv"]

def sources():
    """RTL, macro models and bench files, and the runs, as the sign-off configuration lists them."""
    design_file = Path("design.json")
    if design_file.exists():
        design = json.loads(design_file.read_text())
        rtl = list(design["files"])
        bench = [path for path in design["bench"]["files"] if path not in rtl]
        runs = design["bench"]["plusargs"]
    else:
        rtl = sorted(str(path) for folder in ("rtl/common", "rtl/slice", "rtl/spine") for path in Path(folder).glob("*.sv"))
        bench = FALLBACK_BENCH
        runs = FALLBACK_RUNS
    models = []
    config = Path("signoff/skoll_warp.toml")
    if config.exists():
        for macro in tomllib.loads(config.read_text()).get("macro", []):
            models += macro.get("model", [])
    else:
        models = sorted(str(path) for path in Path("tb/models").glob("*.v"))
    runs = [run for run in runs if any(name in run for name in WANTED)]
    return rtl, models, bench, runs


# The slices take TILE_ENTRIES from the package constant. A tree without the package still has it as the default
# of the top's parameter, which is then edited instead.
def resized_copy(entries, folder):
    source = PACKAGE if Path(PACKAGE).exists() else TOP
    pattern = r"((?:localparam|parameter)\s+(?:int\s+(?:unsigned\s+)?)?TILE_ENTRIES\s*=\s*)64\b"
    changed, count = re.subn(pattern, rf"\g<1>{entries}", Path(source).read_text())
    if count != 1:
        raise SystemExit(f"{source}: found {count} definitions of TILE_ENTRIES = 64, expected one")
    copy = folder / Path(source).name
    copy.write_text(changed)
    return source, copy


def build(entries, rtl, models, bench, jobs, build_dir):
    folder = Path(build_dir) / f"entries{entries}"
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    cells = folder / "cells.sv"
    cells.write_text(simulate.RTL_CELLS)
    original, copy = resized_copy(entries, folder)
    if original == PACKAGE:
        rtl = [PACKAGE] + [path for path in rtl if path != PACKAGE]
    files = [str(cells)] + [str(copy) if path == original else path for path in rtl] + models + bench
    log = folder / "build.log"
    options = ["-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY"]
    built = simulate.build(files, BENCH_TOP, folder / "obj", "bench", log, jobs, options)
    if not built:
        raise SystemExit(f"TILE_ENTRIES {entries}: the bench does not build; see {log}")
    return folder / "obj" / "bench"


def verdict(output):
    """None for a pass, else the reason."""
    if "BENCH FAIL" in output:
        return re.search(r"BENCH FAIL.*", output)[0]
    if re.search(r"%(Error|Fatal)", output):
        return re.search(r"%(Error|Fatal).*", output)[0]
    lines = [line.strip() for line in output.splitlines() if line.strip() and not line.startswith(("- ", "FIGURE "))]
    if not lines or lines[-1] != "BENCH PASS":
        return f"last line {lines[-1]!r}" if lines else "no output"
    return None


def run(program, entries, plusargs):
    name = plusargs.strip().lstrip("+").replace(" +", ",")
    log = program.parent.parent / f"run.{name}.log"
    done = subprocess.run([str(program), *plusargs.split(), PERIOD], stdout=subprocess.PIPE,
                          stderr=subprocess.STDOUT, text=True)
    log.write_text(done.stdout)
    trouble = verdict(done.stdout) or (f"exit code {done.returncode}" if done.returncode else None)
    if trouble is None and not re.search(rf"^CONFIG \S+: {entries} entries", done.stdout, re.M):
        trouble = f"CONFIG does not give {entries} entries"
    figures = " ".join(re.findall(r"^FIGURE (\S+ \S+)", done.stdout, re.M))
    seconds = re.search(r"^- Verilator: cpu ([\d.]+) s", done.stdout, re.M)
    return entries, name, trouble, figures, seconds[1] if seconds else "?", log


def main():
    parser = argparse.ArgumentParser(description="Workload and fabric runs of the bench at 32 and 128 tile entries.")
    parser.add_argument("--jobs", type=int, default=4, help="build threads")
    parser.add_argument("--sizes", type=int, nargs="*", default=list(SIZES))
    parser.add_argument("--build-dir", default="build/sizes")
    arguments = parser.parse_args()
    if not Path(TOP).exists():
        raise SystemExit("run from the project's root")

    rtl, models, bench, runs = sources()
    if not runs:
        raise SystemExit("no workload or fabric run in the bench's plusargs")
    programs = {entries: build(entries, rtl, models, bench, arguments.jobs, arguments.build_dir)
                for entries in arguments.sizes}

    cases = [(programs[entries], entries, plusargs) for entries in arguments.sizes for plusargs in runs]
    failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for entries, name, trouble, figures, seconds, log in pool.map(lambda case: run(*case), cases):
            failed += trouble is not None
            state = "BENCH PASS" if trouble is None else f"FAIL: {trouble}; see {log}"
            print(f"TILE_ENTRIES {entries:3d}  {name:55s} {seconds:>7s} s  {state}  {figures}")
    print(f"{len(cases) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
