# ----------------------------------------------------------------------------
# hold_area.py: hold-buffer area against standard-cell area
# ----------------------------------------------------------------------------
# Run as: openroad -python -exit scripts/hold_area.py -- --odb FILE
# Hold repair names its buffers hold<N>. Fill cells are not standard-cell
# area; antenna diodes, ties and the tree are.

import argparse
import sys

import odb

LIMIT_PCT = 8.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    args = parser.parse_args(sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:])

    database = odb.dbDatabase.create()
    if odb.read_db(database, args.odb) is None:
        print(f"hold_area: FAIL cannot read {args.odb}")
        return 1
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    cell_area = 0.0
    hold_area = 0.0
    hold_count = 0
    cell_count = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
            continue
        area = master.getWidth() * master.getHeight() / (dbu * dbu)
        cell_area += area
        cell_count += 1
        if inst.getName().startswith("hold"):
            hold_area += area
            hold_count += 1
    if cell_count == 0:
        print(f"hold_area: FAIL no standard cells in {args.odb}")
        return 1

    ratio = 100.0 * hold_area / cell_area
    print(f"hold_area: {hold_count} hold buffers, {hold_area:.0f} um2 of {cell_area:.0f} um2 "
          f"in {cell_count} standard cells, {ratio:.2f}% (limit {LIMIT_PCT}%)")
    if ratio >= LIMIT_PCT:
        print("hold_area: FAIL")
        return 1
    print("hold_area: PASS")
    return 0


sys.exit(main())
