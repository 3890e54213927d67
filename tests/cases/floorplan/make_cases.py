# ----------------------------------------------------------------------------
# make_cases.py: bad floorplans for check_floorplan.py by mutation
# ----------------------------------------------------------------------------
# Run inside OpenROAD:
#   openroad -threads 1 -python -exit tests/cases/floorplan/make_cases.py -- \
#       --odb BASE.odb --out DIR [--config flow/config.mk] [CASE ...]
# Each case reads the base database afresh, breaks one rule and writes
# DIR/CASE.odb, so that the databases never enter the repository.

import argparse
import os
import re
import sys

import odb

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
import check_floorplan as checker


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
def um(block, value):
    return int(round(value * block.getDbUnitsPerMicron()))


def die_of(block):
    return checker.box_of(block.getDieArea())


def keepout_of(block):
    die = die_of(block)
    width = die[2] - die[0]
    height = die[3] - die[1]
    return (die[0], int(die[3] - checker.KEEPOUT_HEIGHT * height),
            int(die[0] + checker.KEEPOUT_WIDTH * width), die[3])


def layer(block, name):
    found = block.getTech().findLayer(name)
    if found is None:
        raise LookupError(f"layer {name} not in the technology")
    return found


def move_pin(block, port, layer_name, box):
    bterm = block.findBTerm(port)
    if bterm is None:
        raise LookupError(f"port {port} not found")
    for bpin in list(bterm.getBPins()):
        odb.dbBPin.destroy(bpin)
    bpin = odb.dbBPin.create(bterm)
    odb.dbBox.create(bpin, layer(block, layer_name), *box)
    bpin.setPlacementStatus("FIRM")


def pin_box(block, port):
    bterm = block.findBTerm(port)
    box = bterm.getBPins()[0].getBoxes()[0]
    return box.getTechLayer().getName(), checker.box_of(box)


def macro(block, name):
    pattern = re.compile(rf"(^|[./]){name}([./]|$)")
    found = [inst for inst in block.getInsts() if inst.getMaster().isBlock() and pattern.search(inst.getName())]
    if len(found) != 1:
        raise LookupError(f"{len(found)} macros match {name}")
    return found[0]


def signal_net(block):
    for name in ("host_req", "ks_valid", "res_ready"):
        bterm = block.findBTerm(name)
        if bterm is not None and bterm.getNet() is not None:
            return bterm.getNet()
    raise LookupError("no port net to route")


def add_wire(block, net, layer_name, points):
    wire = net.getWire() or odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(layer(block, layer_name), "ROUTED")
    for x, y in points:
        encoder.addPoint(x, y)
    encoder.end()


def chains(block):
    netlist = checker.Netlist(block)
    traced = []
    for index in range(checker.CHAIN_COUNT):
        flops, problem = checker.trace_chain(netlist, block, index)
        if not flops or problem:
            raise LookupError(f"base chain {index} does not trace cleanly: {problem}")
        traced.append((index, flops, netlist.clock_domain(flops[0])))
    return netlist, traced


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
def pin_smp_clk_west(block):
    """smp_clk among the sample pins on the west edge."""
    die = die_of(block)
    y = um(block, 400.0)
    move_pin(block, "smp_clk", "Metal3", (die[0], y, die[0] + um(block, 0.8), y + um(block, 0.2)))


def pin_sample_upper(block):
    """A sample bit on the upper half of the west edge, under the keep-out."""
    die = die_of(block)
    y = int(die[1] + 0.65 * (die[3] - die[1]))
    move_pin(block, "smp_data[0]", "Metal3", (die[0], y, die[0] + um(block, 0.8), y + um(block, 0.2)))


def pin_host_keepout(block):
    """A host pin on the north edge over the keep-out."""
    die = die_of(block)
    x = um(block, 100.0)
    move_pin(block, "host_req", "Metal2", (x, die[3] - um(block, 0.8), x + um(block, 0.2), die[3]))


def pin_top_metal(block):
    """A result pin in place, but on TopMetal1."""
    _layer, box = pin_box(block, "res_valid")
    move_pin(block, "res_valid", "TopMetal1", box)


# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
def macro_flip(block):
    """u_cir1 mirrored, so its pins face the back of u_cir2."""
    inst = macro(block, "u_cir1")
    x, y = inst.getLocation()
    inst.setPlacementStatus("PLACED")
    inst.setOrient("MX")
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")


