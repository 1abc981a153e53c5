#!/usr/bin/env python3
"""GDS read-back"""

import argparse
import sys

import klayout.db


def main():
    parser = argparse.ArgumentParser(description="Read the block's GDS back and compare its outline with the die")
    parser.add_argument("gds")
    parser.add_argument("--top", default="soria_mdr")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    args = parser.parse_args()

    # Read the layout
    print(f"gds: reading {args.gds}", flush=True)
    layout = klayout.db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"gds: FAIL, cannot read {args.gds}: {error}")
        return 1
    failures = []

    # Check the top cell
    tops = [cell.name for cell in layout.top_cells()]
    print(f"gds: {layout.cells()} cells, top {', '.join(tops)}, database unit {layout.dbu} um")
    if tops != [args.top]:
        failures.append(f"top cells are {tops}, not [{args.top}]")
    else:
        # Compare the outline
        box = layout.top_cell().dbbox()
        print(f"gds: outline {box.left:.3f} {box.bottom:.3f} to {box.right:.3f} {box.top:.3f} um")
        width, height = args.die
        outline = [box.left, box.bottom, box.right, box.top]
        if any(abs(found - wanted) > layout.dbu for found, wanted in zip(outline, [0, 0, width, height])):
            failures.append(f"outline differs from the die of {width:.3f} x {height:.3f} um")

    for failure in failures:
        print(f"gds: FAIL, {failure}")
    if failures:
        return 1
    print("gds: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
