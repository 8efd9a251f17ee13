#!/usr/bin/env python3
"""Write the top's supply bumps as sign-off power sources.

Each rail has a bump every 50 um in x and y, and the two rails are offset by
half a pitch both ways. A bump feeds the rail's M9 straps under its pad, so
the sources are points on those straps, three along each strap within the pad.
"""
import argparse
import re
import sys


def m9_straps(def_path):
    """Centre x of every M9 strap of each supply net, from the DEF's special nets."""
    straps = {"VDD": set(), "VSS": set()}
    net = None
    units = 1000.0
    with open(def_path) as stream:
        in_special = False
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("SPECIALNETS"):
                in_special = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not in_special:
                continue
            start = re.match(r"\s*-\s+(\S+)", line)
            if start:
                net = start.group(1)
            if net not in straps:
                continue
            wire = re.search(r"M9\s+(\d+)\s+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\*|-?\d+)\s+(\*|-?\d+)", line)
            if wire and wire.group(4) in ("*", wire.group(2)):
                straps[net].add(int(wire.group(2)) / units)
    return {name: sorted(xs) for name, xs in straps.items()}


def die_size(def_path):
    with open(def_path) as stream:
        units = 1000.0
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = re.match(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)", line)
            if match:
                x1, y1, x2, y2 = (int(value) / units for value in match.groups())
                return x1, y1, x2, y2
    raise ValueError(f"no DIEAREA in {def_path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--pad", type=float, default=16.0)
    args = parser.parse_args()

    straps = m9_straps(args.def_path)
    for name, xs in straps.items():
        if not xs:
            sys.exit(f"no M9 straps of {name} in {args.def_path}")
    x1, y1, x2, y2 = die_size(args.def_path)
    half_pad = args.pad / 2

    lines = ["# Written by flow/scripts/bump_sources.py from the routed top's DEF.",
             "# Supply bumps every %g um for each rail, on %g um pads." % (args.pitch, args.pad),
             "[power]"]
    for net, offset in (("VDD", 0.5), ("VSS", 1.0)):
        points = []
        y = y1 + offset * args.pitch
        while y + half_pad <= y2:
            x = x1 + offset * args.pitch
            while x + half_pad <= x2:
                nearest = min(straps[net], key=lambda strap: abs(strap - x))
                centre = nearest if abs(nearest - x) > half_pad else x
                for strap in straps[net]:
                    if abs(strap - centre) <= half_pad:
                        for step in (-0.375, 0.0, 0.375):
                            points.append((strap, y + step * args.pad))
                x += args.pitch
            y += args.pitch
        body = ", ".join('["M9", %.3f, %.3f]' % point for point in points)
        lines.append(f"sources.{net} = [{body}]")
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"bump sources: {args.out}")


if __name__ == "__main__":
    main()
