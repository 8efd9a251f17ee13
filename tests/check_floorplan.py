#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys
import tempfile
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
SIGNAL_LAYERS = {"warp_slice": {"M4", "M6"}, "skoll_warp": {"M5", "M7"}}
ROUTING_LAYERS = {"warp_slice": ("M6", "M6"), "skoll_warp": ("M7", "M9")}
PHYSICAL_CELLS = ("TAPCELL", "FILLER", "DECAP")
SLVT_SHARE = 28.0
TOLERANCE = 0.01
FIGURES = []


# SETTINGS
def read_settings(path):
    settings = {}
    text = Path(path).read_text().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*(?:override\s+)?export\s+(\w+)\s*\??=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).split("#")[0].strip()
    return settings


# DEF
class Layout:
    def __init__(self, path):
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.supply_shapes = []
        self.signal_shapes = []
        text = Path(path).read_text()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [self.um(value) for value in die.groups()]
        self.read_components(self.section(text, "COMPONENTS"))
        self.read_pins(self.section(text, "PINS"))
        self.blockages = self.read_blockages(text, self.um)
        self.supply_shapes = self.read_wires(self.section(text, "SPECIALNETS"))
        self.signal_shapes = self.read_wires(self.section(text, "NETS"))

    def um(self, value):
        return int(value) / self.dbu

    @classmethod
    def read_blockages(cls, text, um):
        return [(layer, [um(value) for value in corners]) for layer, *corners in re.findall(
            r"- LAYER (\S+)[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
            cls.section(text, "BLOCKAGES"))]

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else ""

    def read_components(self, text):
        for entry in text.split(";"):
            match = re.search(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)",
                              entry, re.S)
            if match:
                name, master, x, y, orient = match.groups()
                self.components[name.replace("\\", "")] = (master, self.um(x), self.um(y), orient)

    def read_pins(self, text):
        for entry in re.split(r"\n\s*- ", text):
            name = re.match(r"\s*-?\s*(\S+)", entry)
            use = re.search(r"\+ USE (\w+)", entry)
            if not name or not use or use.group(1) in ("POWER", "GROUND"):
                continue
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
            if not layer or not place:
                self.pins[name.group(1)] = None
                continue
            x1, y1, x2, y2 = (self.um(value) for value in layer.groups()[1:])
            px, py = self.um(place.group(1)), self.um(place.group(2))
            if place.group(3) in ("E", "W", "FE", "FW"):
                x1, y1, x2, y2 = y1, x1, y2, x2
            self.pins[name.group(1)] = (layer.group(1), [px + x1, py + y1, px + x2, py + y2])

    def read_wires(self, text):
        shapes = []
        for layer, width, points in re.findall(
                r"(?:ROUTED|NEW) (\S+) (\d+)[^(\n]*((?:\( [-\d*]+ [-\d*]+(?: [-\d]+)? \) ?)+)", text):
            coordinates = re.findall(r"\( ([-\d*]+) ([-\d*]+)", points)
            if len(coordinates) < 2:
                continue
            (xa, ya), (xb, yb) = coordinates[0], coordinates[1]
            xb = xa if xb == "*" else xb
            yb = ya if yb == "*" else yb
            half = int(width) / 2 / self.dbu
            xs = sorted([self.um(xa), self.um(xb)])
            ys = sorted([self.um(ya), self.um(yb)])
            if ys[0] == ys[1]:
                shapes.append((layer, [xs[0], ys[0] - half, xs[1], ys[1] + half]))
            else:
                shapes.append((layer, [xs[0] - half, ys[0], xs[1] + half, ys[1]]))
        return shapes


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(r"^MACRO (\S+)\s*$.*?^\s*SIZE ([\d.]+) BY ([\d.]+)",
                                              text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def netlist_area(path, sizes):
    cells = macros = 0.0
    for master in re.findall(r"^\s+(\w+)\s+\\?\S+\s*\(", Path(path).read_text(), re.M):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if master.startswith("fakeram") or master == "warp_slice":
            macros += width * height
        else:
            cells += width * height
    return cells, macros


def read_chains(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        match = re.match(r"chain (\d+) (\S+) (\d+)", line)
        if match:
            chains.append([int(match.group(1)), match.group(2), int(match.group(3)), ""])
        elif line.startswith("  ") and chains:
            chains[-1][3] = line.strip().replace("\\", "")
    return chains


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def near(a, b):
    return abs(a - b) <= TOLERANCE


# SLICE CHECKS
def check_slice(layout, settings, sizes, netlist, chains):
    failures = {}
    x1, y1, x2, y2 = layout.die
    width, height = x2 - x1, y2 - y1

    def fail(check, message):
        failures.setdefault(check, []).append(message)

    if settings.get("SLICE_UTILIZATION") != "53":
        fail("utilization", f"settings start at {settings.get('SLICE_UTILIZATION')}%, not 53%")
    if netlist:
        cells, macros = netlist_area(netlist, sizes)
        taps = sum(sizes[master][0] * sizes[master][1]
                   for master, *_ in layout.components.values() if master.startswith("TAPCELL"))
        start = 100 * (cells + macros + taps) / (width * height)
        FIGURES.append(f"start utilization {start:.1f}% (cells {cells:.0f}, macros {macros:.0f}, "
                       f"taps {taps:.0f} um2 in {width:.3f} x {height:.3f} um)")
        if not 52.0 <= start <= 53.5:
            fail("utilization", f"the synthesized netlist fills {start:.1f}% of the core, not 53%")

    aspect = height / width
    FIGURES.append(f"aspect {aspect:.2f}, {len(layout.pins)} signal pins")
    if not 1.5 <= aspect <= 2.0:
        fail("aspect", f"height over width is {aspect:.2f}, outside 1.5 to 2")

    bands = [box for layer, box in layout.blockages if layer == "M6"]
    for name, pin in layout.pins.items():
        if pin is None:
            fail("pins", f"{name} is not placed")
            continue
        layer, box = pin
        if layer not in SIGNAL_LAYERS["warp_slice"]:
            fail("pins", f"{name} is on {layer}")
        if not near(box[2], x2):
            fail("pins", f"{name} is not on the east edge")
        if layer == "M6" and any(overlaps(box, band) for band in bands):
            fail("pins", f"{name} lies in a reserved M6 band")

    banks = {}
    for name, (master, bx, by, orient) in layout.components.items():
        if master == settings["SLICE_BANK_MASTER"]:
            index = int(re.search(r"bank\D*(\d+)", name).group(1))
            banks[index] = (bx, by, orient)
    bank_width, bank_height = sizes[settings["SLICE_BANK_MASTER"]]
    channel = float(settings["SLICE_PIN_CHANNEL"])
    if sorted(banks) != list(range(8)):
        fail("macros", f"banks found: {sorted(banks)}")
    else:
        for pair in range(4):
            even, odd = banks[2 * pair], banks[2 * pair + 1]
            if even[2] != "FN" or odd[2] != "N":
                fail("macros", f"pair {pair} is {even[2]} and {odd[2]}, not a facing pair (MY, R0)")
            if not near(odd[0] - even[0], bank_width + channel) or not near(even[1], odd[1]):
                fail("macros", f"pair {pair} has no {channel} um pin channel")
            if not (near(even[1], y1) or near(even[1] + bank_height, y2)):
                fail("macros", f"pair {pair} is not flush with the north or south edge")
        for row_y in (y1, y2 - bank_height):
            if sum(near(bank[1], row_y) for bank in banks.values()) != 4:
                fail("macros", f"the bank row at {row_y} um does not hold four banks")

    if len(bands) != 6:
        fail("keep-outs", f"{len(bands)} M6 blockages, not 6 reserved bands")
    reserved = sum(band[3] - band[1] for band in bands)
    if not near(reserved / height * 3, 1.0) and abs(reserved / height - 1 / 3) > 0.01:
        fail("keep-outs", f"the bands take {100 * reserved / height:.1f}% of the height, not a third")
    for band in bands:
        if not (near(band[0], x1) and near(band[2], x2)):
            fail("keep-outs", f"band {band[1]:.2f} to {band[3]:.2f} um does not span the slice")
        inside_row = band[1] >= y1 and band[3] <= y1 + bank_height or \
            band[1] >= y2 - bank_height and band[3] <= y2
        if not inside_row:
            fail("keep-outs", f"band {band[1]:.2f} to {band[3]:.2f} um is not over a bank row")
    for layer, shape in layout.supply_shapes + layout.signal_shapes:
        if layer == "M6" and any(overlaps(shape, band) for band in bands):
            fail("M6 bands", f"an M6 wire at {shape[1]:.2f} to {shape[3]:.2f} um lies in a band")
            break

    if settings.get("MIN_ROUTING_LAYER") != "M2" or settings.get("MAX_ROUTING_LAYER") != "M6":
        fail("routing layers", f"signals route {settings.get('MIN_ROUTING_LAYER')} to "
             f"{settings.get('MAX_ROUTING_LAYER')}, not M2 to M6")

    check_wires(layout, "warp_slice", fail)
    check_slvt(layout, fail)
    check_scan(layout, chains, 8, settings, fail)
    return failures


# TOP CHECKS
def check_top(layout, settings, sizes, chains):
    failures = {}
    x1, y1, x2, y2 = layout.die

    def fail(check, message):
        failures.setdefault(check, []).append(message)

    slice_width, slice_height = sizes[settings["TOP_SLICE_MASTER"]]
    rows = {}
    for name, (master, sx, sy, orient) in layout.components.items():
        if master != settings["TOP_SLICE_MASTER"]:
            continue
        side, row = re.search(r"_([lr])(\d+)$", name).groups()
        rows.setdefault(int(row), []).append((side, sx, sy, orient))
        wanted = ("N", x1) if side == "l" else ("FN", x2 - slice_width)
        if orient != wanted[0] or not near(sx, wanted[1]):
            fail("macros", f"{name} is {orient} at x {sx}, not {wanted[0]} at x {wanted[1]:.3f}")
    tops = [max(entry[2] for entry in rows[row]) for row in sorted(rows)]
    if len(rows) != 4 or tops != sorted(tops, reverse=True):
        fail("macros", "slice rows are not numbered from the north")
    for upper, lower in zip(tops, tops[1:]):
        channel = upper - (lower + slice_height)
        if channel > 12.0 + TOLERANCE or channel < 0:
            fail("channels", f"a channel of {channel:.3f} um, over 12 um")
    spine_x1, spine_x2 = x1 + slice_width, x2 - slice_width
    for name, (master, mx, my, orient) in layout.components.items():
        if master == settings["TOP_MESH_MASTER"]:
            eye = int(re.search(r"eye\D*(\d+)", name).group(1))
            if orient != ("N" if eye == 0 else "FN"):
                fail("macros", f"{name} is {orient}: its pins do not face its eye")
            if mx < spine_x1 or mx + sizes[master][0] > spine_x2:
                fail("macros", f"{name} is not in the spine")

    for name, pin in layout.pins.items():
        if pin is None:
            fail("pins", f"{name} is not placed")
            continue
        layer, box = pin
        edge = y1 if name.startswith("pix_") else y2
        if layer not in SIGNAL_LAYERS["skoll_warp"]:
            fail("pins", f"{name} is on {layer}")
        if not (near(box[1], edge) or near(box[3], edge)) or box[0] < spine_x1 or box[2] > spine_x2:
            fail("pins", f"{name} is not on the spine's {'south' if edge == y1 else 'north'} edge")

    bands = [box for layer, box in layout.blockages if layer == "M6"]
    if len(bands) != 6 * sum(len(entries) for entries in rows.values()):
        fail("keep-outs", f"{len(bands)} M6 band blockages over the slices, not 6 each")
    if settings.get("MAX_ROUTING_LAYER") != "M7":
        fail("routing layers", f"the top routes up to {settings.get('MAX_ROUTING_LAYER')}, not M7")
    for layer, shape in layout.signal_shapes:
        if layer == "M6" and any(overlaps(shape, band) for band in bands):
            fail("M6 bands", f"an M6 wire at {shape[0]:.2f}, {shape[1]:.2f} um lies in a band over a slice")
            break
    check_wires(layout, "skoll_warp", fail)
    check_slvt(layout, fail)

    check_scan(layout, chains, len(settings["SCAN_CHAIN_CLOCKS"].split()), settings, fail)
    return failures


def layer_number(layer):
    match = re.match(r"M(\d+)$", layer)
    return int(match.group(1)) if match else 0


# Wires of a routed level: signals up to the level's top routing layer and
# supplies up to its top supply layer. A placed level has no signal wires.
def check_wires(layout, level, fail):
    signal_top, supply_top = ROUTING_LAYERS[level]
    for layer, shape in layout.signal_shapes:
        if layer_number(layer) > layer_number(signal_top):
            fail("routing layers", f"a signal wire on {layer} at {shape[0]:.2f}, {shape[1]:.2f} um")
            break
    for layer, shape in layout.supply_shapes:
        if layer_number(layer) > layer_number(supply_top):
            fail("routing layers", f"a supply wire on {layer} at {shape[0]:.2f}, {shape[1]:.2f} um")
            break


def check_slvt(layout, fail):
    cells = [master for master, *_ in layout.components.values()
             if "_ASAP7_75t_" in master and not master.startswith(PHYSICAL_CELLS)]
    if not cells:
        return
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = 100.0 * slvt / len(cells)
    FIGURES.append(f"SLVT {slvt} of {len(cells)} cells ({share:.1f}%)")
    if share > SLVT_SHARE:
        fail("SLVT share", f"{share:.1f}% of cells are SLVT, over {SLVT_SHARE:.0f}%")


def check_scan(layout, chains, count, settings, fail):
    FIGURES.append("chains " + ", ".join(f"{index}: {length} {domain}" for index, domain, length, _ in chains))
    if len(chains) != count:
        fail("scan", f"{len(chains)} chains, not {count}")
    first_stages = settings.get("SCAN_SYNC_FIRST", "").split()
    for index, domain, length, last in chains:
        if length > 2000:
            fail("scan", f"chain {index} holds {length} flops, over 2,000")
        if any(fnmatch.fnmatchcase(last, pattern) for pattern in first_stages):
            fail("scan", f"chain {index} ends on the synchronizer stage {last}")
    plain = [name for name, (master, *_) in layout.components.items() if master.startswith("DFFHQN")]
    if plain:
        fail("scan", f"{len(plain)} flops were not swapped, such as {plain[0]}")
    # Scan flops, and the flops with an asynchronous clear behind their scan muxes
    flops = sum(1 for master, *_ in layout.components.values() if master.startswith(("SDFH", "DFFASRHQN")))
    if flops != sum(chain[2] for chain in chains):
        fail("scan", f"{flops} flops, {sum(chain[2] for chain in chains)} of them on chains")


# RUN
def run(level, def_path, settings_path, chains_path, netlist):
    settings = read_settings(settings_path)
    layout = Layout(def_path)
    # The final DEF is written without routing blockages, so a routed level
    # takes its reserved bands from its placed DEF.
    placed = Path(f"build/{level}/placed.def")
    if not layout.blockages and placed.exists() and Path(def_path) != placed:
        layout.blockages = Layout.read_blockages(placed.read_text(), layout.um)
    lefs = list(PLATFORM.glob("lef/*.lef")) + [Path("build/warp_slice/abstract/warp_slice.lef")]
    sizes = read_sizes([path for path in lefs if path.exists()])
    chains = read_chains(chains_path) if Path(chains_path).exists() else []
    if level == "warp_slice":
        return check_slice(layout, settings, sizes, netlist, chains)
    return check_top(layout, settings, sizes, chains)


def report(failures, checks):
    for check in checks:
        messages = failures.get(check, [])
        print(f"{'FAIL' if messages else 'pass'} {check}")
        for message in messages[:5]:
            print(f"     {message}")
        if len(messages) > 5:
            print(f"     and {len(messages) - 5} more")


# A copy of the slice with a pin moved to M5, a bank turned, a strap laid in
# a band, every LVT cell made SLVT and a supply wire on M7, and settings that
# start at 60% and route M7.
def spoil(def_path, settings_path, folder):
    text = Path(def_path).read_text()
    text = re.sub(r"(- clk \+ NET clk.*?\+ LAYER )M[46]", r"\1M5", text, count=1, flags=re.S)
    text = re.sub(r"(u_bank0\S* fakeram_256x128 .*?\) )FN", r"\1N", text, count=1)
    placed = Path(def_path).with_name("placed.def")
    band = re.search(r"- LAYER M6 RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)",
                     text if "BLOCKAGES" in text else placed.read_text())
    middle = (int(band.group(2)) + int(band.group(4))) // 2
    text = re.sub(r"\+ ROUTED (M\d+ \d+)", lambda found: f"+ ROUTED M6 288 + SHAPE STRIPE ( 0 {middle} ) "
                  f"( 132000 {middle} )\n      NEW {found.group(1)}", text, count=1)
    text = re.sub(r"(- \S+ \w+_ASAP7_75t_)L ", r"\1SL ", text)
    text = text.replace("+ ROUTED M4 0", "+ ROUTED M7 0", 1) if "+ ROUTED M4 0" in text else text
    bad_def = Path(folder) / "spoiled.def"
    bad_def.write_text(text)
    settings = Path(settings_path).read_text()
    settings = re.sub(r"SLICE_UTILIZATION\s*=\s*53", "SLICE_UTILIZATION  = 60", settings)
    settings = re.sub(r"MAX_ROUTING_LAYER\s*=\s*M6", "MAX_ROUTING_LAYER = M7", settings)
    bad_settings = Path(folder) / "spoiled.mk"
    bad_settings.write_text(settings)
    return bad_def, bad_settings


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan and scan targets.")
    parser.add_argument("--level", default="warp_slice", choices=["warp_slice", "skoll_warp"])
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--settings")
    parser.add_argument("--chains")
    parser.add_argument("--netlist")
    args = parser.parse_args()
    level = args.level
    def_path = args.def_path or f"build/{level}/placed.def"
    settings_path = args.settings or f"flow/{level}/config.mk"
    chains_path = args.chains or f"build/{level}/pnr/reports/asap7/{level}/base/scan_chains.txt"
    netlist = args.netlist or f"build/{level}/synth/synth.v"
    netlist = netlist if Path(netlist).exists() else None
    checks = ["utilization", "aspect", "pins", "macros", "keep-outs", "M6 bands", "routing layers",
              "SLVT share", "scan"]
    if level == "skoll_warp":
        checks = ["macros", "channels", "pins", "keep-outs", "M6 bands", "routing layers", "SLVT share", "scan"]
    for path in (def_path, settings_path):
        if not Path(path).exists():
            print(f"FAIL {path} is missing")
            return 1

    failures = run(level, def_path, settings_path, chains_path, netlist)
    report(failures, checks)
    for figure in FIGURES:
        print(f"     {figure}")
    print(f"{level} floorplan: {'FAIL' if failures else 'PASS'}")
    if level != "warp_slice":
        return 1 if failures else 0

    # The same checks must fail on a spoiled copy of the slice, or they hold nothing.
    with tempfile.TemporaryDirectory() as folder:
        bad_def, bad_settings = spoil(def_path, settings_path, folder)
        spoiled = run(level, bad_def, bad_settings, chains_path, netlist)
    expected = {"utilization", "pins", "macros", "M6 bands", "routing layers", "SLVT share"}
    missed = expected - set(spoiled)
    for check in sorted(expected & set(spoiled)):
        print(f"spoiled copy fails {check}: {spoiled[check][0]}")
    print(f"spoiled copy: {'all faults caught' if not missed else 'missed ' + ', '.join(sorted(missed))}")
    return 1 if failures or missed else 0


if __name__ == "__main__":
    sys.exit(main())
