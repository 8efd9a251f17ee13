#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Give a block's via cells names of its own in its GDS.")
    parser.add_argument("gds")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"{args.gds}: expected one top cell, found {len(tops)}")
    prefix = tops[0].name + "_"

    # A parent's GDS merge joins cells by name. The grid's generated vias
    # carry names such as VIA45_1_2_58_58 at every level, with enclosures that
    # follow each level's strap width, so a shared name draws both.
    renamed = 0
    for cell in layout.each_cell():
        if cell.name.startswith("VIA_") and not cell.name.startswith(prefix):
            cell.name = prefix + cell.name
            renamed += 1

    layout.write(args.gds)
    print(f"{args.gds}: {renamed} via cells renamed with prefix {prefix}")


if __name__ == "__main__":
    main()
