#!/usr/bin/env python3
"""Run the flow's DRC deck over pieces cut out of a GDS, side by side, and judge the markers inside them."""
import argparse
import concurrent.futures
import json
import os
import subprocess
import sys
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

sys.path.insert(0, str(Path(__file__).resolve().parent))
import nested_pin_markers  # noqa: E402

KEEP_UM = 2.0      # markers this far outside a bank still count
HALO_UM = 1.0      # cut beyond that, so that the cut's own edges make no marker that counts
WINDOW_UM = 10.0


def bank_boxes(def_path, macro, lef_path):
    found, die = nested_pin_markers.placements(def_path, macro)
    _, size = nested_pin_markers.lef_pins(lef_path, "M4")
    boxes = [nested_pin_markers.place((0.0, 0.0, size[0], size[1]), size, x, y, orient) for _, x, y, orient in found]
    return boxes, die


def window_grid(die):
    columns = int(-(-die[0] // WINDOW_UM))
    rows = int(-(-die[1] // WINDOW_UM))
    return columns, rows, die[0] / columns, die[1] / rows


# Blocks of sign-off's windows that no bank area holds wholly, each a piece
def rest_boxes(die, banks, span):
    columns, rows, pitch_x, pitch_y = window_grid(die)
    boxes = []
    for column in range(0, columns, span):
        for row in range(0, rows, span):
            windows = [(c, r) for c in range(column, min(columns, column + span)) for r in range(row, min(rows, row + span))]
            left = [window for window in windows if not any(nested_pin_markers.inside(window_box(window, pitch_x, pitch_y), bank)
                                                             for bank in banks)]
            if left:
                boxes.append((column * pitch_x, row * pitch_y,
                              min(columns, column + span) * pitch_x, min(rows, row + span) * pitch_y))
    return boxes


# Blocks of windows over a parent's die: on its spine, the columns between
# the hardened blocks' columns, or beside it, each side's columns apart
def level_boxes(die, blocks, span, part):
    columns, rows, pitch_x, pitch_y = window_grid(die)
    lefts = [box for box in blocks if box[2] <= die[0] / 2]
    rights = [box for box in blocks if box[0] >= die[0] / 2]
    if not lefts or not rights:
        raise SystemExit("FAIL: no hardened blocks on both sides of the die")
    spine = (max(box[2] for box in lefts), min(box[0] for box in rights))
    on_spine = [column * pitch_x < spine[1] and (column + 1) * pitch_x > spine[0] for column in range(columns)]
    runs = []
    for column in range(columns):
        if on_spine[column] != (part == "spine"):
            continue
        if runs and runs[-1][-1] == column - 1 and len(runs[-1]) < span:
            runs[-1].append(column)
        else:
            runs.append([column])
    boxes = []
    for run in runs:
        for row in range(0, rows, span):
            boxes.append((run[0] * pitch_x, row * pitch_y, (run[-1] + 1) * pitch_x, min(rows, row + span) * pitch_y))
    return boxes


def window_box(window, pitch_x, pitch_y):
    column, row = window
    return (column * pitch_x, row * pitch_y, (column + 1) * pitch_x, (row + 1) * pitch_y)


def cut(gds, boxes, folder, name, drop=None):
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    if drop:
        dropped = [instance for instance in top.each_inst() if instance.cell.name == drop]
        if not dropped:
            raise SystemExit(f"FAIL: {gds} places no cell {drop}")
        for instance in dropped:
            instance.delete()
    paths = []
    for index, (left, bottom, right, top_edge) in enumerate(boxes):
        region = db.DBox(left - HALO_UM, bottom - HALO_UM, right + HALO_UM, top_edge + HALO_UM)
        clipped = layout.clip(top.cell_index(), region)
        layout.rename_cell(clipped, f"{name}{index}")
        options = db.SaveLayoutOptions()
        options.select_cell(clipped)
        path = folder / f"{name}{index}.gds"
        layout.write(str(path), options)
        paths.append(path)
    return paths


def run_deck(deck, gds, report, log):
    command = ["klayout", "-zz", "-rd", f"in_gds={gds}", "-rd", f"report_file={report}", "-r", deck]
    with open(log, "w") as stream:
        done = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    if done.returncode != 0:
        raise SystemExit(f"FAIL: the deck stopped on {gds}, see {log}")
    return report


# A deep run reports a marker once in the cell where it lies; each reference
# of that cell places it again in its parent.
def placements(database, cell, memo):
    if cell.rdb_id() in memo:
        return memo[cell.rdb_id()]
    references = list(cell.each_reference())
    if not references:
        found = [db.DCplxTrans()]
    else:
        found = []
        for reference in references:
            parent = database.cell_by_id(reference.parent_cell_id)
            for above in placements(database, parent, memo):
                found.append(above * reference.trans)
    memo[cell.rdb_id()] = found
    return found


def value_box(value):
    if value.is_polygon():
        return value.polygon().bbox()
    if value.is_box():
        return value.box()
    if value.is_edge_pair():
        return value.edge_pair().bbox()
    if value.is_edge():
        return value.edge().bbox()
    if value.is_path():
        return value.path().bbox()
    return None


# Some of the deck's outputs have a blank name, whose rule heads the
# description, and one has its name and description run together, with the
# rule's name twice.
def rule_name(category):
    text = category.name().strip() or category.description.strip()
    rule = text.split(" : ")[0].strip()
    half = len(rule) // 2
    if len(rule) % 2 == 0 and rule[:half] == rule[half:]:
        rule = rule[:half]
    if not rule or " " in rule:
        raise SystemExit(f"FAIL: no rule name in the category {category.name()!r}, {category.description!r}")
    return rule


def markers(report):
    database = rdb.ReportDatabase("")
    database.load(str(report))
    memo = {}
    found = []
    for item in database.each_item():
        rule = rule_name(database.category_by_id(item.category_id()))
        cell = database.cell_by_id(item.cell_id())
        box = db.DBox()
        for value in item.each_value():
            part = value_box(value)
            if part is None:
                raise SystemExit(f"FAIL: a {rule} marker in {report} has no shape that can be read")
            box += part
        for trans in placements(database, cell, memo):
            placed = trans * box
            found.append((rule, (placed.left, placed.bottom, placed.right, placed.top)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--areas", choices=("banks", "rest", "spine", "sides"), required=True,
                        help="a block's banks with a margin, or blocks of windows over the rest of its die; "
                        "a parent's spine, or the rest of its die, with the hardened blocks' own layout left out")
    parser.add_argument("--span", type=int, default=2, help="windows a side of a block of windows")
    parser.add_argument("--macro", default="fakeram_256x128", help="the banks of a block")
    parser.add_argument("--block", default="warp_slice", help="the hardened block of a parent")
    parser.add_argument("--block-lef", help="its abstract, for its size")
    parser.add_argument("--first", type=int, default=0, help="the first piece to run")
    parser.add_argument("--count", type=int, help="how many pieces to run, from the first")
    parser.add_argument("--deck", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                       "platforms", "asap7", "drc", "asap7.lydrc"))
    parser.add_argument("--allowed-from", nargs="+", required=True,
                        help="marker files whose rules are allowed, such as sign-off's list of stock-rule markers")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--judge-only", action="store_true",
                        help="judge the reports of an earlier run of the same pieces, with this allowed list")
    args = parser.parse_args()

    folder = Path(args.out).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    drop = None
    if args.areas in ("banks", "rest"):
        lef = nested_pin_markers.PLATFORM / "lef" / f"{args.macro}.lef"
        banks, die = bank_boxes(args.def_path, args.macro, lef)
        if not banks:
            raise SystemExit(f"FAIL: no {args.macro} placed in {args.def_path}")
        kept_banks = [(box[0] - KEEP_UM, box[1] - KEEP_UM, box[2] + KEEP_UM, box[3] + KEEP_UM) for box in banks]
        if args.areas == "banks":
            pieces = kept_banks
            name = "bank_area"
        else:
            pieces = rest_boxes(die, kept_banks, args.span)
            name = "piece"
    else:
        found, die = nested_pin_markers.placements(args.def_path, args.block)
        if not args.block_lef:
            raise SystemExit(f"FAIL: --areas {args.areas} needs --block-lef")
        _, size = nested_pin_markers.lef_pins(args.block_lef, "M4")
        blocks = [nested_pin_markers.place((0.0, 0.0, size[0], size[1]), size, x, y, orient) for _, x, y, orient in found]
        if not blocks:
            raise SystemExit(f"FAIL: no {args.block} placed in {args.def_path}")
        banks = []
        pieces = level_boxes(die, blocks, args.span, args.areas)
        name = args.areas
        drop = args.block
    whole = args.first == 0 and args.count is None
    last = len(pieces) if args.count is None else min(len(pieces), args.first + args.count)
    pieces = pieces[args.first:last]
    if not pieces:
        raise SystemExit("FAIL: no piece to run")
    stem = name if whole else f"{name}{args.first}_"
    if args.judge_only:
        reports = [folder / f"{stem}{index}.lyrdb" for index in range(len(pieces))]
        missing = [str(report) for report in reports if not report.exists()]
        if missing:
            raise SystemExit(f"FAIL: {len(missing)} reports of the earlier run are missing, such as {missing[0]}")
    else:
        paths = cut(args.gds, pieces, folder, stem, drop)
        with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
            reports = list(pool.map(lambda path: run_deck(args.deck, path, path.with_suffix(".lyrdb"),
                                                          path.with_suffix(".log")), paths))

    # A run's marker file also holds the rules that it judged, and its report
    # names those that failed
    allowed = set()
    for path in args.allowed_from:
        rules = set()
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            words = line.split()
            if len(words) != 5:
                raise SystemExit(f"FAIL: unread line {number} in {path}: {line}")
            rules.add(words[0])
        report = Path(path).resolve().parent.parent / "report.json"
        if not report.exists():
            raise SystemExit(f"FAIL: no report {report} beside {path}")
        items = json.loads(report.read_text())["checks"]["drc"]["items"]
        rules -= {item["name"][len("rule/"):] for item in items
                  if item["name"].startswith("rule/") and item["status"] != "pass"}
        allowed |= rules

    counts = {}
    outside = []
    for piece, bank, report in zip(pieces, banks if args.areas == "banks" else pieces, reports):
        for rule, marker in markers(report):
            if not nested_pin_markers.inside(marker, piece):
                continue
            over = marker[0] < bank[2] and marker[2] > bank[0] and marker[1] < bank[3] and marker[3] > bank[1]
            place = ("over a bank" if over else "beside") if args.areas == "banks" else "in the piece"
            if rule in allowed:
                kind = "allowed, " + place
            else:
                kind = "NOT ALLOWED, " + place
                outside.append((rule, marker))
            counts[(rule, kind)] = counts.get((rule, kind), 0) + 1

    # Windows of sign-off's grid that lie wholly inside the judged pieces
    columns, rows, pitch_x, pitch_y = window_grid(die)
    covered = []
    for column in range(columns):
        for row in range(rows):
            window = window_box((column, row), pitch_x, pitch_y)
            if any(nested_pin_markers.inside(window, piece) for piece in pieces):
                covered.append((column, row))
    with open(folder / ("windows.txt" if whole else f"windows{args.first}.txt"), "w") as stream:
        stream.write("".join(f"{column} {row}\n" for column, row in covered))

    print(f"{len(pieces)} pieces judged, {len(covered)} of sign-off's {columns * rows} windows wholly inside them")
    for (rule, kind), count in sorted(counts.items()):
        print(f"  {rule}: {count} ({kind})")
    for rule, marker in outside[:10]:
        print(f"  not allowed: {rule} " + " ".join(f"{value:.4f}" for value in marker))
    if outside:
        print(f"FAIL: {len(outside)} markers of rules that stock blocks do not break")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
