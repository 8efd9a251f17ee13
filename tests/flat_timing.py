#!/usr/bin/env python3
import argparse
import csv
import sys
from pathlib import Path

CONTEXTS = tuple(f"u_slice_{side}{index}" for side in "lr" for index in range(4))
PORTS = {
    "fill": ("in",),
    "vtx": ("in", "out"),
    "treq": ("in", "out"),
    "px": ("in", "out"),
    "slice_id": ("in",),
    "rst_n": ("in",),
    "scan": ("in", "out"),
}
CHECKS = ("setup", "hold")
COLUMNS = ("mode", "corner", "context", "group", "direction", "check", "slack_ps", "endpoint")


# EXPECTED ROWS
def expected_keys(modes, corners):
    keys = []
    for mode in modes:
        for corner in corners:
            for context in CONTEXTS:
                for group, directions in PORTS.items():
                    for direction in directions:
                        keys += [(mode, corner, context, group, direction, check) for check in CHECKS]
                keys += [(mode, corner, context, "all", "internal", check) for check in CHECKS]
            keys += [(mode, corner, "skoll_warp", "all", "internal", check) for check in CHECKS]
    return keys


def empty_reason(key, rows):
    """Why a row may have no path, or None where a path is expected."""
    mode, corner, context, group, direction, check = key
    endpoint = rows[key]["endpoint"]
    if group == "slice_id" and endpoint == "constant":
        return "slice_id is tied at the top, one code per instance"
    # The top's constraints false-path setup from the chain starts and to the
    # chain ends in func. The hold row of the same pins shows that they are connected.
    if (mode, group, check) == ("func", "scan", "setup"):
        hold = rows.get((mode, corner, context, group, direction, "hold"))
        if hold and hold["slack_ps"]:
            return "scan chains have no setup check in func"
    return None


# RUNS
def read_runs(folder, modes, corners):
    rows = {}
    runs = []
    crashed = []
    for corner in corners:
        for mode in modes:
            stem = folder / f"{mode}_{corner}"
            status = stem.with_suffix(".status")
            code = status.read_text().strip() if status.exists() else "missing"
            table = stem.with_suffix(".csv")
            info = {}
            if stem.with_suffix(".info").exists():
                for line in stem.with_suffix(".info").read_text().splitlines():
                    name, _, value = line.partition(" ")
                    info[name] = value
            if code != "0" or not table.exists():
                crashed.append(f"{mode} {corner}: exit {code}, log {stem.with_suffix('.log')}")
                continue
            runs.append((mode, corner, info))
            with table.open(newline="") as stream:
                for fields in csv.reader(stream):
                    row = dict(zip(COLUMNS, fields))
                    rows[tuple(fields[:6])] = row
    return rows, runs, crashed


# SUMMARY
def worst(rows, keys, check):
    found = [(float(rows[key]["slack_ps"]), key[2]) for key in keys
             if key in rows and key[5] == check and rows[key]["slack_ps"]]
    if not found:
        return "-", "-"
    slack, context = min(found)
    return f"{slack:.1f}", context


def summary(rows, runs, crashed, missing, negative, notes, modes, corners):
    lines = ["Flat timing of skoll_warp with its eight warp_slice instances", ""]
    if runs:
        info = runs[0][2]
        lines.append(f"Netlists: {info.get('netlists', '?')}")
        lines.append(f"Constraints: {info.get('constraints', '?')}")
        parasitics = info.get("parasitics", "?")
        if parasitics == "none":
            lines.append("Parasitics: none, so every figure is without parasitics")
        else:
            lines.append(f"Parasitics: {parasitics}")
        lines.append(f"Clocks: {info.get('clocks', '?')}")
        lines.append("Run times: " + ", ".join(f"{mode} {corner} {info.get('seconds', '?')} s"
                                               for mode, corner, info in runs))
    lines.append("")

    labels = [(group, direction) for group, directions in PORTS.items() for direction in directions]
    labels.append(("all", "internal"))
    for mode in modes:
        for corner in corners:
            if not any(mode == run[0] and corner == run[1] for run in runs):
                continue
            lines.append(f"{mode} at {corner}: worst slack in ps over the eight contexts")
            lines.append(f"  {'group':<9} {'dir':<9} {'setup':>9} {'context':<11} {'hold':>9} {'context':<11}")
            for group, direction in labels:
                keys = [(mode, corner, context, group, direction, check)
                        for context in CONTEXTS for check in CHECKS]
                setup, setup_context = worst(rows, keys, "setup")
                hold, hold_context = worst(rows, keys, "hold")
                lines.append(f"  {group:<9} {direction:<9} {setup:>9} {setup_context:<11} "
                             f"{hold:>9} {hold_context:<11}")
            keys = [(mode, corner, "skoll_warp", "all", "internal", check) for check in CHECKS]
            setup, _ = worst(rows, keys, "setup")
            hold, _ = worst(rows, keys, "hold")
            lines.append(f"  {'top':<9} {'internal':<9} {setup:>9} {'':<11} {hold:>9}")
            lines.append("")

    if notes:
        lines.append("Rows without a path, as expected:")
        lines += [f"  {note}" for note in sorted(set(notes))]
        lines.append("")
    if crashed:
        lines.append("Runs that did not finish:")
        lines += [f"  {line}" for line in crashed]
        lines.append("")
    if missing:
        lines.append("No path where one is expected:")
        lines += [f"  {' '.join(key)}: {why}" for key, why in missing]
        lines.append("")
    if negative:
        lines.append("Negative slack:")
        lines += [f"  {' '.join(key)} {rows[key]['slack_ps']} ps at {rows[key]['endpoint']}"
                  for key in negative]
        lines.append("")

    failures = len(crashed) + len(missing) + len(negative)
    if failures:
        lines.append(f"FAIL: {failures} ({len(negative)} negative slacks, {len(missing)} checks without a path, "
                     f"{len(crashed)} unfinished runs)")
    else:
        lines.append("PASS")
    return "\n".join(lines) + "\n", failures


def main():
    parser = argparse.ArgumentParser(description="Gather the flat timing runs into one table and a summary.")
    parser.add_argument("--dir", default="build/flat")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--corners", default="slow fast")
    args = parser.parse_args()
    folder = Path(args.dir)
    modes = args.modes.split()
    corners = args.corners.split()

    rows, runs, crashed = read_runs(folder, modes, corners)
    finished = {(mode, corner) for mode, corner, _ in runs}
    missing = []
    negative = []
    notes = []
    for key in expected_keys(modes, corners):
        if key[:2] not in finished:
            continue
        if key not in rows:
            missing.append((key, "no row"))
        elif rows[key]["slack_ps"]:
            if float(rows[key]["slack_ps"]) < 0:
                negative.append(key)
        else:
            reason = empty_reason(key, rows)
            if reason:
                notes.append(f"{key[0]} {key[3]} {key[4]} {key[5]}: {reason}")
            else:
                missing.append((key, rows[key]["endpoint"]))

    with (folder / "flat_timing.csv").open("w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(COLUMNS)
        for key in expected_keys(modes, corners):
            if key in rows:
                writer.writerow(rows[key][column] for column in COLUMNS)

    text, failures = summary(rows, runs, crashed, missing, negative, notes, modes, corners)
    (folder / "flat_timing.txt").write_text(text)
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
