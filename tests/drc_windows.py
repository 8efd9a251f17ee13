#!/usr/bin/env python3
"""Count the 10 um windows that sign-off DRC runs judged, over several runs of one layout."""
import argparse
import collections
import glob
import json
import math
import os
import re
import sys

import klayout.db as db

WINDOW_UM = 10.0


# A window's GDS holds every shape that touches the window and its halo.
# Rails and straps cross the whole die, so only small shapes place it.
def window_of(path, pitch_x, pitch_y):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    limit = int(4.0 / layout.dbu)
    small = db.Box()
    count = 0
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each():
            box = shape.bbox()
            if box.width() < limit and box.height() < limit:
                small += box
                count += 1
    if count < 100:
        raise SystemExit(f"{path}: only {count} small shapes, no window found")
    centre = small.to_dtype(layout.dbu).center()
    return int(math.floor(centre.x / pitch_x)), int(math.floor(centre.y / pitch_y))


# Standard cells of each window, from the DEF; macros are left out
def cells_by_window(text, units, pitch_x, pitch_y, columns, rows):
    counts = collections.Counter()
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    pattern = r"^\s*- \S+ (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)"
    for master, x, y in re.findall(pattern, section, re.M):
        if master.startswith("fakeram"):
            continue
        column = min(int(int(x) / units / pitch_x), columns - 1)
        row = min(int(int(y) / units / pitch_y), rows - 1)
        counts[(column, row)] += 1
    return counts


def markers_by_rule(path):
    counts = collections.Counter()
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5:
                raise SystemExit(f"{path}:{number}: unparsed line: {line.strip()}")
            counts[fields[0]] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="the layout's DEF, for its die area")
    parser.add_argument("--need", type=float, default=0.0,
                        help="fraction of windows that must be judged, by the runs and the other checks together")
    parser.add_argument("--stand-in", action="append", default=[],
                        help="windows judged by another check, a column and a row a line")
    parser.add_argument("--union-out", help="write each window with the runs and checks that judged it")
    parser.add_argument("runs", nargs="+", help="sign-off output folders, each with drc/ and report.json")
    args = parser.parse_args()

    # The die is cut into as many windows as 10 um steps need, of equal size
    text = open(args.def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    width = die[2] - die[0]
    height = die[3] - die[1]
    columns = int(math.ceil(width / WINDOW_UM))
    rows = int(math.ceil(height / WINDOW_UM))
    pitch_x = width / columns
    pitch_y = height / rows
    total = columns * rows
    union = set()
    judged_by = {}
    failed = []
    for run in args.runs:
        report = json.load(open(os.path.join(run, "report.json")))
        drc = report["checks"]["drc"]
        noted = [note for note in drc["notes"] if "windows" in note]
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", " ".join(noted))
        if not match:
            raise SystemExit(f"{run}: no window count in the drc notes")
        files = glob.glob(os.path.join(run, "drc", "window*.gds"))
        windows = set()
        for path in files:
            window = window_of(path, pitch_x, pitch_y)
            if not (0 <= window[0] < columns and 0 <= window[1] < rows):
                raise SystemExit(f"{path}: window {window} lies outside the die")
            if window in windows:
                raise SystemExit(f"{path}: window {window} found twice in one run")
            windows.add(window)
        if len(windows) != int(match.group(1)) or total != int(match.group(2)):
            raise SystemExit(f"{run}: {len(windows)} of {total} windows found, the run says {match.group(1)} of {match.group(2)}")
        new = len(windows - union)
        union |= windows
        for window in windows:
            judged_by.setdefault(window, []).append(os.path.basename(run.rstrip("/")))
        if drc["status"] != "pass":
            failed.append(run)
        counts = markers_by_rule(os.path.join(run, "drc", "violations.txt"))
        rules = ", ".join(f"{rule} {count}" for rule, count in sorted(counts.items()))
        figures = drc["figures"]
        print(f"{os.path.basename(run.rstrip('/'))}: {drc['status']}, {len(windows)} windows, {new} new, "
              f"union {len(union)} of {total}; judged markers {figures['drc_violations']['value']}, "
              f"stock-rule markers {figures['drc_stock_markers']['value']}; by rule: {rules}")
    share = len(union) / total
    print(f"union: {len(union)} of {total} windows ({100 * share:.1f}%)")
    cells = cells_by_window(text, units, pitch_x, pitch_y, columns, rows)
    empty = {(column, row) for column in range(columns) for row in range(rows) if cells[(column, row)] == 0}
    print(f"windows without a standard cell: {len(empty)}, of which judged {len(empty & union)}; "
          f"windows with cells: {total - len(empty)}, of which judged {len(union - empty)}")
    judged = set(union)
    for stand_in in args.stand_in:
        extra = set()
        for number, line in enumerate(open(stand_in), 1):
            words = line.split()
            if len(words) != 2:
                raise SystemExit(f"{stand_in}:{number}: unparsed line: {line.strip()}")
            extra.add((int(words[0]), int(words[1])))
        judged |= extra
        for window in extra:
            judged_by.setdefault(window, []).append(os.path.basename(os.path.dirname(os.path.abspath(stand_in))))
        print(f"with the {len(extra)} windows of {stand_in}: {len(judged)} of {total} ({100 * len(judged) / total:.1f}%)")
    share = len(judged) / total
    print(f"judged by sign-off and the other checks: {len(judged)} of {total} windows ({100 * share:.1f}%), "
          f"by sign-off alone {len(union)} ({100 * len(union) / total:.1f}%)")
    if args.union_out:
        with open(args.union_out, "w") as stream:
            stream.write(f"# Generated by tests/drc_windows.py: each of the {total} windows of {args.def_path},\n"
                         f"# {columns} columns of {pitch_x:.3f} um and {rows} rows of {pitch_y:.3f} um, and what judged it\n")
            stream.write("column,row,judged_by\n")
            for column in range(columns):
                for row in range(rows):
                    stream.write(f"{column},{row},{' '.join(judged_by.get((column, row), ['none']))}\n")
    for run in failed:
        print(f"FAIL: the drc check of {run} did not pass")
    return 0 if share >= args.need and not failed else 1


if __name__ == "__main__":
    sys.exit(main())
