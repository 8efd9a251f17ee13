#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tools"))
import four_state  # noqa: E402
from scan_shift import Library, Tracer, cell_types, netlist_path, read_netlist, reconnect, MACRO_MODELS  # noqa: E402

BENCH = ROOT / "tb" / "reset_x_tb.sv"
TOP = "skoll_warp"
CONTROL_LINE = re.compile(r"^RESETX control (\w+) at_release (\S+) end (\S+) unknown (\d+) of (\d+)")
DATA_LINE = re.compile(r"^RESETX data (.*)")
START_LINE = re.compile(r"^RESETX start unknown (\d+) of (\d+)")
ID_LINE = re.compile(r"^RESETX id acked (\d) value (\S+) expected (\S+)")
CONTROLS = ("fab_req_valid", "fab_rsp_ready", "pix_l_valid", "pix_r_valid", "csr_ack", "csr_rdata", "slice_controls")
SPOILED_OUTPUT = "pix_l_valid"
# The collector serves both eyes, so the RTL spoil reaches both valids.
SPOILED = {"rtl": {"pix_l_valid", "pix_r_valid"}, "netlist": {SPOILED_OUTPUT}}


def rtl_files(work, spoil):
    """The design's RTL in the order of its file list, with the collector's port valid unreset on a spoiled run."""
    design = ROOT / "design.json"
    if design.exists():
        files = [ROOT / name for name in json.loads(design.read_text())["files"]]
    else:
        files = sorted((ROOT / "rtl").glob("*/*.sv"))
        files.sort(key=lambda path: not path.name.endswith("_pkg.sv"))
    note = ""
    if spoil:
        collector = next(path for path in files if path.name == "spine_out_collect.sv")
        text, count = re.subn(r"pix_valid_next = 1'b0;", "pix_valid_next = pix_valid;", collector.read_text())
        text, cleared = re.subn(r"\.clear_n(\s*)\(rst_async_n\)", r".clear_n\1(1'b1)", text)
        count += cleared
        if count < 2:
            raise SystemExit("the collector has no synchronous and asynchronous reset of pix_valid to take away")
        copy = work / collector.name
        copy.write_text(text)
        files[files.index(collector)] = copy
        note = "both resets of the collector's pix_valid taken out (%d assignments)" % count

    # Kit cells that the RTL instantiates, such as the clock gate
    cells = {name for path in files for name in re.findall(r"\b(\w+_ASAP7_75t_(?:R|L|SL))\b", path.read_text())}
    Library().write(cells, work / "cells.v")
    return [work / "cells.v"] + files, note


def output_flop(module, library, port):
    """The flop behind an output port, through buffers and inverters."""
    tracer = Tracer(module, library, {})
    net = port
    while True:
        number, pin = tracer.drivers.get(net, (-1, None))
        if number is None:
            net = pin
            continue
        if number < 0:
            return None
        cell = module.cells[number]
        kind = library.kind(cell.type)
        if kind in ("buffer", "inverter"):
            net = cell.pins["A"][0]
        elif kind in ("flop", "scan flop"):
            return cell
        else:
            return None


def netlist_files(work, arguments, spoil):
    """Copies of the layout netlists and the cell models they need."""
    paths = {"warp_slice": netlist_path("warp_slice", arguments.slice_netlist),
             TOP: netlist_path(TOP, arguments.top_netlist)}
    missing = [str(path) for path in paths.values() if not path.exists()]
    if missing:
        return None, "no netlist %s" % ", ".join(missing)
    copies = []
    modules = {}
    library = Library()
    library.add_macros()
    for name, path in paths.items():
        copy = work / ("%s.v" % name)
        shutil.copyfile(path, copy)
        print("netlist %s: %s" % (name, path))
        copies.append(copy)
        try:
            modules.update(read_netlist(copy))
        except (IndexError, ValueError) as error:
            return None, "%s can't be read (%s)" % (path, error)
    library.add_part(modules["warp_slice"])

    note = ""
    if spoil:
        flop = output_flop(modules[TOP], library, SPOILED_OUTPUT)
        if flop is None:
            return None, "no flop found behind %s" % SPOILED_OUTPUT
        copies[1].write_text(reconnect(copies[1].read_text(), flop, "D", ""))
        note = "data input of %s (behind %s) left unconnected" % (flop.name, SPOILED_OUTPUT)

    missing = library.write({cell for cell in cell_types(modules) if library.kit_name(cell)}, work / "cells.v")
    if missing:
        return None, "no model for the cells %s" % ", ".join(missing)
    return [work / "cells.v"] + copies, note


