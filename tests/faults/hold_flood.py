# ----------------------------------------------------------------------------
# hold_flood.py: deliberate test bug, buffers renamed as hold buffers
# ----------------------------------------------------------------------------
# Run as: openroad -python -exit tests/faults/hold_flood.py -- ODB
# Renames every buffer, inverter and delay cell as a hold buffer, which
# puts the hold-buffer area far over its limit.

import sys

import odb

path = sys.argv[-1]
database = odb.dbDatabase.create()
odb.read_db(database, path)
block = database.getChip().getBlock()
renamed = 0
for inst in list(block.getInsts()):
    master = inst.getMaster().getName()
    if master.startswith(("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")):
        inst.rename(f"hold_flood{renamed}")
        renamed += 1
odb.write_db(database, path)
print(f"hold_flood: {renamed} cells renamed")
