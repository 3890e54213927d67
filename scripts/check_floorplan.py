# ----------------------------------------------------------------------------
# check_floorplan.py: floorplan and scan targets of the placed mra
# ----------------------------------------------------------------------------
# Run inside OpenROAD, which provides the odb module:
#   openroad -threads 1 -python -exit scripts/check_floorplan.py -- [options]

import argparse
import math
import os
import re
import sys

try:
    import odb
except ImportError:
    sys.exit("check_floorplan.py: run it with openroad -python, which provides odb")

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# The core is sized from the synthesized netlist, and port buffers, tie cells
# and buffer removal change the cell area at global placement by a few
# percent. 2 points is about 7% of the standard-cell area, which a core sized
# from another netlist or by hand will exceed.
UTILIZATION_TARGET    = 53.0     # percent of the core outside the keep-out
UTILIZATION_TOLERANCE = 2.0      # percentage points

KEEPOUT_WIDTH         = 0.15     # share of die width, north-west corner
KEEPOUT_HEIGHT        = 0.20     # share of die height
MACRO_GAP_MIN         = 1.0      # um between any two macro outlines
PIN_FRONT_MIN         = 20.0     # um, a few rows of cells beyond the 5 um halo
SMP_CLK_SPAN          = 0.25     # western share of the south edge
CHAIN_COUNT           = 8
CHAIN_LENGTH_MAX      = 1000
SIGNAL_LAYERS         = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
FUNCTIONAL_CLOCKS     = ["core_clk", "smp_clk", "host_clk"]
SCAN_CLOCK            = "scan_clk"

DEFAULT_ODB    = "build/flow/results/ihp-sg13g2/mra/base/3_3_place_gp.odb"
DEFAULT_CONFIG = "flow/config.mk"

# Orientation of each SRAM, with its pins (bottom edge in R0) toward logic or
# toward the partner across a shared channel.
MACROS = [
    ("u_cir0", "RM_IHPSG13_2P_256x32_c2_bm_bist", "MX"),
    ("u_cir1", "RM_IHPSG13_2P_256x32_c2_bm_bist", "R0"),
    ("u_cir2", "RM_IHPSG13_2P_256x32_c2_bm_bist", "MX"),
    ("u_cir3", "RM_IHPSG13_2P_256x32_c2_bm_bist", "R0"),
    ("u_ks0",  "RM_IHPSG13_1P_256x64_c2_bm_bist", "R0"),
    ("u_ks1",  "RM_IHPSG13_1P_256x64_c2_bm_bist", "MX"),
    ("u_ctx",  "RM_IHPSG13_1P_64x64_c2_bm_bist",  "R0"),
]


def bus(name, width):
    return [f"{name}[{index}]" for index in range(width)]


# Port groups: side, extra rule, ports
PORT_GROUPS = [
    ("sample bus", "west", "lower half",
     bus("smp_data", 80) + ["smp_slot"] + bus("smp_time", 40)),
    ("sample clock", "south", "western quarter", ["smp_clk"]),
    ("keystream port", "north", "east of the keep-out",
     ["ks_valid", "ks_ready"] + bus("ks_addr", 9) + bus("ks_data", 64)),
    ("host port", "north", "east of the keep-out",
     ["host_req", "host_ack", "host_we"] + bus("host_addr", 12)
     + bus("host_wdata", 32) + bus("host_rdata", 32)),
    ("result port", "east", None,
     ["res_valid", "res_ready"] + bus("res_data", 64)),
    ("clocks, resets and scan", "south", None,
     ["core_clk", "host_clk", "scan_clk", "core_rst_n", "smp_rst_n", "host_rst_n",
      "test_mode", "scan_en"] + bus("scan_in", 8) + bus("scan_out", 8)),
]

SUPPLY = ("POWER", "GROUND")
PLACED = ("PLACED", "FIRM", "FIXED", "LOCKED", "COVER")


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.items = []

    def add(self, verdict, name, text):
        self.items.append((verdict, name, text))
        print(f"{verdict:<11} {name:<34} {text}", flush=True)

    def check(self, passed, name, text):
        self.add("PASS" if passed else "FAIL", name, text)

    def fail(self, name, text):
        self.add("FAIL", name, text)

    def not_checked(self, name, text):
        self.add("NOT CHECKED", name, text)

    def summary(self):
        counts = {}
        for verdict, _name, _text in self.items:
            counts[verdict] = counts.get(verdict, 0) + 1
        failed = counts.get("FAIL", 0)
        skipped = counts.get("NOT CHECKED", 0)
        print(f"check_floorplan: {len(self.items)} items, {counts.get('PASS', 0)} passed, "
              f"{failed} failed, {skipped} not checked")
        if not self.items:
            print("check_floorplan: FAIL, nothing was checked")
            return 1
        if failed:
            print("check_floorplan: FAIL")
        elif skipped:
            print(f"check_floorplan: PASS, {skipped} items not checked")
        else:
            print("check_floorplan: PASS")
        return 1 if failed else 0


