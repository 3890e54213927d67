#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_lef.py: abstract of mra against the pin plan and layout
# ----------------------------------------------------------------------------
# Usage: $PYTHON_EXE scripts/check_lef.py --lef mra.lef --gds mra.gds
# Prints one PASS or FAIL line a check. Exits non-zero on any failure, on a
# statement that it does not parse, or on a missing input.

import argparse
import re
import sys

try:
    import klayout.db as kdb
except ImportError:
    sys.exit("check_lef.py: FAIL no klayout module; run it with $PYTHON_EXE")

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
# Sides follow the interface table of the specification, layers flow/pins.tcl.
KEEPOUT_WIDTH  = 0.15     # share of the outline's width, north-west corner
KEEPOUT_HEIGHT = 0.20     # share of the outline's height
SIDE_LAYERS    = {"west": "Metal3", "east": "Metal3", "north": "Metal2", "south": "Metal2"}
SUPPLY_LAYERS  = ("TopMetal1", "TopMetal2")
SUPPLY_PINS    = {"VDD": "POWER", "VSS": "GROUND"}

# Routing layers and their drawing layer in the kit's GDS map
ROUTING_LAYERS = {
    "Metal1":    (8, 0),
    "Metal2":    (10, 0),
    "Metal3":    (30, 0),
    "Metal4":    (50, 0),
    "Metal5":    (67, 0),
    "TopMetal1": (126, 0),
    "TopMetal2": (134, 0),
}
BOUNDARY = (189, 4)


def bus(name, width):
    return [f"{name}[{index}]" for index in range(width)]


PORT_GROUPS = [
    ("sample bus", "west",
     bus("smp_data", 80) + ["smp_slot"] + bus("smp_time", 40)),
    ("keystream port", "north",
     ["ks_valid", "ks_ready"] + bus("ks_addr", 9) + bus("ks_data", 64)),
    ("host port", "north",
     ["host_req", "host_ack", "host_we"] + bus("host_addr", 12)
     + bus("host_wdata", 32) + bus("host_rdata", 32)),
    ("result port", "east",
     ["res_valid", "res_ready"] + bus("res_data", 64)),
    ("clocks, resets and scan", "south",
     ["core_clk", "smp_clk", "host_clk", "scan_clk", "core_rst_n", "smp_rst_n", "host_rst_n",
      "test_mode", "scan_en"] + bus("scan_in", 8) + bus("scan_out", 8)),
]


# ----------------------------------------------------------------------------
# LEF reader
# ----------------------------------------------------------------------------
class Unparsed(Exception):
    pass


def tokens_of(path):
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.split("#", 1)[0]
            for token in re.findall(r'"[^"]*"|\S+', line):
                yield number, token


class Reader:
    def __init__(self, path):
        self.stream = tokens_of(path)
        self.line = 0

    def next(self, end=False):
        try:
            self.line, token = next(self.stream)
        except StopIteration:
            if end:
                return None
            raise Unparsed("unexpected end of file")
        return token

    def statement(self, first):
        words = [first]
        while words[-1] != ";":
            words.append(self.next())
        return words[1:-1]

    def expect(self, word):
        token = self.next()
        if token != word:
            raise Unparsed(f"line {self.line}: {word} expected, found {token}")


def number(text, reader):
    try:
        return float(text)
    except ValueError:
        raise Unparsed(f"line {reader.line}: number expected, found {text}")


def read_shapes(reader, shapes):
    """LAYER and RECT statements up to END; shapes is a list of (layer, rect)."""
    layer = None
    while True:
        token = reader.next()
        if token == "END":
            return
        words = reader.statement(token)
        if token == "LAYER" and len(words) == 1:
            layer = words[0]
        elif token == "RECT" and len(words) == 4 and layer is not None:
            shapes.append((layer, tuple(number(word, reader) for word in words)))
        else:
            raise Unparsed(f"line {reader.line}: {token} {' '.join(words)}")


def read_lef(path):
    reader = Reader(path)
    macro = None
    while True:
        token = reader.next(end=True)
        if token is None:
            raise Unparsed("no END LIBRARY")
        if token in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            reader.statement(token)
        elif token == "UNITS":
            while reader.next() != "END":
                pass
            reader.expect("UNITS")
        elif token == "MACRO":
            if macro is not None:
                raise Unparsed(f"line {reader.line}: a second MACRO")
            macro = read_macro(reader, reader.next())
        elif token == "END":
            reader.expect("LIBRARY")
            if reader.next(end=True) is not None:
                raise Unparsed(f"line {reader.line}: text after END LIBRARY")
            break
        else:
            raise Unparsed(f"line {reader.line}: {token}")
    if macro is None:
        raise Unparsed("no MACRO")
    return macro


