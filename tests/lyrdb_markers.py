#!/usr/bin/env python3
"""Write the markers of a KLayout DRC report as lines of rule and box in um, and hold their rules to a list."""
import argparse
import sys

import klayout.db as db
import klayout.rdb as rdb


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--out", required=True)
    parser.add_argument("--allowed-from", nargs="*", default=[],
                        help="marker files whose rules are allowed, such as sign-off's list of stock-rule markers")
    parser.add_argument("--excused", nargs="*", default=[], help="rules that another check judges")
    args = parser.parse_args()

    database = rdb.ReportDatabase("")
    database.load(args.report)
    memo = {}
    lines = []
    for item in database.each_item():
        category = database.category_by_id(item.category_id())
        # Some of the deck's outputs have a blank name; their rule heads the description
        rule = category.name().strip() or category.description.split(" : ")[0].strip()
        if not rule or " " in rule:
            sys.exit(f"FAIL: no rule name for the category {category.description!r}")
        cell = database.cell_by_id(item.cell_id())
        boxes = [value_box(value) for value in item.each_value()]
        boxes = [box for box in boxes if box is not None]
        if not boxes:
            sys.exit(f"FAIL: a {rule} marker has no shape that can be read")
        box = db.DBox()
        for part in boxes:
            box += part
        for trans in placements(database, cell, memo):
            placed = trans * box
            lines.append(f"{rule} {placed.left:.4f} {placed.bottom:.4f} {placed.right:.4f} {placed.top:.4f}")
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + ("\n" if lines else ""))
    print(f"{len(lines)} markers written to {args.out}")
    if not args.allowed_from:
        return

    allowed = set()
    for path in args.allowed_from:
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                words = line.split()
                if len(words) != 5:
                    sys.exit(f"FAIL: unread line {number} in {path}: {line.strip()}")
                allowed.add(words[0])
    counts = {}
    for line in lines:
        rule = line.split()[0]
        counts[rule] = counts.get(rule, 0) + 1
    others = []
    for rule in sorted(counts):
        kind = "allowed" if rule in allowed else "excused" if rule in args.excused else "NOT ALLOWED"
        print(f"  {rule}: {counts[rule]} ({kind})")
        if kind == "NOT ALLOWED":
            others.append(rule)
    if others:
        print(f"FAIL: {len(others)} rules outside the allowed list: {' '.join(others)}")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
