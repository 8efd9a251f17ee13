#!/usr/bin/env python3
"""Check the hand-off views of both levels against the routed layouts."""
import argparse
import re
import sys
from pathlib import Path

import klayout.db as kdb

LEVELS = ("warp_slice", "skoll_warp")
CORNERS = ("slow", "typical", "fast")
MODES = {"func": 909.0, "shift": 10000.0}
SLICE_COUNT = 8
SLICE_BANDS = 6


class Failures:
    def __init__(self):
        self.messages = []

    def check(self, condition, message):
        if not condition:
            self.messages.append(message)
        return condition


def def_design(path):
    """Die size in um, the set of pin names and the slices' origins and orientations, from a DEF."""
    units = 1000.0
    die = None
    pins = set()
    slices = []
    with open(path) as stream:
        in_pins = False
        for line in stream:
            placed = re.match(r"\s*-\s+\S+\s+warp_slice\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
            if placed:
                slices.append((int(placed.group(1)) / units, int(placed.group(2)) / units, placed.group(3)))
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = ((numbers[2] - numbers[0]) / units, (numbers[3] - numbers[1]) / units)
            elif line.startswith("PINS"):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                match = re.match(r"\s*-\s+(\S+)", line)
                if match:
                    pins.add(match.group(1).replace("\\", ""))
    return die, pins, slices


def open_bands(obstruction):
    """The gaps between the slice's M6 obstructions, bottom and top in um."""
    zones = sorted(obstruction.get("M6", []), key=lambda rect: rect[1])
    return [(low[3], high[1]) for low, high in zip(zones, zones[1:]) if high[1] > low[3]]


def read_lef(path):
    """Macro name, size, pins with their layers and rectangles, and the obstruction by layer."""
    macro = None
    size = None
    pins = {}
    obstruction = {}
    pin = None
    in_obstruction = False
    layer = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"use": "SIGNAL", "rects": []}
            elif words[0] == "USE" and pin:
                pins[pin]["use"] = words[1]
            elif words[0] == "OBS":
                in_obstruction = True
                pin = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                rect = (layer, *[float(value) for value in words[1:5]])
                if in_obstruction:
                    obstruction.setdefault(layer, []).append(rect[1:])
                elif pin:
                    pins[pin]["rects"].append(rect)
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
    return macro, size, pins, obstruction


def read_liberty(path):
    """Library and cell names, port names bit by bit, and each clock-to-output arc's first delay."""
    text = Path(path).read_text()
    library = re.search(r'^library \((\S+?)\)', text, re.M)
    cell = re.search(r'^  cell \("?([^")]+)"?\)', text, re.M)
    widths = {}
    for name, start, end in re.findall(
            r'type \("?([^")]+)"?\) \{[^}]*bit_from : (\d+);\s*bit_to : (\d+);', text):
        widths[name] = (int(start), int(end))
    ports = set()
    for name in re.findall(r'^    pin\("([^"]+)"\)', text, re.M):
        ports.add(name)
    for name, bus_type in re.findall(r'^    bus\("([^"]+)"\) \{\s*bus_type : (\S+);', text, re.M):
        start, end = widths[bus_type]
        for bit in range(min(start, end), max(start, end) + 1):
            ports.add(f"{name}[{bit}]")
    arcs = {}
    owner = None
    count = {}
    rising = False
    for line in text.splitlines():
        header = re.match(r'\s*(?:pin|bus)\("([^"]+)"\)', line)
        if header:
            owner = header.group(1)
            rising = False
            continue
        if "timing_type : rising_edge" in line:
            rising = True
            continue
        if rising and line.strip().startswith("cell_rise"):
            index = count.get(owner, 0)
            count[owner] = index + 1
            arcs[(owner, index)] = None
            continue
        if rising and (owner, count.get(owner, 0) - 1) in arcs and line.strip().startswith("values("):
            key = (owner, count[owner] - 1)
            if arcs[key] is None:
                arcs[key] = float(re.search(r'values\("([-0-9.eE]+)', line).group(1))
                rising = False
    return (library.group(1) if library else None, cell.group(1) if cell else None, ports,
            {key: value for key, value in arcs.items() if value is not None})


def gds_cells(path):
    layout = kdb.Layout()
    layout.read(str(path))
    return layout


