#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_sce_low.py: deliberate test bug, one scan flop never shifts
# ----------------------------------------------------------------------------
# Ties the scan enable of the first scan flop in the final netlist low, so
# that it captures its functional input in shift mode.

import re
import sys

path = sys.argv[1]
with open(path) as handle:
    text = handle.read()
flop = re.search(r"sg13g2_sdfrbpq_\d+ [^;]*?\.SCE\(([^()]+)\)", text, re.S)
if flop is None:
    sys.exit("scan_sce_low: no scan flop found")
start, end = flop.span(1)
text = text[:start] + "1'b0" + text[end:]
with open(path, "w") as handle:
    handle.write(text)
print("scan_sce_low: one scan enable tied low")
