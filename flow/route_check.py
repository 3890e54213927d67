# ----------------------------------------------------------------------------
# route_check.py: nets whose routed wires do not join all their pins
# ----------------------------------------------------------------------------
# Run as: openroad -python -no_splash -exit flow/route_check.py DB OUT [NETS]
#
# The ECO's router reads the route stage's wires back. A few clock trunk
# nets, drawn under the double-width rule, can come out of that read-back
# with a pin that their wire no longer reaches and with small pieces of
# metal left on Metal4 and Metal5, while the router reports no fault.
# This script finds such nets on the written database, so that the ECO can
# remove their wires and route them again. For each signal net with a
# wire (or each net named in the file NETS) it joins the wire's segments,
# patches and via enclosures that touch on one layer, and the pin shapes
# of its instance and block terminals, and writes the net to OUT with its
# fault if
#   - its pins are not all on one connected piece ("open"), or
#   - a piece of wire reaches no pin ("floating").
# Minimum area is not judged: the router's patches (RECT entries of a
# wire) are not read by the path iterator that this script uses.
# It judges nothing for sign-off; sign-off's routing check does. It exits
# with status 2 if the database cannot be read or holds no routed net.

import sys
from collections import defaultdict

import odb


class Pieces:
    """Union-find over shape indices."""

    def __init__(self):
        self.parent = []

    def add(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, i):
        while self.parent[i] != i:
            self.parent[i] = self.parent[self.parent[i]]
            i = self.parent[i]
        return i

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[b] = a


def net_faults(net):
    """The faults of one net, as a list of strings."""
    pieces = Pieces()
    kind = []  # 'w' wire, 'p' pin, per piece index
    by_layer = defaultdict(list)  # layer -> [(x0, y0, x1, y1, index)]
    wire = net.getWire()
    path_itr = odb.dbWirePathItr()
    path_itr.begin(wire)
    path = odb.dbWirePath()
    while path_itr.getNextPath(path):
        path_shape = odb.dbWirePathShape()
        while path_itr.getNextShape(path_shape):
            shape = path_shape.shape
            index = pieces.add()
            kind.append("w")
            if shape.isVia():
                via = shape.getTechVia()
                boxes = via.getBoxes() if via else shape.getVia().getBoxes()
                cx, cy = path_shape.point.getX(), path_shape.point.getY()
                for box in boxes:
                    layer = box.getTechLayer()
                    if layer.getType() != "ROUTING":
                        continue
                    by_layer[layer.getName()].append(
                        (box.xMin() + cx, box.yMin() + cy, box.xMax() + cx, box.yMax() + cy, index))
            else:
                by_layer[shape.getTechLayer().getName()].append(
                    (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(), index))
    pins = []
    for iterm in net.getITerms():
        index = pieces.add()
        kind.append("p")
        pins.append((index, iterm.getInst().getName() + "/" + iterm.getMTerm().getName()))
        for layer, rect in iterm.getGeometries():
            by_layer[layer.getName()].append(
                (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax(), index))
    for bterm in net.getBTerms():
        index = pieces.add()
        kind.append("p")
        pins.append((index, bterm.getName()))
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                by_layer[box.getTechLayer().getName()].append(
                    (box.xMin(), box.yMin(), box.xMax(), box.yMax(), index))
    # shapes on one layer that overlap or abut belong to one piece
    for rects in by_layer.values():
        rects.sort()
        active = []
        for rect in rects:
            active = [other for other in active if other[2] >= rect[0]]
            for other in active:
                if other[1] <= rect[3] and rect[1] <= other[3]:
                    pieces.join(other[4], rect[4])
            active.append(rect)
    faults = []
    roots = {pieces.find(index) for index, _ in pins}
    if len(roots) > 1:
        first = pieces.find(pins[0][0])
        apart = [name for index, name in pins if pieces.find(index) != first]
        faults.append("open: %d pieces, %s apart from %s" % (len(roots), " ".join(apart[:4]), pins[0][1]))
    floating = {pieces.find(i) for i in range(len(kind)) if kind[i] == "w"} - roots
    if floating:
        faults.append("floating: %d pieces of wire reach no pin" % len(floating))
    return faults


def main():
    if len(sys.argv) < 3:
        print("usage: route_check.py DB OUT [NETS]", file=sys.stderr)
        sys.exit(2)
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        print("route_check: %s holds no block" % sys.argv[1], file=sys.stderr)
        sys.exit(2)
    block = chip.getBlock()
    if len(sys.argv) > 3:
        with open(sys.argv[3]) as stream:
            names = [line.strip() for line in stream if line.strip()]
        nets = []
        for name in names:
            net = block.findNet(name)
            if net is None:
                print("route_check: net %s not found" % name, file=sys.stderr)
                sys.exit(2)
            nets.append(net)
    else:
        nets = list(block.getNets())
    checked = 0
    faulty = []
    for net in nets:
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        if net.getWire() is None:
            if len(net.getITerms()) + len(net.getBTerms()) > 1:
                faulty.append((net.getName(), ["open: no wire"]))
            continue
        checked += 1
        faults = net_faults(net)
        if faults:
            faulty.append((net.getName(), faults))
    if checked == 0:
        print("route_check: no routed net in %s" % sys.argv[1], file=sys.stderr)
        sys.exit(2)
    with open(sys.argv[2], "w") as stream:
        for name, faults in faulty:
            stream.write("%s\t%s\n" % (name, "; ".join(faults)))
    print("route_check: %d nets checked, %d with faults (%s)" % (checked, len(faulty), sys.argv[2]))
    for name, faults in faulty[:20]:
        print("route_check: %s: %s" % (name, "; ".join(faults)))


main()
