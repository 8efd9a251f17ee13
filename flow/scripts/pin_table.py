#!/usr/bin/env python3
"""Print the top's signal pins by bus, side and layer as a reStructuredText table."""
import argparse
import re


def read_pins(def_path):
    units = 1000.0
    die = None
    pins = []
    with open(def_path) as stream:
        in_pins = False
        pin = None
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) / units for value in re.findall(r"-?\d+", line)]
            elif line.startswith("PINS"):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                start = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+\S+(.*)", line)
                if start:
                    direction = re.search(r"DIRECTION (\w+)", start.group(2))
                    pin = {"name": start.group(1).replace("\\", ""), "special": "SPECIAL" in start.group(2),
                           "direction": direction.group(1) if direction else None, "layer": None, "at": None}
                    pins.append(pin)
                    continue
                layer = re.search(r"\+ LAYER (\S+)", line)
                if layer and pin["layer"] is None:
                    pin["layer"] = layer.group(1)
                placed = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line)
                if placed and pin["at"] is None:
                    pin["at"] = (int(placed.group(1)) / units, int(placed.group(2)) / units)
    return die, pins


def side(die, at):
    x1, y1, x2, y2 = die
    x, y = at
    gaps = {"north": y2 - y, "south": y - y1, "west": x - x1, "east": x2 - x}
    return min(gaps, key=gaps.get)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", default="build/skoll_warp/final.def")
    args = parser.parse_args()

    die, pins = read_pins(args.def_path)
    groups = {}
    for pin in pins:
        if pin["special"]:
            continue
        bus = re.sub(r"\[\d+\]$", "", pin["name"])
        where = side(die, pin["at"])
        group = groups.setdefault((bus, where), {"direction": pin["direction"], "layers": {}, "along": []})
        group["layers"][pin["layer"]] = group["layers"].get(pin["layer"], 0) + 1
        group["along"].append(pin["at"][0] if where in ("north", "south") else pin["at"][1])

    layers = sorted({layer for group in groups.values() for layer in group["layers"]})
    rows = [("port", "dir", "side", *layers, "from (um)", "to (um)")]
    order = {"north": 0, "south": 1, "west": 2, "east": 3}
    for (bus, where), group in sorted(groups.items(), key=lambda item: (order[item[0][1]], min(item[1]["along"]))):
        direction = {"INPUT": "in", "OUTPUT": "out"}.get(group["direction"], "inout")
        counts = [str(group["layers"].get(layer, "")) for layer in layers]
        rows.append((f"``{bus}``", direction, where, *counts,
                     f"{min(group['along']):.3f}", f"{max(group['along']):.3f}"))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip())
    print(rule)
    for row in rows[1:]:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)

if __name__ == "__main__":
    main()
