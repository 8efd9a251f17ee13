#!/usr/bin/env python3
import argparse
import bisect
import os
import re
import sys
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
TOLERANCE = 0.001


# DEF AND LEF
def placements(def_path, master):
    text = Path(def_path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pattern = rf"^\s*- (\S+) {re.escape(master)} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;"
    found = [(name, int(x) / units, int(y) / units, orient) for name, x, y, orient in re.findall(pattern, text, re.M)]
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    return found, (int(die.group(3)) / units, int(die.group(4)) / units)


def lef_pins(lef_path, layer):
    text = Path(lef_path).read_text()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    boxes = []
    for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", text, re.M | re.S):
        current = None
        for line in pin.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                current = words[1]
            elif words[:1] == ["RECT"] and current == layer:
                boxes.append(tuple(float(value) for value in words[1:5]))
    return boxes, (float(size.group(1)), float(size.group(2)))


# PLACEMENT
def place(box, size, x, y, orient):
    """A box of a cell of this size, placed with its DEF location and orientation."""
    left, bottom, right, top = box
    width, height = size
    if orient == "N":
        xs, ys = (left, right), (bottom, top)
    elif orient == "FN":
        xs, ys = (width - right, width - left), (bottom, top)
    elif orient == "FS":
        xs, ys = (left, right), (height - top, height - bottom)
    elif orient == "S":
        xs, ys = (width - right, width - left), (height - top, height - bottom)
    else:
        raise ValueError(f"orientation {orient} is not handled")
    return (x + xs[0], y + ys[0], x + xs[1], y + ys[1])


def inside(marker, box):
    return (box[0] - TOLERANCE <= marker[0] and marker[2] <= box[2] + TOLERANCE
            and box[1] - TOLERANCE <= marker[1] and marker[3] <= box[3] + TOLERANCE)


def main():
    parser = argparse.ArgumentParser(description="Whether any of a parent's markers of one rule lies on the pins of a macro nested in a block.")
    parser.add_argument("--violations", required=True)
    parser.add_argument("--rule", required=True)
    parser.add_argument("--layer", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--block-def", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--macro-lef")
    parser.add_argument("--plant", type=int, default=0,
                        help="add a marker of the rule on this many pin shapes, for a spoiled run")
    args = parser.parse_args()

    macro_lef = args.macro_lef or PLATFORM / "lef" / f"{args.macro}.lef"
    pins, macro_size = lef_pins(macro_lef, args.layer)
    blocks, _ = placements(args.top_def, args.block)
    macros, block_size = placements(args.block_def, args.macro)
    if not pins or not blocks or not macros:
        sys.exit(f"FAIL: {len(pins)} pin shapes on {args.layer}, {len(blocks)} {args.block} and {len(macros)} {args.macro} placements read")

    # Pin shapes in the parent's coordinates
    shapes = []
    for _, block_x, block_y, block_orient in blocks:
        for _, macro_x, macro_y, macro_orient in macros:
            for pin in pins:
                in_block = place(pin, macro_size, macro_x, macro_y, macro_orient)
                shapes.append(place(in_block, block_size, block_x, block_y, block_orient))
    shapes.sort()
    lefts = [shape[0] for shape in shapes]
    widest = max(shape[2] - shape[0] for shape in shapes)

    markers = []
    for line in Path(args.violations).read_text().splitlines():
        words = line.split()
        if len(words) != 5:
            sys.exit(f"FAIL: unread line in {args.violations}: {line}")
        if words[0] == args.rule:
            markers.append(tuple(float(value) for value in words[1:]))
    step = max(1, len(shapes) // max(1, args.plant))
    for shape in shapes[::step][:args.plant]:
        middle = ((shape[0] + shape[2]) / 2, (shape[1] + shape[3]) / 2)
        markers.append((middle[0] - 0.05, shape[1], middle[0] + 0.05, shape[3]))
    if args.plant:
        print(f"spoiled copy: {args.plant} markers of {args.rule} planted on pin shapes")

    # Each marker against the pin shapes that can hold it
    on_pins = []
    for marker in markers:
        low = bisect.bisect_left(lefts, marker[0] - widest - TOLERANCE)
        high = bisect.bisect_right(lefts, marker[0] + TOLERANCE)
        if any(inside(marker, shape) for shape in shapes[low:high]):
            on_pins.append(marker)
    print(f"{args.rule}: {len(markers)} markers, {len(on_pins)} on {args.layer} pins of "
          f"{args.macro} in {len(blocks)} {args.block} placements, {len(markers) - len(on_pins)} elsewhere")
    for marker in on_pins[:10]:
        print("  on a pin: " + " ".join(f"{value:.4f}" for value in marker))
    if on_pins:
        print("FAIL")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
