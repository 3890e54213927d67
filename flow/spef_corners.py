#!/usr/bin/env python3
"""Corner copies of an extracted SPEF, for the ECO on the routed database.

The capacitance unit of each copy is scaled by the corner's factor, as in
sign-off's own corner files (*C_UNIT 1.12 PF at the slow corner and 0.88 at
the fast one), and resistances are kept. Nets named in --drop are left
out, so that a net changed since the extraction keeps the estimate that the
timing session gives it.

    spef_corners.py IN.spef --corner OUT.spef FACTOR [--corner ...] [--drop NETS]
"""

import argparse
import sys


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("spef")
    parser.add_argument("--corner", nargs=2, action="append", required=True,
                        metavar=("OUT", "FACTOR"))
    parser.add_argument("--drop", help="file with one net name a line")
    return parser.parse_args()


def main():
    args = parse_args()
    drop = set()
    if args.drop:
        with open(args.drop) as stream:
            drop = {line.strip().replace("\\", "") for line in stream if line.strip()}
    outputs = [(open(path, "w"), float(factor)) for path, factor in args.corner]
    names = {}
    in_map = False
    units = 0
    skipping = False
    dropped = 0
    nets = 0
    with open(args.spef) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                if len(fields) != 3:
                    sys.exit(f"spef_corners: unparsed unit line: {line.strip()}")
                for out, factor in outputs:
                    out.write(f"*C_UNIT {float(fields[1]) * factor:g} {fields[2]}\n")
                units += 1
                continue
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*D_NET"):
                in_map = False
                fields = line.split()
                name = names.get(fields[1], fields[1]).replace("\\", "")
                skipping = name in drop
                nets += 1
                if skipping:
                    dropped += 1
                    continue
            elif in_map and line.startswith("*"):
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
            if skipping:
                if line.startswith("*END"):
                    skipping = False
                continue
            for out, _ in outputs:
                out.write(line)
    for out, _ in outputs:
        out.close()
    if nets == 0 or units != 1:
        sys.exit(f"spef_corners: {nets} nets and {units} capacitance units in {args.spef}")
    missing = len(drop) - dropped
    print(f"spef_corners: {nets} nets, {dropped} left out"
          + (f", {missing} named nets not in the file (new since extraction)" if missing else ""))


if __name__ == "__main__":
    main()
