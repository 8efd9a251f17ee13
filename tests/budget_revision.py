#!/usr/bin/env python3
"""Revise the slice port budgets from flat port slack.

For each port group and direction, the slice's own run gives the slack of its
part of the path under the old budget, and the flat run gives the slack of the
whole path in each of the eight contexts. Their difference, taken at the worst
context, is the time that the outside part really takes. The new budget is that
time plus half of the worst flat slack, so the slice and the spine keep equal
margins. Budgets are rounded down to 5 ps, and only setup at the slow corner in
func decides them; hold budgets stay unless flat hold fails.
"""
import argparse
import csv
import math
import sys
from collections import defaultdict

GROUPS = ["fill", "vtx", "treq", "px", "slice_id", "rst_n", "scan"]


def read_flat(path, mode, corner, check):
    worst = {}
    contexts = defaultdict(dict)
    with open(path) as stream:
        for row in csv.DictReader(stream):
            if row["mode"] != mode or row["corner"] != corner or row["check"] != check:
                continue
            if row["direction"] not in ("in", "out") or not row["slack_ps"]:
                continue
            key = (row["group"], row["direction"])
            slack = float(row["slack_ps"])
            contexts[key][row["context"]] = slack
            if key not in worst or slack < worst[key]:
                worst[key] = slack
    return worst, contexts


def read_slice(path, check):
    slacks = {}
    with open(path) as stream:
        for row in csv.DictReader(stream):
            if row["check"] == check and row["slack_ps"]:
                slacks[(row["group"], row["direction"])] = float(row["slack_ps"])
    return slacks


CONTEXTS = ["u_slice_l0", "u_slice_l1", "u_slice_l2", "u_slice_l3",
            "u_slice_r0", "u_slice_r1", "u_slice_r2", "u_slice_r3"]


def print_contexts(flat_path):
    for title, corner, check in (("Setup at SS, func", "slow", "setup"), ("Hold at FF, func", "fast", "hold")):
        _, contexts = read_flat(flat_path, "func", corner, check)
        header = ["group"] + [name[len("u_slice_"):] for name in CONTEXTS]
        rows = []
        for group in GROUPS:
            for direction in ("in", "out"):
                values = contexts.get((group, direction))
                if values:
                    rows.append([f"{group} {direction}"] + [f"{values[name]:.1f}" for name in CONTEXTS])
        widths = [max(len(row[i]) for row in [header] + rows) for i in range(len(header))]
        rule = "  ".join("=" * width for width in widths)
        print(title + " (ps)\n")
        print(rule)
        print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
        print(rule)
        for row in rows:
            print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        print(rule + "\n")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", default="build/flat/flat_timing.csv")
    parser.add_argument("--slice", dest="slice_path", default="build/warp_slice/port_groups_slow.csv")
    parser.add_argument("--period", type=float, default=909.0)
    parser.add_argument("--old-share", type=float, default=0.55)
    parser.add_argument("--contexts", action="store_true",
                        help="print the flat slack of each group in each context as reStructuredText tables")
    args = parser.parse_args()
    if args.contexts:
        return print_contexts(args.flat)

    flat, contexts = read_flat(args.flat, "func", "slow", "setup")
    flat_hold, _ = read_flat(args.flat, "func", "fast", "hold")
    own = read_slice(args.slice_path, "setup")
    old = args.old_share * args.period

    print(f"{'group':9} {'dir':4} {'slice':>7} {'flat':>7} {'outside':>8} {'old':>6} {'new':>6} {'share':>6}"
          f" {'hold FF':>8}")
    failures = 0
    for group in GROUPS:
        for direction in ("in", "out"):
            key = (group, direction)
            if key not in own and key not in flat:
                continue
            if key not in own:
                print(f"{group:9} {direction:4} no path in the slice run")
                failures += 1
                continue
            if key not in flat:
                # Tied at the top (slice_id) or false in func (scan): nothing to revise from
                print(f"{group:9} {direction:4} {own[key]:7.1f} {'-':>7} {'-':>8} {old:6.0f} {old:6.0f}"
                      f" {args.old_share:6.3f} kept, no flat path")
                continue
            outside = old + own[key] - flat[key]
            new = 5 * math.floor((outside + flat[key] / 2) / 5)
            hold = flat_hold.get(key)
            print(f"{group:9} {direction:4} {own[key]:7.1f} {flat[key]:7.1f} {outside:8.1f} {old:6.0f} {new:6.0f}"
                  f" {new / args.period:6.3f} {'-' if hold is None else f'{hold:8.1f}'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
