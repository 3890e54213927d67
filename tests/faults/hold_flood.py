# ----------------------------------------------------------------------------
# hold_flood.py: deliberate test bug, buffers renamed as hold buffers
# ----------------------------------------------------------------------------
# Run as: openroad -python -exit tests/faults/hold_flood.py -- ODB
# Renames every fanout and rebuffer cell as a hold buffer, which puts the
# hold-buffer area far over its limit.

import sys

import odb

path = sys.argv[-1]
database = odb.dbDatabase.create()
odb.read_db(database, path)
block = database.getChip().getBlock()
renamed = 0
for inst in list(block.getInsts()):
    name = inst.getName()
    if name.startswith(("fanout", "rebuffer", "split", "wire", "max_cap", "max_length")):
        inst.rename(f"hold_flood{renamed}")
        renamed += 1
odb.write_db(database, path)
print(f"hold_flood: {renamed} cells renamed")
