# ----------------------------------------------------------------------------
# tm2_close_straps.py: deliberate test bug, two wide TopMetal2 lines too close
# ----------------------------------------------------------------------------
# Run with a Python that has the klayout module. Adds two 10 um wide,
# 200 um long TopMetal2 lines 3 um apart inside the keep-out, where no
# other shape lies.

import sys

import klayout.db as db

path = sys.argv[1]
layout = db.Layout()
layout.read(path)
top = layout.cell("mra")
layer = layout.layer(134, 0)
to_dbu = lambda um: int(round(um / layout.dbu))
for x in (60.0, 73.0):
    top.shapes(layer).insert(db.Box(to_dbu(x), to_dbu(1400.0), to_dbu(x + 10.0), to_dbu(1600.0)))
layout.write(path)
print("tm2_close_straps: two lines added")
