#!/usr/bin/env python3
"""Wide-line spacing on TopMetal2 in a GDS (rule TM2.bR).

SG13G2 layout rules, section 5.25 TopMetal2, rule TM2.bR: two TopMetal2 lines stand at
least 5.0 um apart where at least one of them is wider than 5.0 um and they run side by
side for more than 50.0 um. The kit's KLayout deck runs it among its recommended rules as
a separation between the layer and its wide part, which reports a narrow line beside a
wide one but not two wide lines beside each other: their edges lie in both inputs. This
check takes both cases, on the drawing layer 134/0 of the merged layout:

* narrow beside wide: the separation of the layer from its wide part;
* wide beside wide: the space between the wide parts themselves.

A line is wide where it survives an opening by half the width limit, as in the kit's
deck. Each marker is printed with its place in um. Exit 0: no marker; 1: markers;
2: the check could not run (no file, no such top cell, no TopMetal2 drawing layer).
"""
import argparse
import os
import sys

PASS = 0
MISS = 1
UNRUN = 2

TOPMETAL2 = (134, 0)
SPACE_UM = 5.0
WIDTH_UM = 5.0
RUN_UM = 50.0


def markers(layout, top):
    layer = layout.find_layer(*TOPMETAL2)
    if layer is None:
        raise RuntimeError(f"no TopMetal2 drawing layer {TOPMETAL2[0]}/{TOPMETAL2[1]} in the layout")
    import klayout.db as db

    unit = layout.dbu
    space = round(SPACE_UM / unit)
    half = round(WIDTH_UM / 2 / unit)
    # more than 50 um of parallel run, as the kit's deck takes it: 50 um and one grid step
    run = round(RUN_UM / unit) + 1
    metal = db.Region(top.begin_shapes_rec(layer))
    metal.merge()
    wide = metal.sized(-half).sized(half)
    narrow_wide = metal.separation_check(wide, space, False, db.Region.Euclidian, None, run, None)
    wide_wide = wide.space_check(space, False, db.Region.Euclidian, None, run, None)
    found = []
    for kind, pairs in (("narrow beside wide", narrow_wide), ("wide beside wide", wide_wide)):
        for pair in pairs.each():
            box = pair.bbox()
            centre = ((box.left + box.right) / 2 * unit, (box.bottom + box.top) / 2 * unit)
            gap = pair.distance() * unit
            found.append((kind, centre, gap, pair.first.length() * unit))
    return metal.count(), wide.count(), found


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("gds")
    parser.add_argument("--top", default=None, help="top cell (default: the layout's one top cell)")
    arguments = parser.parse_args()

    try:
        import klayout.db as db
    except ImportError as error:
        print(f"FAIL TM2.bR: klayout's Python module is missing ({error})")
        return UNRUN
    if not os.path.isfile(arguments.gds):
        print(f"FAIL TM2.bR: no GDS at {arguments.gds}")
        return UNRUN
    layout = db.Layout()
    layout.read(arguments.gds)
    if arguments.top:
        top = layout.cell(arguments.top)
        if top is None:
            print(f"FAIL TM2.bR: no cell {arguments.top} in {arguments.gds}")
            return UNRUN
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            print(f"FAIL TM2.bR: {len(tops)} top cells in {arguments.gds}; name one with --top")
            return UNRUN
        top = tops[0]
    try:
        shapes, wide, found = markers(layout, top)
    except RuntimeError as error:
        print(f"FAIL TM2.bR: {error}")
        return UNRUN

    print(f"TopMetal2 of {top.name}: {shapes} merged shapes, {wide} wide parts")
    for kind, (x, y), gap, length in sorted(found, key=lambda item: item[1]):
        print(f"MISS TM2.bR {kind}: {gap:.3f} um apart over {length:.2f} um at ({x:.2f}, {y:.2f})")
    if found:
        print(f"FAIL TM2.bR: {len(found)} markers (space under {SPACE_UM} um beside a TopMetal2 line wider than "
              f"{WIDTH_UM} um over more than {RUN_UM} um)")
        return MISS
    print(f"PASS TM2.bR: no TopMetal2 line under {SPACE_UM} um from one wider than {WIDTH_UM} um "
          f"over more than {RUN_UM} um")
    return PASS


if __name__ == "__main__":
    sys.exit(main())
