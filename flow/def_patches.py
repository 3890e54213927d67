#!/usr/bin/env python3
"""Minimum-area patches of the rule nets in a routed DEF.

The router's patches are RECT entries of a net's wire, which OpenDB's
path iterator does not return (flow/route_check.py); a DEF holds them as
``NEW LAYER ( X Y ) RECT ( DX1 DY1 DX2 DY2 )``, relative to the point.
This script writes one line a patch of each net under a non-default rule:
the net's name, the layer and the patch's corners in database units.

    def_patches.py IN.def > OUT.txt

It exits with status 2 if the DEF has no NETS section or a patch cannot
be read.
"""

import re
import sys

POINT_RECT = re.compile(
    r"(?:ROUTED|NEW)\s+(\S+)(?:\s+TAPER)?\s*\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)"
    r"\s*RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    with open(sys.argv[1]) as stream:
        text = stream.read()
    start = re.search(r"^NETS \d+ ;", text, re.M)
    end = re.search(r"^END NETS", text, re.M)
    if not start or not end:
        print("def_patches: no NETS section", file=sys.stderr)
        sys.exit(2)
    nets = 0
    patches = 0
    for record in text[start.end():end.start()].split(";"):
        head = re.match(r"\s*-\s+(\S+)", record)
        if not head or "NONDEFAULTRULE" not in record:
            continue
        nets += 1
        name = head.group(1)
        for line in record.splitlines():
            if "RECT" not in line:
                continue
            found = POINT_RECT.search(line)
            if not found:
                print(f"def_patches: unread patch of {name}: {line.strip()}", file=sys.stderr)
                sys.exit(2)
            layer, x, y, dx1, dy1, dx2, dy2 = found.groups()
            x, y = int(x), int(y)
            print(f"{name} {layer} {x + int(dx1)} {y + int(dy1)} {x + int(dx2)} {y + int(dy2)}")
            patches += 1
    print(f"def_patches: {patches} patches on {nets} rule nets", file=sys.stderr)


if __name__ == "__main__":
    main()
