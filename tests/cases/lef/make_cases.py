#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_cases.py: bad abstracts for check_lef.py by mutation
# ----------------------------------------------------------------------------
# Usage: python3 tests/cases/lef/make_cases.py BASE.lef OUT_DIR
# Each case is the base abstract with one rule broken, written to
# OUT_DIR/CASE.lef, so that no generated abstract enters the repository.

import os
import re
import sys


def pin_block(text, name):
    match = re.search(rf"\n  PIN {re.escape(name)}\n.*?\n  END {re.escape(name)}\n", text, re.S)
    if match is None:
        sys.exit(f"make_cases: no PIN {name} in the base")
    return match


def edit_pin(text, name, change):
    match = pin_block(text, name)
    return text[:match.start()] + change(match.group(0)) + text[match.end():]


def size_of(text):
    match = re.search(r"\n  SIZE (\S+) BY (\S+) ;", text)
    if match is None:
        sys.exit("make_cases: no SIZE in the base")
    return float(match.group(1)), float(match.group(2))


def replace_once(text, old, new):
    if text.count(old) < 1:
        sys.exit(f"make_cases: '{old.strip()}' not in the base")
    return text.replace(old, new, 1)


def to_east(block, width):
    return re.sub(r"RECT +0 (\S+) 0\.8 (\S+) ;", f"RECT {width - 0.8:g} \\1 {width:g} \\2 ;", block)


def into_keepout(block, height):
    return re.sub(r"RECT +\S+ (\S+) \S+ (\S+) ;", "RECT 100.0 \\1 100.2 \\2 ;", block)


def without_layer(text, layer):
    return re.sub(rf"\n    LAYER {layer} ;\n( +RECT [^\n]*\n)+", "\n", text, count=1)


def notch_of(text):
    match = re.search(r"\n    LAYER OVERLAP ;\n +RECT [^\n]*\n +RECT (\S+) (\S+) ", text)
    if match is None:
        sys.exit("make_cases: no second OVERLAP rectangle in the base")
    return float(match.group(1)), float(match.group(2))


def with_rects(text, layer, rects):
    lines = "".join(f"      RECT {' '.join(f'{value:g}' for value in rect)} ;\n" for rect in rects)
    changed, count = re.subn(rf"(\n    LAYER {layer} ;\n)( +RECT [^\n]*\n)+", lambda m: m.group(1) + lines,
                             text, count=1)
    if count != 1:
        sys.exit(f"make_cases: no obstruction on {layer} in the base")
    return changed


def main():
    base_path, out = sys.argv[1:3]
    with open(base_path) as stream:
        base = stream.read()
    width, height = size_of(base)
    notch_x, notch_y = notch_of(base)
    obstruction = "\n  OBS\n"

    cases = {
        "pin_wrong_side":   lambda t: edit_pin(t, "smp_data[0]", lambda b: to_east(b, width)),
        "pin_wrong_layer":  lambda t: edit_pin(t, "res_valid", lambda b: b.replace("LAYER Metal3", "LAYER Metal4")),
        "pin_missing":      lambda t: t.replace(pin_block(t, "ks_ready").group(0), "\n"),
        "pin_in_keepout":   lambda t: edit_pin(t, "host_req", lambda b: into_keepout(b, height)),
        "supply_missing":   lambda t: t.replace(pin_block(t, "VDD").group(0), "\n"),
        "size_wrong":       lambda t: replace_once(t, f"SIZE {width:g} BY", f"SIZE {width - 10:g} BY"),
        "no_overlap":       lambda t: without_layer(t, "OVERLAP"),
        "overlap_full":     lambda t: re.sub(r"(LAYER OVERLAP ;\n)", f"\\1      RECT 0 0 {width:g} {height:g} ;\n", t),
        "obstruction_gap":  lambda t: without_layer(t, "Metal4"),
        "obstruction_short": lambda t: with_rects(t, "Metal2", [(0, 0, width, notch_y)]),
        "obstruction_whole": lambda t: with_rects(t, "Metal3", [(0, 0, width, height)]),
        "obstruction_into_keepout": lambda t: with_rects(t, "TopMetal2", [
            (0, 0, width, notch_y), (notch_x, notch_y, width, height),
            (notch_x - 0.2, 1400, notch_x + 10, 1401)]),
        "antenna_gate_missing": lambda t: edit_pin(t, "host_req", lambda b: re.sub(r"    ANTENNAGATEAREA [^\n]*\n", "", b)),
        "antenna_diff_missing": lambda t: edit_pin(t, "res_valid", lambda b: re.sub(r"    ANTENNADIFFAREA [^\n]*\n", "", b)),
        "unparsed":         lambda t: replace_once(t, obstruction, "\n  PROPERTY keepout 1 ;" + obstruction),
        "truncated":        lambda t: t[:len(t) // 2],
    }
    os.makedirs(out, exist_ok=True)
    for name, mutate in cases.items():
        text = mutate(base)
        if text == base:
            sys.exit(f"make_cases: {name} left the base unchanged")
        with open(os.path.join(out, f"{name}.lef"), "w") as stream:
            stream.write(text)
    print(f"make_cases: {len(cases)} cases in {out}")


if __name__ == "__main__":
    main()