def section(report, name, function, *args):
    """Run one group of items. A crash fails the group instead of skipping it."""
    try:
        function(report, *args)
    except Exception as error:
        report.fail(name, f"could not be checked: {type(error).__name__}: {error}")


# ----------------------------------------------------------------------------
# Geometry in database units
# ----------------------------------------------------------------------------
def box_of(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def area(box):
    return max(0, box[2] - box[0]) * max(0, box[3] - box[1])


def intersection(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def subtract(region, cutter):
    """Pieces of box region not covered by box cutter."""
    if not overlaps(region, cutter):
        return [region]
    x0, y0, x1, y1 = region
    cx0, cy0, cx1, cy1 = intersection(region, cutter)
    pieces = [(x0, y0, x1, cy0), (x0, cy1, x1, y1), (x0, cy0, cx0, cy1), (cx1, cy0, x1, cy1)]
    return [piece for piece in pieces if area(piece) > 0]


def uncovered(region, cutters):
    pieces = [region]
    for cutter in cutters:
        pieces = [rest for piece in pieces for rest in subtract(piece, cutter)]
    return pieces


def gap(a, b):
    """Distance between two outlines, negative where they overlap."""
    if overlaps(a, b):
        return -1.0
    dx = max(b[0] - a[2], a[0] - b[2], 0)
    dy = max(b[1] - a[3], a[1] - b[3], 0)
    return math.hypot(dx, dy)


# ----------------------------------------------------------------------------
# Design context
# ----------------------------------------------------------------------------
class Context:
    def __init__(self, block, tech):
        self.block = block
        self.tech = tech
        self.dbu = tech.getDbUnitsPerMicron()
        self.die = box_of(block.getDieArea())
        self.core = box_of(block.getCoreArea())
        width = self.die[2] - self.die[0]
        height = self.die[3] - self.die[1]
        self.keepout = (self.die[0], self.die[3] - KEEPOUT_HEIGHT * height,
                        self.die[0] + KEEPOUT_WIDTH * width, self.die[3])
        self.shapes = None
        self.levels = {}
        for layer in tech.getLayers():
            if layer.getType() == "ROUTING":
                self.levels[layer.getName()] = layer.getRoutingLevel()

    def net_shapes(self):
        """(net, layer names, box) of every routed and special wire and via."""
        if self.shapes is None:
            self.shapes = []
            for net in self.block.getNets():
                wire = net.getWire()
                if wire is not None:
                    for layers, box in wire_shapes(wire):
                        self.shapes.append((net, layers, box))
                for swire in net.getSWires():
                    for sbox in swire.getWires():
                        self.shapes.append((net, sbox_layers(sbox), box_of(sbox)))
        return self.shapes

    def um(self, value):
        return value / self.dbu

    def um2(self, value):
        return value / (self.dbu * self.dbu)

    def box_um(self, box):
        return "({:.2f} {:.2f} {:.2f} {:.2f})".format(*[self.um(value) for value in box])

    def signal_levels(self):
        missing = [name for name in SIGNAL_LAYERS if name not in self.levels]
        if missing:
            raise LookupError(f"layers {' '.join(missing)} are not in the technology")
        return {self.levels[name] for name in SIGNAL_LAYERS}


# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
NOT_COUNTED = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP")


def check_utilization(report, context, odb_name):
    cell_area = 0
    cell_count = 0
    macro_area = 0
    for inst in context.block.getInsts():
        master = inst.getMaster()
        size = master.getWidth() * master.getHeight()
        if master.isBlock():
            macro_area += size
        elif not any(str(master.getType()).startswith(kind) for kind in NOT_COUNTED):
            cell_area += size
            cell_count += 1

    core_area = area(context.core)
    free_area = core_area - area(intersection(context.core, context.keepout))
    if free_area <= 0:
        report.fail("utilization", "core area outside the keep-out is empty")
        return
    utilization = 100.0 * (cell_area + macro_area) / free_area
    low = UTILIZATION_TARGET - UTILIZATION_TOLERANCE
    high = UTILIZATION_TARGET + UTILIZATION_TOLERANCE
    report.check(low <= utilization <= high, "utilization",
                 f"{utilization:.1f}% in {odb_name} (target {UTILIZATION_TARGET:.0f}% "
                 f"+-{UTILIZATION_TOLERANCE:.0f} points): {cell_count} cells "
                 f"{context.um2(cell_area):,.0f} um2 + macros {context.um2(macro_area):,.0f} um2 "
                 f"over {context.um2(free_area):,.0f} um2")


# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------
def wire_shapes(wire):
    """(layer names, box) of every segment and via of a routed net."""
    shapes = []
    path_iterator = odb.dbWirePathItr()
    path_iterator.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while path_iterator.getNextPath(path):
        while path_iterator.getNextShape(shape):
            item = shape.shape
            box = (item.xMin(), item.yMin(), item.xMax(), item.yMax())
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                layers = [via.getBottomLayer().getName(), via.getTopLayer().getName()]
            else:
                layers = [item.getTechLayer().getName()]
            shapes.append((layers, box))
    return shapes


def sbox_layers(sbox):
    if sbox.isVia():
        via = sbox.getTechVia() or sbox.getBlockVia()
        return [via.getBottomLayer().getName(), via.getTopLayer().getName()]
    return [sbox.getTechLayer().getName()]


def describe(found, limit=4):
    names = sorted(found)
    text = ", ".join(names[:limit])
    if len(names) > limit:
        text += f" and {len(names) - limit} more"
    return text


def check_keepout(report, context):
    keepout = context.keepout
    print(f"check_floorplan: keep-out {context.box_um(keepout)} um, "
          f"{KEEPOUT_WIDTH:.0%} of die width by {KEEPOUT_HEIGHT:.0%} of die height")

    # Instances and rows
    inside = [inst.getName() for inst in context.block.getInsts()
              if inst.getPlacementStatus() in PLACED and overlaps(box_of(inst.getBBox()), keepout)]
    report.check(not inside, "keep-out instances",
                 f"{len(inside)} placed instances overlap" + (f": {describe(inside)}" if inside else ""))

    rows = [row.getName() for row in context.block.getRows() if overlaps(box_of(row.getBBox()), keepout)]
    report.check(not rows, "keep-out rows",
                 f"{len(rows)} placement rows overlap" + (f": {describe(rows)}" if rows else ""))

    # Wires, vias and supply shapes
    found = {"signal": {}, "supply": {}}
    counts = {"signal": 0, "supply": 0}
    totals = {"signal": 0, "supply": 0}
    for net, layers, box in context.net_shapes():
        kind = "supply" if net.getSigType() in SUPPLY else "signal"
        totals[kind] += 1
        if overlaps(box, keepout):
            counts[kind] += 1
            for layer in layers:
                found[kind].setdefault(layer, set()).add(net.getName())
    for kind, name in (("signal", "keep-out signal wires"), ("supply", "keep-out supply shapes")):
        nets = set().union(*found[kind].values()) if found[kind] else set()
        text = "; ".join(f"{layer} {describe(names, 2)}" for layer, names in sorted(found[kind].items()))
        report.check(not nets, name, f"{counts[kind]} of {totals[kind]:,} shapes overlap, on {len(nets)} nets"
                     + (f" ({text})" if text else ""))

    # Block pins, signal and supply
    pins = set()
    for bterm in context.block.getBTerms():
        for bpin in bterm.getBPins():
            for pin_box in bpin.getBoxes():
                if overlaps(box_of(pin_box), keepout):
                    pins.add(bterm.getName())
    report.check(not pins, "keep-out pins",
                 f"{len(pins)} ports overlap" + (f": {describe(pins)}" if pins else ""))

    fills = [fill for fill in context.block.getFills() if overlaps(box_of(fill.getRect()), keepout)]
    report.check(not fills, "keep-out fill", f"{len(fills)} fill shapes overlap")

    # Placement blockage over the core part
    blocked = intersection(context.core, keepout)
    hard = [box_of(blockage.getBBox()) for blockage in context.block.getBlockages()
            if blockage.getInstance() is None and not blockage.isSoft()
            and blockage.getMaxDensity() == 0]
    open_area = sum(area(piece) for piece in uncovered(blocked, hard)) if area(blocked) > 0 else 0
    share = 100.0 * (1 - open_area / area(blocked)) if area(blocked) > 0 else 100.0
    report.check(open_area == 0, "keep-out placement blockage",
                 f"hard blockages cover {share:.1f}% of the keep-out inside the core "
                 f"({context.um2(open_area):,.1f} um2 open)")

    # Routing obstruction on every routing layer
    obstructions = {}
    for obstruction in context.block.getObstructions():
        if obstruction.getInstance() is not None or obstruction.isFillObstruction() \
                or obstruction.isExceptPGNetsObstruction() or obstruction.isSlotObstruction():
            continue
        box = obstruction.getBBox()
        layer = box.getTechLayer()
        if layer is not None:
            obstructions.setdefault(layer.getName(), []).append(box_of(box))
    for name in sorted(context.levels, key=context.levels.get):
        open_area = sum(area(piece) for piece in uncovered(keepout, obstructions.get(name, [])))
        share = 100.0 * (1 - open_area / area(keepout))
        report.check(open_area == 0, f"keep-out obstruction {name}",
                     f"{share:.1f}% of the keep-out covered ({context.um2(open_area):,.1f} um2 open)")


# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
def sides_touched(context, box):
    die = context.die
    sides = set()
    if box[0] <= die[0]:
        sides.add("west")
    if box[2] >= die[2]:
        sides.add("east")
    if box[1] <= die[1]:
        sides.add("south")
    if box[3] >= die[3]:
        sides.add("north")
    return sides


def rule_holds(context, rule, box):
    die = context.die
    if rule == "lower half":
        return box[3] <= 0.5 * (die[1] + die[3])
    if rule == "western quarter":
        return box[2] <= die[0] + SMP_CLK_SPAN * (die[2] - die[0])
    if rule == "east of the keep-out":
        return box[0] >= context.keepout[2]
    return True


def check_pins(report, context):
    levels = context.signal_levels()
    bterms = {bterm.getName(): bterm for bterm in context.block.getBTerms()
              if bterm.getSigType() not in SUPPLY}

    expected = [name for _group, _side, _rule, names in PORT_GROUPS for name in names]
    missing = [name for name in expected if name not in bterms]
    extra = [name for name in bterms if name not in expected]
    report.check(not missing and not extra, "pin list",
                 f"{len(bterms)} signal ports, {len(expected)} expected"
                 + (f", missing {describe(missing)}" if missing else "")
                 + (f", not in any group {describe(extra)}" if extra else ""))

    wrong_layer = set()
    for group, side, rule, names in PORT_GROUPS:
        wrong = []
        span = []
        for name in names:
            bterm = bterms.get(name)
            if bterm is None:
                continue
            boxes = []
            for bpin in bterm.getBPins():
                if bpin.getPlacementStatus() not in PLACED:
                    continue
                for pin_box in bpin.getBoxes():
                    layer = pin_box.getTechLayer()
                    if layer is None or context.levels.get(layer.getName()) not in levels:
                        wrong_layer.add(name)
                    boxes.append(box_of(pin_box))
            if not boxes:
                wrong.append(f"{name} unplaced")
                continue
            for box in boxes:
                if side not in sides_touched(context, box) or not rule_holds(context, rule, box):
                    wrong.append(f"{name} at {context.box_um(box)}")
                    break
                span.append(box)
        where = f"{side} edge" + (f", {rule}" if rule else "")
        extent = ""
        if span:
            if side in ("west", "east"):
                extent = f", y {context.um(min(b[1] for b in span)):.1f} to {context.um(max(b[3] for b in span)):.1f} um"
            else:
                extent = f", x {context.um(min(b[0] for b in span)):.1f} to {context.um(max(b[2] for b in span)):.1f} um"
        present = len([name for name in names if name in bterms])
        report.check(not wrong and present == len(names), f"pins {group}",
                     f"{present - len(wrong)} of {len(names)} on the {where}{extent}"
                     + (f"; off: {describe(wrong, 3)}" if wrong else ""))

    report.check(not wrong_layer, "pin layers",
                 f"{len(wrong_layer)} ports with a shape outside {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}"
                 + (f": {describe(wrong_layer)}" if wrong_layer else ""))


# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
OPPOSITE = {"north": "south", "south": "north", "east": "west", "west": "east"}


def pin_edge(inst):
    """Edge of the instance outline that every signal pin touches."""
    box = box_of(inst.getBBox())
    edges = set()
    for iterm in inst.getITerms():
        if iterm.getSigType() in SUPPLY:
            continue
        pin = box_of(iterm.getBBox())
        touched = set()
        if pin[1] <= box[1]:
            touched.add("south")
        if pin[3] >= box[3]:
            touched.add("north")
        if pin[0] <= box[0]:
            touched.add("west")
        if pin[2] >= box[2]:
            touched.add("east")
        if not touched:
            return None, None
        edges |= touched
    if len(edges) != 1:
        return None, None
    edge = edges.pop()
    pins = [box_of(iterm.getBBox()) for iterm in inst.getITerms() if iterm.getSigType() not in SUPPLY]
    if edge in ("north", "south"):
        return edge, (min(p[0] for p in pins), max(p[2] for p in pins))
    return edge, (min(p[1] for p in pins), max(p[3] for p in pins))


def front(context, box, edge, span, others):
    """Open distance from a pin edge to the first outline, keep-out or core
    edge in front of it, over the span of the pins, and what that is."""
    if edge == "north":
        start, limit, sign = box[3], context.core[3], 1
        reach = (span[0], start, span[1], limit)
        near = lambda other: other[1]
    elif edge == "south":
        start, limit, sign = box[1], context.core[1], -1
        reach = (span[0], limit, span[1], start)
        near = lambda other: other[3]
    elif edge == "east":
        start, limit, sign = box[2], context.core[2], 1
        reach = (start, span[0], limit, span[1])
        near = lambda other: other[0]
    else:
        start, limit, sign = box[0], context.core[0], -1
        reach = (limit, span[0], start, span[1])
        near = lambda other: other[2]

    best = (max(0, sign * (limit - start)), "core edge")
    for name, other in others + [("keep-out", context.keepout)]:
        if overlaps(reach, other):
            distance = max(0, sign * (near(other) - start))
            if distance < best[0]:
                best = (distance, name)
    return best


def check_macros(report, context):
    found = {}
    blocks = [inst for inst in context.block.getInsts() if inst.getMaster().isBlock()]
    for name, master, _orient in MACROS:
        pattern = re.compile(rf"(^|[./]){name}([./]|$)")
        matches = [inst for inst in blocks if pattern.search(inst.getName())]
        if len(matches) != 1:
            report.fail(f"macro {name}", f"{len(matches)} block instances match, one expected")
            continue
        found[name] = matches[0]
    unexpected = [inst.getName() for inst in blocks if inst not in found.values()]
    report.check(len(blocks) == len(MACROS) and not unexpected, "macro list",
                 f"{len(blocks)} block instances, {len(MACROS)} expected"
                 + (f", unexpected {describe(unexpected)}" if unexpected else ""))

    # Orientation and what the pins face
    edges = {}
    for name, inst in found.items():
        edges[name] = pin_edge(inst)
    for name, master, orient in MACROS:
        inst = found.get(name)
        if inst is None:
            continue
        actual = str(inst.getOrient())
        problems = []
        if inst.getMaster().getName() != master:
            problems.append(f"master {inst.getMaster().getName()}, {master} expected")
        if inst.getPlacementStatus() not in PLACED:
            problems.append("not placed")
        if actual != orient:
            problems.append(f"{orient} expected")
        edge, span = edges[name]
        if edge is None:
            report.fail(f"macro {name}", f"{actual}, signal pins not on one edge of the outline")
            continue
        box = box_of(inst.getBBox())
        others = [(other, box_of(found[other].getBBox())) for other in found if other != name]
        distance, obstacle = front(context, box, edge, span, others)
        if obstacle in found and edges[obstacle][0] == OPPOSITE[edge]:
            faces = f"a shared channel with {obstacle}, {context.um(distance):.1f} um"
        elif obstacle in found:
            faces = f"logic, {context.um(distance):.1f} um to the back of {obstacle}"
        else:
            faces = f"logic, {context.um(distance):.1f} um to the {obstacle}"
        if context.um(distance) < PIN_FRONT_MIN:
            problems.append(f"under {PIN_FRONT_MIN:.0f} um open in front of the pins")
        report.check(not problems, f"macro {name}",
                     f"{actual} at ({context.um(box[0]):.2f} {context.um(box[1]):.2f}), "
                     f"pins on its {edge} edge facing {faces}"
                     + (f"; {'; '.join(problems)}" if problems else ""))

    # Gaps between outlines
    names = sorted(found)
    pairs = []
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            distance = gap(box_of(found[first].getBBox()), box_of(found[second].getBBox()))
            pairs.append((distance, first, second))
    if len(pairs) == 0:
        report.fail("macro gaps", "fewer than two macros found")
        return
    pairs.sort()
    close = [f"{first}-{second} {'overlap' if distance < 0 else f'{context.um(distance):.2f} um'}"
             for distance, first, second in pairs if distance < MACRO_GAP_MIN * context.dbu]
    distance, first, second = pairs[0]
    smallest = "overlap" if distance < 0 else f"{context.um(distance):.2f} um"
    report.check(not close, "macro gaps",
                 f"smallest {smallest} ({first}, {second}), at least {MACRO_GAP_MIN:.0f} um required"
                 + (f"; under: {', '.join(close)}" if close else ""))


# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
def read_make_variables(path, names):
    values = {}
    assignment = re.compile(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*(?:#.*)?$")
    with open(path) as config:
        for line in config:
            match = assignment.match(line)
            if match and match.group(1) in names:
                values[match.group(1)] = match.group(2)
    return values


def check_routing(report, context, config_path):
    levels = context.signal_levels()
    top = max(levels)

    names = ["MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"]
    if not os.path.isfile(config_path):
        report.fail("routing layers in the flow", f"{config_path} not found")
    else:
        values = read_make_variables(config_path, names)
        problems = []
        for name in names:
            value = values.get(name)
            if value is None:
                problems.append(f"{name} not set")
            elif context.levels.get(value) not in levels:
                problems.append(f"{name} = {value} is outside {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}")
        if not problems and context.levels[values[names[0]]] > context.levels[values[names[1]]]:
            problems.append("range is empty")
        report.check(not problems, "routing layers in the flow",
                     f"{config_path}: {values.get(names[0], '-')} to {values.get(names[1], '-')}"
                     + (f"; {'; '.join(problems)}" if problems else ""))

    # Range the database keeps for the routers
    by_level = {level: name for name, level in context.levels.items()}
    block = context.block
    ranges = [("signal", block.getMinRoutingLayer(), block.getMaxRoutingLayer()),
              ("clock", block.getMinLayerForClock(), block.getMaxLayerForClock())]
    problems = []
    text = []
    for kind, low, high in ranges:
        if high is None or high <= 0:
            text.append(f"{kind} not set")
            if kind == "signal":
                problems.append("no signal range in the database")
            continue
        text.append(f"{kind} {by_level.get(low, low)} to {by_level.get(high, high)}")
        if high > top:
            problems.append(f"{kind} range reaches {by_level.get(high, high)}")
    report.check(not problems, "routing layers in the database",
                 ", ".join(text) + (f"; {'; '.join(problems)}" if problems else ""))

    # Signal wires above the top signal layer
    above = {}
    shapes = 0
    for net, layers, _box in context.net_shapes():
        if net.getSigType() in SUPPLY:
            continue
        shapes += 1
        for layer in layers:
            if context.levels.get(layer, 0) > top:
                above.setdefault(layer, set()).add(net.getName())
    nets = set().union(*above.values()) if above else set()
    text = "; ".join(f"{layer} {describe(names, 3)}" for layer, names in sorted(above.items()))
    report.check(not nets, f"signal wires above {SIGNAL_LAYERS[-1]}",
                 f"{len(nets)} nets, of {shapes} signal wire and via shapes"
                 + (f" ({text})" if text else ""))


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
class Netlist:
    """Cell roles by pin names, and walks through buffers."""

    def __init__(self, block):
        self.block = block
        self.roles = {}
        self.root_cache = {}

    def role(self, master):
        name = master.getName()
        if name not in self.roles:
            pins = {}
            for mterm in master.getMTerms():
                if mterm.getSigType() in SUPPLY:
                    continue
                pins[mterm.getName()] = str(mterm.getIoType())
            inputs = [pin for pin, kind in pins.items() if kind == "INPUT"]
            outputs = [pin for pin, kind in pins.items() if kind == "OUTPUT"]
            if master.isBlock():
                role = "block"
            elif {"SCD", "SCE", "CLK"} <= set(pins):
                role = "scan flop"
            elif "CLK" in pins and "GCLK" in pins:
                role = "clock gate"
            elif "CLK" in pins or "GATE" in pins:
                role = "sequential"
            elif {"A0", "A1", "S"} <= set(inputs) and len(inputs) == 3 and len(outputs) == 1:
                role = "mux"
            elif len(inputs) == 1 and len(outputs) == 1:
                role = "buffer"
            else:
                role = "logic"
            self.roles[name] = role
        return self.roles[name]

    def inst_role(self, inst):
        return self.role(inst.getMaster())

    def output_nets(self, inst):
        return [iterm.getNet() for iterm in inst.getITerms()
                if iterm.isOutputSignal() and iterm.getNet() is not None]

    def scan_targets(self, net):
        """Scan inputs and scan_out ports reached from a net through buffers."""
        targets = []
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop()
            if current.getId() in seen:
                continue
            seen.add(current.getId())
            for bterm in current.getBTerms():
                if str(bterm.getIoType()) == "OUTPUT" and bterm.getName().startswith("scan_out["):
                    targets.append(("port", bterm.getName()))
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                role = self.inst_role(inst)
                if role == "scan flop" and iterm.getMTerm().getName() == "SCD":
                    targets.append(("flop", inst))
                elif role == "buffer":
                    queue.extend(self.output_nets(inst))
        return targets

    def clock_roots(self, net, depth=0):
        """Ports that reach a clock net through buffers, clock gates and
        muxes; any other driver is named as a root itself."""
        if net is None:
            return {"unconnected"}
        key = net.getId()
        if key in self.root_cache:
            return self.root_cache[key]
        if depth > 64:
            return {f"{net.getName()} (too deep)"}
        roots = set()
        for bterm in net.getBTerms():
            if str(bterm.getIoType()) == "INPUT":
                roots.add(bterm.getName())
        for iterm in net.getITerms():
            if not iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            role = self.inst_role(inst)
            if role == "buffer":
                follow = [other for other in inst.getITerms() if other.isInputSignal()]
            elif role == "clock gate":
                follow = [inst.findITerm("CLK")]
            elif role == "mux":
                follow = [inst.findITerm("A0"), inst.findITerm("A1")]
            else:
                roots.add(f"{inst.getName()}/{iterm.getMTerm().getName()}")
                continue
            for other in follow:
                roots |= self.clock_roots(other.getNet(), depth + 1)
        if not roots:
            roots.add("undriven")
        self.root_cache[key] = roots
        return roots

    def clock_domain(self, flop):
        roots = self.clock_roots(flop.findITerm("CLK").getNet())
        functional = sorted(roots - {SCAN_CLOCK})
        if len(functional) == 1:
            return functional[0]
        return "+".join(functional) if functional else "scan_clk only"


def trace_chain(netlist, block, index):
    """Flops of one chain in shift order, or the reason it breaks."""
    source = block.findBTerm(f"scan_in[{index}]")
    sink = f"scan_out[{index}]"
    if source is None or block.findBTerm(sink) is None:
        return None, "port missing"
    net = source.getNet()
    if net is None:
        return [], f"not stitched: scan_in[{index}] has no net"
    flops = []
    seen = set()
    while True:
        targets = netlist.scan_targets(net)
        if not targets and not flops:
            return flops, f"not stitched: scan_in[{index}] reaches no scan input"
        if not targets:
            return flops, f"broken after {flops[-1].getName()}: no scan input or scan_out follows"
        if len(targets) > 1:
            names = [target[1] if target[0] == "port" else target[1].getName() for target in targets]
            where = flops[-1].getName() if flops else f"scan_in[{index}]"
            return flops, f"forks after {where} into {describe(names, 3)}"
        kind, target = targets[0]
        if kind == "port":
            if target != sink:
                return flops, f"ends at {target}, not {sink}"
            return flops, None
        if target.getId() in seen:
            return flops, f"loops at {target.getName()}"
        seen.add(target.getId())
        flops.append(target)
        # Either output of a flop may carry the chain, so both are followed.
        following = [output for output in netlist.output_nets(target) if netlist.scan_targets(output)]
        if len(following) > 1:
            return flops, f"forks after {target.getName()} on both outputs"
        if not following:
            return flops, f"broken after {target.getName()}: no scan input or scan_out follows"
        net = following[0]


def is_stitched(netlist, block):
    for index in range(CHAIN_COUNT):
        source = block.findBTerm(f"scan_in[{index}]")
        if source is not None and source.getNet() is not None:
            if any(kind == "flop" for kind, _ in netlist.scan_targets(source.getNet())):
                return True
    return False


def check_scan(report, context, unstitched):
    block = context.block
    netlist = Netlist(block)
    scan_flops = [inst for inst in block.getInsts() if netlist.inst_role(inst) == "scan flop"]
    plain_flops = [inst for inst in block.getInsts() if netlist.inst_role(inst) == "sequential"]

    if unstitched:
        if is_stitched(netlist, block):
            report.fail("scan chains", "--unstitched was given, but scan_in ports reach scan flops")
            return
        for index in range(CHAIN_COUNT):
            report.not_checked(f"scan chain {index}", "database from before scan stitching (--unstitched)")
        report.not_checked("scan flops off the chains",
                           f"{len(scan_flops)} scan flops, {len(plain_flops)} other sequential cells")
        return

    on_chain = set()
    for index in range(CHAIN_COUNT):
        name = f"scan chain {index}"
        flops, problem = trace_chain(netlist, block, index)
        if flops is None:
            report.fail(name, problem)
            continue
        on_chain.update(flop.getId() for flop in flops)
        domains = {}
        for flop in flops:
            domain = netlist.clock_domain(flop)
            domains[domain] = domains.get(domain, 0) + 1
        spread = ", ".join(f"{domain} {count}" for domain, count in sorted(domains.items()))
        problems = []
        if problem:
            problems.append(problem)
        if len(flops) > CHAIN_LENGTH_MAX:
            problems.append(f"over {CHAIN_LENGTH_MAX} flops")
        if len(domains) > 1:
            problems.append("crosses clock domains")
        elif domains and next(iter(domains)) not in FUNCTIONAL_CLOCKS:
            problems.append("clock root is not a functional clock port")
        report.check(not problems, name,
                     f"scan_in[{index}] to scan_out[{index}], {len(flops)} flops"
                     + (f" ({spread})" if spread else "")
                     + (f"; {'; '.join(problems)}" if problems else ""))

    off_chain = [flop.getName() for flop in scan_flops if flop.getId() not in on_chain]
    report.check(scan_flops and not off_chain, "scan flops off the chains",
                 f"{len(off_chain)} of {len(scan_flops)} scan flops on no chain"
                 f", {len(plain_flops)} other sequential cells"
                 + (f": {describe(off_chain, 3)}" if off_chain else ""))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    arguments = sys.argv[1:]
    if arguments and arguments[0] == "--":
        arguments = arguments[1:]
    parser = argparse.ArgumentParser(prog="check_floorplan.py",
                                     description="Floorplan and scan targets of the placed mra.")
    parser.add_argument("--odb", default=DEFAULT_ODB, help=f"database (default {DEFAULT_ODB})")
    parser.add_argument("--config", default=DEFAULT_CONFIG, help=f"flow settings (default {DEFAULT_CONFIG})")
    parser.add_argument("--unstitched", action="store_true",
                        help="the database is from before scan stitching; chains are not checked")
    options = parser.parse_args(arguments)

    report = Report()
    print(f"check_floorplan: {options.odb}")
    if not os.path.isfile(options.odb):
        report.fail("database", f"{options.odb} not found")
        return report.summary()

    database = odb.dbDatabase.create()
    try:
        odb.read_db(database, options.odb)
    except Exception as error:
        report.fail("database", f"{options.odb} could not be read: {error}")
        return report.summary()
    chip = database.getChip()
    block = chip.getBlock() if chip is not None else None
    if block is None or database.getTech() is None:
        report.fail("database", f"{options.odb} holds no block")
        return report.summary()
    if area(box_of(block.getDieArea())) == 0 or area(box_of(block.getCoreArea())) == 0:
        report.fail("database", f"{options.odb} has no die or core area")
        return report.summary()

    context = Context(block, database.getTech())
    print(f"check_floorplan: die {context.box_um(context.die)} um, core {context.box_um(context.core)} um")

    section(report, "utilization", check_utilization, context, os.path.basename(options.odb))
    section(report, "keep-out", check_keepout, context)
    section(report, "pins", check_pins, context)
    section(report, "macros", check_macros, context)
    section(report, "routing layers", check_routing, context, options.config)
    section(report, "scan chains", check_scan, context, options.unstitched)
    return report.summary()


if __name__ == "__main__":
    sys.exit(main())