def macro_abut(block):
    """u_ctx abutted to u_ks1, with no gap between the outlines."""
    ctx = macro(block, "u_ctx")
    ks1 = macro(block, "u_ks1")
    x, _y = ctx.getLocation()
    ctx.setPlacementStatus("PLACED")
    ctx.setLocation(x, ks1.getBBox().yMin() - ctx.getMaster().getHeight())
    ctx.setPlacementStatus("FIRM")


# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------
def ring_stock(block):
    """A closed TopMetal1/TopMetal2 ring in the core margin, as the stock
    ring would be drawn, through the keep-out."""
    net = block.findNet("VDD")
    if net is None:
        net = odb.dbNet.create(block, "VDD")
        net.setSigType("POWER")
        net.setSpecial()
    die = die_of(block)
    inner = um(block, 5.0)
    width = um(block, 10.0)
    swire = odb.dbSWire.create(net, "ROUTED")
    x0, y0, x1, y1 = die[0] + inner, die[1] + inner, die[2] - inner, die[3] - inner
    vertical = layer(block, "TopMetal1")
    horizontal = layer(block, "TopMetal2")
    odb.dbSBox.create(swire, vertical, x0, y0, x0 + width, y1, "RING")
    odb.dbSBox.create(swire, vertical, x1 - width, y0, x1, y1, "RING")
    odb.dbSBox.create(swire, horizontal, x0, y0, x1, y0 + width, "RING")
    odb.dbSBox.create(swire, horizontal, x0, y1 - width, x1, y1, "RING")


def instance_in_keepout(block):
    """One standard cell placed inside the keep-out."""
    keepout = keepout_of(block)
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock() and str(master.getType()) == "CORE" and inst.getPlacementStatus() == "PLACED":
            inst.setLocation(keepout[0] + um(block, 60.0), keepout[1] + um(block, 60.0))
            return
    raise LookupError("no placed standard cell to move")


def row_in_keepout(block):
    """A placement row across the keep-out."""
    template = block.getRows()[0]
    keepout = keepout_of(block)
    core = checker.box_of(block.getCoreArea())
    site = template.getSite()
    sites = (keepout[2] - core[0]) // site.getWidth() + 10
    odb.dbRow.create(block, "ROW_KEEPOUT", site, core[0], keepout[1] + um(block, 37.8),
                     "R0", "HORIZONTAL", int(sites), site.getWidth())


def no_blockage(block):
    """The placement blockage over the keep-out removed."""
    keepout = keepout_of(block)
    removed = 0
    for blockage in list(block.getBlockages()):
        if blockage.getInstance() is None and checker.overlaps(checker.box_of(blockage.getBBox()), keepout):
            odb.dbBlockage.destroy(blockage)
            removed += 1
    if removed == 0:
        raise LookupError("no blockage over the keep-out")


def no_obstruction(block):
    """The TopMetal2 routing obstruction over the keep-out removed."""
    keepout = keepout_of(block)
    removed = 0
    for obstruction in list(block.getObstructions()):
        box = obstruction.getBBox()
        if box.getTechLayer() is not None and box.getTechLayer().getName() == "TopMetal2" \
                and checker.overlaps(checker.box_of(box), keepout):
            odb.dbObstruction.destroy(obstruction)
            removed += 1
    if removed == 0:
        raise LookupError("no TopMetal2 obstruction over the keep-out")


def wire_in_keepout(block):
    """A Metal3 signal wire that runs through the keep-out."""
    keepout = keepout_of(block)
    y = keepout[1] + um(block, 100.0)
    add_wire(block, signal_net(block), "Metal3",
             [(keepout[0] + um(block, 40.0), y), (keepout[2] + um(block, 40.0), y)])


# ----------------------------------------------------------------------------
# Utilization and routing layers
# ----------------------------------------------------------------------------
def core_small(block):
    """The core cut by 150 um on its south and west sides."""
    core = checker.box_of(block.getCoreArea())
    block.setCoreArea(odb.Rect(core[0] + um(block, 150.0), core[1] + um(block, 150.0), core[2], core[3]))


def wire_top_metal(block):
    """A signal wire on TopMetal1 in the middle of the die."""
    die = die_of(block)
    x = (die[0] + die[2]) // 2
    y = (die[1] + die[3]) // 2
    add_wire(block, signal_net(block), "TopMetal1", [(x, y), (x + um(block, 50.0), y)])


