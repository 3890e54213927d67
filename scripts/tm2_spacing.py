#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# tm2_spacing.py: TopMetal2 spacing beside wide lines (TM2.bR)
# ----------------------------------------------------------------------------
# Run with a Python that has the klayout module ($PYTHON_EXE).

import argparse
import sys

import klayout.db as db

# TopMetal2 drawing and pin purposes of the kit's layer map
TM2_LAYERS = [(134, 0), (134, 2)]
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", default="mra")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        print(f"tm2_spacing: FAIL no cell {args.top} in {args.gds}")
        return 1
    to_dbu = lambda um: int(round(um / layout.dbu))

    metal = db.Region()
    for layer, datatype in TM2_LAYERS:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            metal += db.Region(top.begin_shapes_rec(index))
    metal.merge()
    if metal.is_empty():
        print(f"tm2_spacing: FAIL no TopMetal2 shape in {args.gds}")
        return 1

    # Parts wider than 5 um survive an opening by half that width.
    half = to_dbu(WIDE_UM / 2)
    wide = metal.sized(-half).sized(half) & metal

    pairs = metal.space_check(to_dbu(SPACE_UM), False, db.Metrics.Projection,
                              None, to_dbu(RUN_UM), None)
    violations = []
    for pair in pairs.each():
        near = db.Region()
        for edge in (pair.first, pair.second):
            near.insert(edge.bbox().enlarged(1, 1))
        if not wide.interacting(near).is_empty():
            violations.append(pair)

    area_um2 = wide.area() * layout.dbu * layout.dbu
    print(f"tm2_spacing: {metal.count()} TopMetal2 shapes, wide parts {area_um2:.0f} um2, "
          f"pairs under {SPACE_UM} um over {RUN_UM} um: {pairs.count()}, beside a wide line: {len(violations)}")
    for pair in violations[:20]:
        box = pair.bbox()
        print(f"  violation at ({box.left * layout.dbu:.2f}, {box.bottom * layout.dbu:.2f}) "
              f"to ({box.right * layout.dbu:.2f}, {box.top * layout.dbu:.2f}), "
              f"space {pair.distance() * layout.dbu:.2f} um")
    if violations:
        print("tm2_spacing: FAIL")
        return 1
    print("tm2_spacing: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