def main():
    parser = argparse.ArgumentParser(description="four-state reset of the top level from an all-unknown start")
    parser.add_argument("--design", choices=("rtl", "netlist"), default="netlist")
    parser.add_argument("--slice-netlist", help="slice netlist (default build/warp_slice/final.v, else placed.v)")
    parser.add_argument("--top-netlist", help="top netlist (default build/skoll_warp/final.v, else placed.v)")
    parser.add_argument("--build-dir", default=str(ROOT / "build" / "netsim"))
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for compile and run together")
    parser.add_argument("--spoil", action="store_true",
                        help="take the reset or the data input away from the flop behind pix_l_valid")
    arguments = parser.parse_args()

    name = "reset_%s%s" % (arguments.design, "_spoiled" if arguments.spoil else "")
    work = Path(arguments.build_dir).resolve() / name
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    label = "%s %s%s" % (TOP, arguments.design, " (spoiled copy)" if arguments.spoil else "")

    if arguments.design == "rtl":
        design, note = rtl_files(work, arguments.spoil)
    else:
        design, note = netlist_files(work, arguments, arguments.spoil)
        if design is None:
            print("RESET FAIL %s: %s" % (label, note))
            return 1
    if note:
        print("spoiled copy: %s" % note)
    files = design + sorted(MACRO_MODELS.glob("*.v")) + [BENCH]

    started = time.time()
    code, output = four_state.run(files, "reset_x_tb", work / "sim.log", arguments.timeout, arguments.threads)
    seconds = time.time() - started
    print("compile and run %.0f s, log %s" % (seconds, work / "sim.log"))

    problems = []
    if code is None:
        problems.append("no result within %d s" % arguments.timeout)
    elif code != 0:
        problems.append("the simulation exited with %d" % code)
        problems += [line for line in output.splitlines() if "rror" in line][:10]

    seen = {}
    for line in output.splitlines():
        match = CONTROL_LINE.match(line)
        if match:
            name, at_release, end, unknown, samples = match.groups()
            seen[name] = (at_release, end, int(unknown), int(samples))
        match = START_LINE.match(line)
        if match:
            print("unknown output bits just after time 0: %s of %s" % match.groups())
        match = DATA_LINE.match(line)
        if match:
            print("unknown bits of data outputs at the end (not judged): %s" % match.group(1))
        match = ID_LINE.match(line)
        if match:
            acked, value, expected = match.groups()
            print("ID read after reset: %s" % (value if acked == "1" else "no acknowledge"))
            if acked != "1" or value.lower() != expected.lower():
                problems.append("ID read after reset gave %s, expected %s" % (value if acked == "1" else "no acknowledge",
                                                                            expected))

    if seen:
        print("%-15s %10s %10s %14s" % ("output", "in reset", "at end", "unknown"))
    for name in CONTROLS:
        if name not in seen:
            if code is not None:
                problems.append("%s: not reported" % name)
            continue
        at_release, end, unknown, samples = seen[name]
        print("%-15s %10s %10s %8d of %d" % (name, at_release, end, unknown, samples))
        if unknown or "x" in (at_release + end).lower() or "z" in (at_release + end).lower():
            problems.append("%s unknown after reset: %s at the end of reset, %s at the end, %d unknown samples"
                            % (name, at_release, end, unknown))

    for problem in problems:
        print("  " + problem)
    unknown = {name for name in CONTROLS if any(problem.startswith(name + " ") for problem in problems)}
    known = sum(1 for name in CONTROLS if name in seen and name not in unknown)
    if arguments.spoil and code is not None and unknown == SPOILED[arguments.design] and len(problems) == len(unknown):
        print("SPOIL CAUGHT: only %s became unknown" % ", ".join(sorted(unknown)))
    print("RESET %s %s: %d of %d control outputs known after reset" % (
        "FAIL" if problems else "PASS", label, known, len(CONTROLS)))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