def read_macro(reader, name):
    macro = {"name": name, "pins": {}, "obstructions": []}
    while True:
        token = reader.next()
        if token == "END":
            if reader.next() != name:
                raise Unparsed(f"line {reader.line}: END {name} expected")
            return macro
        if token == "PIN":
            pin = read_pin(reader, reader.next())
            macro["pins"][pin["name"]] = pin
        elif token == "OBS":
            read_shapes(reader, macro["obstructions"])
        else:
            words = reader.statement(token)
            if token == "FOREIGN" and len(words) == 3:
                macro["foreign"] = (words[0], number(words[1], reader), number(words[2], reader))
            elif token == "CLASS" and len(words) == 1:
                macro["class"] = words[0]
            elif token == "SIZE" and len(words) == 3 and words[1] == "BY":
                macro["size"] = (number(words[0], reader), number(words[2], reader))
            elif token == "ORIGIN" and len(words) == 2:
                macro["origin"] = (number(words[0], reader), number(words[1], reader))
            elif token == "SYMMETRY":
                pass
            else:
                raise Unparsed(f"line {reader.line}: {token} {' '.join(words)}")


def read_pin(reader, name):
    pin = {"name": name, "shapes": []}
    while True:
        token = reader.next()
        if token == "END":
            if reader.next() != name:
                raise Unparsed(f"line {reader.line}: END {name} expected")
            return pin
        if token == "PORT":
            read_shapes(reader, pin["shapes"])
            continue
        words = reader.statement(token)
        if token in ("DIRECTION", "USE", "SHAPE", "ANTENNAMODEL") and len(words) == 1:
            pin[token.lower()] = words[0]
        elif token in ("ANTENNAGATEAREA", "ANTENNADIFFAREA") and len(words) == 1:
            pin[token.lower()] = pin.get(token.lower(), 0.0) + number(words[0], reader)
        else:
            raise Unparsed(f"line {reader.line}: {token} {' '.join(words)}")


# ----------------------------------------------------------------------------
# Rectangle areas
# ----------------------------------------------------------------------------
def cells(outline, rects):
    """Cells of the grid that the edges of rects cut the outline into, each
    with whether a rect covers it."""
    xs = sorted({outline[0], outline[2]} | {r[i] for r in rects for i in (0, 2)
                                            if outline[0] < r[i] < outline[2]})
    ys = sorted({outline[1], outline[3]} | {r[i] for r in rects for i in (1, 3)
                                            if outline[1] < r[i] < outline[3]})
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            covered = any(r[0] <= x0 and x1 <= r[2] and r[1] <= y0 and y1 <= r[3] for r in rects)
            yield (x0, y0, x1, y1), covered


