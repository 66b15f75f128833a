#!/usr/bin/env python3
"""TopMetal2 wide-line spacing (the kit's recommended rule TM2.bR) on a GDS.

A TopMetal2 line wider than 5 um keeps 5 um from any line beside it wherever
the two run side by side for over 50 um. Fill (datatype 22) is not read.
"""

import argparse
import sys

import klayout.db as db

TOPMETAL2 = db.LayerInfo(134, 0)
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell (default: the only top cell)")
    args = parser.parse_args()

    # TopMetal2 drawing only
    layer_map = db.LayerMap()
    layer_map.map(TOPMETAL2, 0)
    options = db.LoadLayoutOptions()
    options.set_layer_map(layer_map, False)
    layout = db.Layout()
    try:
        layout.read(args.gds, options)
    except RuntimeError as error:
        print(f"TM2_SPACING ERROR: cannot read {args.gds}: {error}")
        return 2

    if args.top:
        top = layout.cell(args.top)
        if top is None:
            print(f"TM2_SPACING ERROR: no cell {args.top} in {args.gds}")
            return 2
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            print(f"TM2_SPACING ERROR: {len(tops)} top cells in {args.gds}, name one with --top")
            return 2
        top = tops[0]

    layer = layout.find_layer(TOPMETAL2)
    metal = db.Region() if layer is None else db.Region(top.begin_shapes_rec(layer))
    if metal.is_empty():
        print(f"TM2_SPACING ERROR: no TopMetal2 ({TOPMETAL2}) shapes under {top.name}")
        return 2
    metal.merge()

    # parts of lines wider than the limit, as the kit's deck derives them
    dbu = layout.dbu
    half_width = int(round(WIDE_UM / 2 / dbu))
    wide = metal.sized(-half_width).sized(half_width)
    wide.merge()

    # unshielded, because each wide line also stands in the metal layer and hides its own edges there
    pairs = metal.separation_check(
        wide,
        int(round(SPACE_UM / dbu)),
        False,
        db.Metrics.Projection,
        None,
        int(round(RUN_UM / dbu)) + 1,
        None,
        False,
    )

    # a pair of two wide lines is found from both sides
    violations = {}
    for pair in pairs.each():
        box = pair.bbox()
        key = (box.left, box.bottom, box.right, box.top)
        if key not in violations:
            run = max(box.width(), box.height())
            violations[key] = (box, pair.distance(), run)

    print(f"{args.gds}: top {top.name}, {metal.count()} TopMetal2 shapes, "
          f"{wide.count()} wider than {WIDE_UM:g} um")
    for box, distance, run in sorted(violations.values(), key=lambda item: (item[0].bottom, item[0].left)):
        print(f"  ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f}) um: "
              f"space {distance * dbu:.3f} um over {run * dbu:.3f} um")
    count = len(violations)
    print(f"{count} violation{'' if count == 1 else 's'} of {SPACE_UM:g} um beside lines wider than {WIDE_UM:g} um over {RUN_UM:g} um")
    if count:
        print("TM2_SPACING FAIL")
        return 1
    print("TM2_SPACING PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