def range_top_metal(block):
    """The database's signal range raised to TopMetal1."""
    block.setMaxRoutingLayer(layer(block, "TopMetal1").getRoutingLevel())


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
def chain_broken(block):
    """Chain 3 cut at its tenth flop."""
    _netlist, traced = chains(block)
    flop = traced[3][1][9]
    flop.findITerm("SCD").disconnect()


def chain_cross(block):
    """A flop of chain 0 clocked from another domain."""
    netlist, traced = chains(block)
    _index, flops, domain = traced[0]
    for _other, other_flops, other_domain in traced:
        if other_domain != domain:
            clock = other_flops[0].findITerm("CLK").getNet()
            flops[len(flops) // 2].findITerm("CLK").connect(clock)
            return
    raise LookupError("all chains are in one domain")


def chain_long(block):
    """Two chains of one domain joined into one over 1000 flops."""
    netlist, traced = chains(block)
    for first in traced:
        for second in traced:
            if first is second or first[2] != second[2] or len(first[1]) + len(second[1]) <= 1000:
                continue
            tail = first[1][-1]
            head = second[1][0]
            tail_net = [net for net in netlist.output_nets(tail) if netlist.scan_targets(net)][0]
            # Cut the tail from its scan_out path, then feed the next chain's head.
            for iterm in list(tail_net.getITerms()):
                if iterm.isInputSignal() and netlist.inst_role(iterm.getInst()) == "buffer":
                    iterm.disconnect()
            for bterm in tail_net.getBTerms():
                if bterm.getName().startswith("scan_out["):
                    bterm.disconnect()
            head.findITerm("SCD").connect(tail_net)
            return
    raise LookupError("no two chains of one domain add up to over 1000 flops")


def unstitched(block):
    """Every scan_in net left without loads, as before stitching."""
    for index in range(checker.CHAIN_COUNT):
        net = block.findBTerm(f"scan_in[{index}]").getNet()
        for iterm in list(net.getITerms()):
            iterm.disconnect()


CASES = {
    "pin_smp_clk_west":    pin_smp_clk_west,
    "pin_sample_upper":    pin_sample_upper,
    "pin_host_keepout":    pin_host_keepout,
    "pin_top_metal":       pin_top_metal,
    "macro_flip":          macro_flip,
    "macro_abut":          macro_abut,
    "ring_stock":          ring_stock,
    "instance_in_keepout": instance_in_keepout,
    "row_in_keepout":      row_in_keepout,
    "no_blockage":         no_blockage,
    "no_obstruction":      no_obstruction,
    "wire_in_keepout":     wire_in_keepout,
    "core_small":          core_small,
    "wire_top_metal":      wire_top_metal,
    "range_top_metal":     range_top_metal,
    "chain_broken":        chain_broken,
    "chain_cross":         chain_cross,
    "chain_long":          chain_long,
    "unstitched":          unstitched,
}


# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------
def config_top_metal(config, out):
    """flow/config.mk with the top signal layer raised to TopMetal1."""
    with open(config) as source:
        text = source.read()
    text, count = re.subn(r"(?m)^(\s*export\s+MAX_ROUTING_LAYER\s*=\s*)\S+", r"\1TopMetal1", text)
    if count != 1:
        raise LookupError(f"MAX_ROUTING_LAYER set {count} times in {config}")
    with open(os.path.join(out, "config_top_metal.mk"), "w") as target:
        target.write(text)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    arguments = sys.argv[1:]
    if arguments and arguments[0] == "--":
        arguments = arguments[1:]
    parser = argparse.ArgumentParser(prog="make_cases.py")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("cases", nargs="*")
    options = parser.parse_args(arguments)
    os.makedirs(options.out, exist_ok=True)

    failed = 0
    for name in options.cases or list(CASES) + ["config_top_metal"]:
        try:
            if name == "config_top_metal":
                config_top_metal(options.config, options.out)
            else:
                database = odb.dbDatabase.create()
                odb.read_db(database, options.odb)
                CASES[name](database.getChip().getBlock())
                odb.write_db(database, os.path.join(options.out, f"{name}.odb"))
                odb.dbDatabase.destroy(database)
            print(f"make_cases: {name} written")
        except Exception as error:
            failed += 1
            print(f"make_cases: {name} not written: {type(error).__name__}: {error}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