def check_level(level, directory, def_path, failures, abstract_dir, slice_plan=None):
    """Check one level's views; for the slice, return its width and open M6 bands."""
    folder = directory / level
    files = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}.spef"]
    files += [f"{level}_{corner}.lib" for corner in CORNERS]
    files += [f"{level}_{mode}.sdc" for mode in MODES]
    missing = [name for name in files if not (folder / name).is_file() or (folder / name).stat().st_size == 0]
    if not failures.check(not missing, f"{level}: missing or empty: {', '.join(missing)}"):
        return None

    die, def_pins, slices = def_design(def_path)
    print(f"{level}: die {die[0]:.3f} x {die[1]:.3f} um, {len(def_pins)} pins in the routed DEF")

    # GDS
    layout = gds_cells(folder / f"{level}.gds")
    tops = [cell.name for cell in layout.top_cells()]
    failures.check(tops == [level], f"{level}: GDS top cells {tops}")
    top = layout.cell(level)
    if top is not None:
        box = top.dbbox()
        print(f"{level}: GDS top cell {box.width():.3f} x {box.height():.3f} um")
    if level == "skoll_warp" and top is not None:
        slice_cell = layout.cell("warp_slice")
        if failures.check(slice_cell is not None, "skoll_warp: GDS holds no warp_slice cell"):
            placed = sum(1 for inst in top.each_inst() if inst.cell.name == "warp_slice")
            shapes = sum(slice_cell.shapes(layer).size() for layer in layout.layer_indexes())
            box = slice_cell.dbbox()
            failures.check(placed == SLICE_COUNT, f"skoll_warp: {placed} slices placed in the GDS")
            failures.check(shapes > 0 and box.height() > 0, "skoll_warp: the slice cell in the GDS is empty")
            print(f"skoll_warp: GDS places {placed} warp_slice cells of {box.width():.3f} x {box.height():.3f} um, "
                  f"{shapes} shapes in the slice cell itself")

    # LEF
    macro, size, pins, obstruction = read_lef(folder / f"{level}.lef")
    failures.check(macro == level, f"{level}: LEF macro {macro}")
    failures.check(size is not None and abs(size[0] - die[0]) < 0.001 and abs(size[1] - die[1]) < 0.001,
                   f"{level}: LEF size {size} against die {die}")
    failures.check(set(pins) == def_pins, f"{level}: LEF pins differ from the DEF's: "
                   f"{sorted(set(pins) ^ def_pins)[:8]}")
    signal_pins = {name for name, pin in pins.items() if pin["use"] == "SIGNAL"}
    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    print(f"{level}: LEF {len(signal_pins)} signal pins, supplies {sorted(supplies)}, "
          f"obstruction on {', '.join(sorted(obstruction))}")
    if level == "skoll_warp":
        for name in ("VDD", "VSS"):
            rects = supplies.get(name, {"rects": []})["rects"]
            layers = {layer: sum(1 for rect in rects if rect[0] == layer) for layer in ("M8", "M9")}
            failures.check(all(layers.values()), f"skoll_warp: LEF pin {name} has M8 and M9 shapes {layers}")
            print(f"skoll_warp: LEF {name} has {layers['M8']} M8 and {layers['M9']} M9 straps")
        failures.check("M8" not in obstruction and "M9" not in obstruction,
                       "skoll_warp: the LEF obstructs M8 or M9 over the supply pins")
        failures.check(len(slices) == SLICE_COUNT and all(orient in ("N", "FN") for *_, orient in slices),
                       f"skoll_warp: slices placed {slices}")
        width, bands = slice_plan or (0.0, [])
        reserved = [(x, y + bottom, x + width, y + top) for x, y, _ in slices for bottom, top in bands]
        grain = 0.0005
        covering = [rect for rect in obstruction.get("M6", []) for band in reserved
                    if rect[0] < band[2] - grain and rect[2] > band[0] + grain
                    and rect[1] < band[3] - grain and rect[3] > band[1] + grain]
        failures.check(len(reserved) == SLICE_COUNT * SLICE_BANDS and not covering,
                       f"skoll_warp: {len(reserved)} reserved M6 bands, {len(covering)} obstructions over them")
        rects = obstruction.get("M6", [])
        covered = sum((rect[2] - rect[0]) * (rect[3] - rect[1]) for rect in rects)
        outer = (max(rect[2] for rect in rects) - min(rect[0] for rect in rects)) * \
            (max(rect[3] for rect in rects) - min(rect[1] for rect in rects)) if rects else 0
        left_open = sum((band[2] - band[0]) * (band[3] - band[1]) for band in reserved)
        failures.check(rects and abs(outer - covered - left_open) < 1.0,
                       f"skoll_warp: M6 obstruction leaves {outer - covered:.1f} um2 open, bands {left_open:.1f}")
        print(f"skoll_warp: LEF leaves {len(reserved)} M6 bands open over the slices, "
              f"{outer - covered:.1f} um2 in all")
    else:
        gaps = open_bands(obstruction)
        slice_plan = (die[0], gaps)
        heights = [top - bottom for bottom, top in gaps]
        failures.check(len(gaps) == SLICE_BANDS, f"warp_slice: {len(gaps)} open M6 bands in the LEF")
        if heights:
            share = sum(heights) / die[1]
            failures.check(abs(share - 1 / 3) < 0.01, f"warp_slice: open M6 bands take {share:.1%} of the height")
            print(f"warp_slice: LEF leaves {len(gaps)} M6 bands open, "
                  f"{min(heights):.3f} to {max(heights):.3f} um, {share:.1%} of the height")

    # LIBERTY
    delays = {}
    for corner in CORNERS:
        library, cell, ports, arcs = read_liberty(folder / f"{level}_{corner}.lib")
        failures.check(library == f"{level}_{corner}", f"{level} {corner}: library {library}")
        failures.check(cell == level, f"{level} {corner}: cell {cell}")
        failures.check(ports == signal_pins, f"{level} {corner}: Liberty ports differ from the LEF's signal pins: "
                       f"{sorted(ports ^ signal_pins)[:8]}")
        failures.check(len(arcs) > 0, f"{level} {corner}: no clock-to-output arcs")
        delays[corner] = arcs
        if arcs:
            print(f"{level}: {corner} view, {len(ports)} ports, {len(arcs)} clock-to-output arcs, "
                  f"{min(arcs.values()):.1f} to {max(arcs.values()):.1f} ps")
    if all(delays.values()):
        keys = set(delays["slow"])
        failures.check(all(set(delays[corner]) == keys for corner in CORNERS),
                       f"{level}: the views' clock-to-output arcs differ")
        slower = [key for key in keys & set(delays["fast"]) if delays["fast"][key] >= delays["slow"][key]]
        failures.check(not slower, f"{level}: {len(slower)} arcs no faster at the fast corner, such as {slower[:3]}")
        ordered = sum(1 for key in keys & set(delays["fast"]) & set(delays["typical"])
                      if delays["fast"][key] < delays["typical"][key] < delays["slow"][key])
        print(f"{level}: fast below slow on {len(keys) - len(slower)} of {len(keys)} arcs, "
              f"typical between them on {ordered}")

    if abstract_dir and level == "warp_slice":
        for name in [f"{level}.lef"] + [f"{level}_{corner}.lib" for corner in CORNERS]:
            written = (folder / name).read_text().splitlines()[1:]
            used = (abstract_dir / name).read_text().splitlines()[1:]
            failures.check(written == used, f"warp_slice: {name} differs from the view the top was laid out with")
        print(f"warp_slice: LEF and Liberty compared with {abstract_dir}")

    # CONSTRAINTS
    for mode, period in MODES.items():
        text = (folder / f"{level}_{mode}.sdc").read_text()
        failures.check(not re.search(r"^\s*source\b", text, re.M), f"{level} {mode}: the SDC sources another file")
        clock = re.search(r"create_clock -name clk -period (\S+)", text)
        scale = 1000.0 if re.search(r"set_units -time ns", text) else 1.0
        found = float(clock.group(1)) * scale if clock else None
        failures.check(found is not None and abs(found - period) < 0.1,
                       f"{level} {mode}: clk period {found} ps, {period} expected")
        references = len(re.findall(r"set_input_delay .*-reference_pin", text))
        failures.check(references > 0, f"{level} {mode}: no input delay counts from a reference register")
        scan = re.search(r"set_case_analysis (\S+) \[get_ports \{?scan_en\}?\]", text)
        expected = "1" if mode == "shift" else "0"
        failures.check(scan is not None and scan.group(1) == expected, f"{level} {mode}: scan_en case analysis")
        print(f"{level}: {mode} SDC, clk {found} ps, {references} input delays from a reference register")

    # NETLIST AND PARASITICS
    netlist = (folder / f"{level}.v").read_text()
    failures.check(re.search(rf"^module {level}\b", netlist, re.M), f"{level}: netlist has no module {level}")
    with open(folder / f"{level}.spef") as stream:
        head = "".join(stream.readline() for _ in range(5))
    failures.check(f'*DESIGN "{level}"' in head, f"{level}: SPEF is not of {level}")
    return slice_plan


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", default="build/handoff", type=Path)
    parser.add_argument("--top-def", default="build/skoll_warp/final.def")
    parser.add_argument("--slice-def", default="build/warp_slice/final.def")
    parser.add_argument("--slice-abstract", type=Path, help="slice views the top was laid out with")
    args = parser.parse_args()

    failures = Failures()
    slice_plan = check_level("warp_slice", args.dir, args.slice_def, failures, args.slice_abstract)
    check_level("skoll_warp", args.dir, args.top_def, failures, None, slice_plan)
    for message in failures.messages:
        print(f"FAIL {message}")
    print("hand-off views: " + ("FAIL" if failures.messages else "PASS"))
    return 1 if failures.messages else 0


if __name__ == "__main__":
    sys.exit(main())