def covers(rects, target):
    return all(covered for _cell, covered in cells(target, rects))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def fmt(rect):
    return "(" + ", ".join(f"{value:g}" for value in rect) + ")"


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.failed = 0

    def check(self, ok, item, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {item:<24} {detail}")
        if not ok:
            self.failed += 1


def describe(names, count=4):
    names = list(names)
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


def main():
    parser = argparse.ArgumentParser(description="Check the abstract of mra.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    args = parser.parse_args()

    try:
        macro = read_lef(args.lef)
    except OSError as error:
        sys.exit(f"check_lef: FAIL {error}")
    except Unparsed as error:
        sys.exit(f"check_lef: FAIL unparsed {args.lef}: {error}")

    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        sys.exit(f"check_lef: FAIL {args.gds}: {error}")
    tops = [cell for cell in layout.top_cells() if cell.name == macro["name"]]
    if not tops:
        sys.exit(f"check_lef: FAIL no top cell {macro['name']} in {args.gds}")
    top = tops[0]

    report = Report()

    # Outline
    size = macro.get("size")
    if size is None:
        sys.exit(f"check_lef: FAIL no SIZE in {args.lef}")
    width, height = size
    outline = (0.0, 0.0, width, height)
    box = top.dbbox()
    gds_box = (box.left, box.bottom, box.right, box.top)
    report.check(all(abs(a - b) < 0.0005 for a, b in zip(outline, gds_box))
                 and macro.get("origin", (0.0, 0.0)) == (0.0, 0.0)
                 and macro.get("foreign", ("", 0.0, 0.0))[1:] == (0.0, 0.0)
                 and macro.get("class") == "BLOCK",
                 "outline", f"SIZE {width:g} x {height:g}, class {macro.get('class')}, "
                 f"GDS cell {macro['name']} {fmt(gds_box)}")

    # Pins against the plan
    pins = macro["pins"]
    signals = {name: pin for name, pin in pins.items() if pin.get("use", "SIGNAL") == "SIGNAL"}
    expected = [name for _group, _side, names in PORT_GROUPS for name in names]
    missing = [name for name in expected if name not in signals]
    extra = [name for name in signals if name not in expected]
    report.check(not missing and not extra, "pin list",
                 f"{len(signals)} signal pins, {len(expected)} in the plan"
                 + (f", missing {describe(missing)}" if missing else "")
                 + (f", not in the plan {describe(extra)}" if extra else ""))

    sides = {
        "west":  lambda r: r[0] <= outline[0],
        "east":  lambda r: r[2] >= outline[2],
        "south": lambda r: r[1] <= outline[1],
        "north": lambda r: r[3] >= outline[3],
    }
    wrong_layer = []
    for group, side, names in PORT_GROUPS:
        off = []
        for name in names:
            pin = signals.get(name)
            if pin is None:
                continue
            if not pin["shapes"]:
                off.append(f"{name} without shapes")
                continue
            for layer, rect in pin["shapes"]:
                if not sides[side](rect):
                    off.append(f"{name} at {fmt(rect)}")
                    break
            if any(layer != SIDE_LAYERS[side] for layer, _rect in pin["shapes"]):
                wrong_layer.append(name)
        report.check(not off, f"pins {group}",
                     f"{len(names) - len(off)} of {len(names)} on the {side} edge"
                     + (f"; off: {describe(off, 3)}" if off else ""))
    report.check(not wrong_layer, "pin layers",
                 "west and east on Metal3, north and south on Metal2"
                 + (f"; other layer: {describe(wrong_layer)}" if wrong_layer else ""))

    # Antenna areas: each input names the gate area that its net reaches in
    # the block, under the oxide model, and each output its driver's
    # diffusion area, so that the chip's router can check the wires to them.
    no_gate = [name for name, pin in signals.items() if pin.get("direction") == "INPUT"
               and not (pin.get("antennagatearea", 0.0) > 0.0 and pin.get("antennamodel") == "OXIDE1")]
    no_diff = [name for name, pin in signals.items() if pin.get("direction") == "OUTPUT"
               and not pin.get("antennadiffarea", 0.0) > 0.0]
    inputs = sum(1 for pin in signals.values() if pin.get("direction") == "INPUT")
    outputs = sum(1 for pin in signals.values() if pin.get("direction") == "OUTPUT")
    report.check(not no_gate and not no_diff and inputs + outputs == len(signals), "pin antennas",
                 f"{inputs - len(no_gate)} of {inputs} inputs with a gate area, "
                 f"{outputs - len(no_diff)} of {outputs} outputs with a diffusion area"
                 + (f"; no gate area: {describe(no_gate)}" if no_gate else "")
                 + (f"; no diffusion area: {describe(no_diff)}" if no_diff else "")
                 + (f"; {len(signals) - inputs - outputs} pins neither input nor output"
                    if inputs + outputs != len(signals) else ""))

    supply_problems = []
    for name, use in SUPPLY_PINS.items():
        pin = pins.get(name)
        if pin is None or pin.get("use") != use:
            supply_problems.append(f"{name} missing or not USE {use}")
        elif not pin["shapes"] or any(layer not in SUPPLY_LAYERS for layer, _rect in pin["shapes"]):
            supply_problems.append(f"{name} without shapes or off {' and '.join(SUPPLY_LAYERS)}")
    report.check(not supply_problems, "supply pins",
                 "VDD and VSS on " + " and ".join(SUPPLY_LAYERS)
                 + (f"; {'; '.join(supply_problems)}" if supply_problems else ""))

    # Keep-out: the OVERLAP footprint leaves a rectangle open at the
    # north-west corner, at least the specification's share of the outline.
    obstructions = {}
    for layer, rect in macro["obstructions"]:
        obstructions.setdefault(layer, []).append(rect)
    footprint = obstructions.get("OVERLAP", [])
    outside = [rect for rect in footprint if not (outline[0] <= rect[0] and rect[2] <= outline[2]
                                                  and outline[1] <= rect[1] and rect[3] <= outline[3])]
    uncovered = [cell for cell, covered in cells(outline, footprint) if not covered]
    notch = None
    if uncovered:
        notch = (min(c[0] for c in uncovered), min(c[1] for c in uncovered),
                 max(c[2] for c in uncovered), max(c[3] for c in uncovered))
    keepout = (outline[0], outline[3] - KEEPOUT_HEIGHT * height,
               outline[0] + KEEPOUT_WIDTH * width, outline[3])
    shape_ok = (footprint and not outside and notch is not None
                and not any(covered for _cell, covered in cells(notch, footprint))
                and notch[0] == outline[0] and notch[3] == outline[3]
                and notch[2] >= keepout[2] and notch[1] <= keepout[1])
    report.check(shape_ok, "keep-out footprint",
                 f"{len(footprint)} OVERLAP shapes" +
                 (f", open at the north-west corner {fmt(notch)}" if notch else ", none open")
                 + f", at least {fmt(keepout)} required"
                 + (f"; outside the outline: {describe(map(fmt, outside))}" if outside else ""))
    if not shape_ok or notch is None:
        notch = keepout
    arms = [(outline[0], outline[1], outline[2], notch[1]), (notch[2], notch[1], outline[2], outline[3])]

    # Obstructions over the footprint on every layer that the layout occupies
    occupied = []
    for name, (number, datatype) in ROUTING_LAYERS.items():
        index = layout.find_layer(number, datatype)
        if index is not None and not top.dbbox_per_layer(index).empty():
            occupied.append(name)
    if not occupied:
        sys.exit(f"check_lef: FAIL no routing layer has shapes in {args.gds}")
    open_layers = [layer for layer in occupied
                   if not all(covers(obstructions.get(layer, []), part) for part in arms)]
    report.check(not open_layers, "obstructions",
                 f"{len(occupied)} layers occupied in the GDS ({', '.join(occupied)}), each obstructed "
                 "over the footprint" + (f"; open: {', '.join(open_layers)}" if open_layers else ""))

    in_keepout = [name for name, pin in pins.items()
                  if any(overlaps(rect, notch) for _layer, rect in pin["shapes"])]
    report.check(not in_keepout, "keep-out pins",
                 f"{len(in_keepout)} pins in the keep-out" + (f": {describe(in_keepout)}" if in_keepout else ""))

    # The chip routes to the loop filter over the keep-out, so no obstruction
    # of any layer may enter it.
    entering = [f"{layer} {fmt(rect)}" for layer, rects in obstructions.items() if layer != "OVERLAP"
                for rect in rects if overlaps(rect, notch)]
    layers = [layer for layer in obstructions if layer != "OVERLAP"]
    total = sum(len(obstructions[layer]) for layer in layers)
    report.check(not entering, "keep-out obstructions",
                 f"{len(entering)} of {total} obstructions on {len(layers)} layers enter the keep-out"
                 + (f": {describe(entering, 3)}" if entering else ""))

    # The layout must be empty where the footprint is open.
    dbu = layout.dbu
    region = kdb.Box(round(notch[0] / dbu), round(notch[1] / dbu), round(notch[2] / dbu), round(notch[3] / dbu))
    inner = kdb.Region(region.enlarged(-1, -1))
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY:
            continue
        shapes = kdb.Region(top.begin_shapes_rec_touching(index, region)) & inner
        if shapes.is_empty():
            continue
        # A shape's depth is measured from the keep-out edge that it crosses,
        # the nearer one at the corner.
        depths = []
        for polygon in shapes.each():
            box = polygon.bbox()
            crossed = []
            if box.bottom <= region.bottom + 1:
                crossed.append((box.top - region.bottom, "south"))
            if box.right >= region.right - 1:
                crossed.append((region.right - box.left, "east"))
            depths.append(min(crossed) if crossed else (box.height(), "inside"))
        depth, edge = max(depths)
        found.append((depth, f"{info.layer}/{info.datatype} {depth * dbu:g} um past the {edge} edge"))
    found.sort(reverse=True)
    report.check(not found, "keep-out layout",
                 f"GDS shapes on {len(found)} layers inside the keep-out"
                 + (f": {describe((text for _depth, text in found), 8)}" if found else ""))

    verdict = "PASS" if report.failed == 0 else "FAIL"
    print(f"check_lef: {verdict} {args.lef}, {report.failed} checks failed")
    return 0 if report.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
