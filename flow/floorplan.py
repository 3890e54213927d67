#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# floorplan.py: core and die size from the synthesized netlist
# ----------------------------------------------------------------------------
"""Size a near-square core so that the standard cells at global placement and
the SRAM macros fill the target share of the core outside the keep-out, and
write DIE_AREA, CORE_AREA and the keep-out box as make variables."""

import argparse
import math
import re
import sys
from collections import Counter

# ----------------------------------------------------------------------------
# Floorplan rules
# ----------------------------------------------------------------------------
UTILIZATION     = 0.53    # cells and macros over the core outside the keep-out
CORE_MARGIN     = 30.0    # core to die at least, room for the supply ring
KEEPOUT_WIDTH   = 0.15    # share of die width, at the north-west corner
KEEPOUT_HEIGHT  = 0.20    # share of die height
SITE_WIDTH      = 0.48
ROW_HEIGHT      = 3.78
GRID            = 0.005   # manufacturing grid

# flow/ties.tcl shares each tie cell among nearby tied pins after global
# placement, at most 8; this design came to about 4.8 pins a tie.
TIE_LOADS_PER_CELL = 4.8

# Flops become their scan twins in the floorplan stage, before placement.
SCAN_TWIN = {
    "sg13g2_dfrbp_1":   "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2":   "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1":  "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2":  "sg13g2_sdfrbpq_2",
}

# Synthesis buffers are removed at the start of the floorplan stage.
ABC_BUFFER = re.compile(r"^sg13g2_buf_\d+$")
TIE_CELL   = re.compile(r"^sg13g2_tie(hi|lo)$")

# Synchronizer first stages stay plain flops; they are told by their Q net.
FIRST_STAGE = re.compile(r"(^|[./])stage1_q($|[^A-Za-z0-9_])")


# ----------------------------------------------------------------------------
# LEF sizes
# ----------------------------------------------------------------------------
def read_lef_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, blocks


# ----------------------------------------------------------------------------
# Netlist cells
# ----------------------------------------------------------------------------
INSTANCE = re.compile(r"^\s*(\\?\S+)\s+(\\?\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def read_netlist(path, known_masters):
    """Return the master of every leaf instance, with plain flops kept apart
    as "master plain", and the load count on all tie cell nets."""
    with open(path) as netlist:
        text = netlist.read()
    modules = re.findall(r"\bmodule\b.*?\bendmodule\b", text, re.S)
    if len(modules) != 1:
        sys.exit(f"floorplan.py: expected one flat module in {path}, found {len(modules)}")

    masters = Counter()
    tie_nets = set()
    net_loads = Counter()
    for master, _name, body in INSTANCE.findall(modules[0]):
        if master not in known_masters:
            continue
        connections = CONNECTION.findall(body)
        if master in SCAN_TWIN and any(
                pin == "Q" and FIRST_STAGE.search(value.strip().lstrip("\\"))
                for pin, value in connections):
            masters[master + " plain"] += 1
        else:
            masters[master] += 1
        for _pin, value in connections:
            for net in value.strip("{} ").split(","):
                net = net.strip()
                if TIE_CELL.match(master):
                    tie_nets.add(net)
                else:
                    net_loads[net] += 1
    tie_loads = sum(net_loads[net] for net in tie_nets)
    return masters, tie_loads


# ----------------------------------------------------------------------------
# Core size
# ----------------------------------------------------------------------------
# The core origin lies on the site and row grid, and the die keeps the same
# margin on every side.
CORE_X0 = math.ceil(CORE_MARGIN / SITE_WIDTH) * SITE_WIDTH
CORE_Y0 = math.ceil(CORE_MARGIN / ROW_HEIGHT) * ROW_HEIGHT


def keepout_in_core(side):
    width = max(0.0, KEEPOUT_WIDTH * (side + 2 * CORE_X0) - CORE_X0)
    height = max(0.0, KEEPOUT_HEIGHT * (side + 2 * CORE_Y0) - CORE_Y0)
    return width * height


def solve_side(required):
    """Smallest square core side whose area outside the keep-out is the
    required free area."""
    low, high = 1.0, 1.0e5
    for _ in range(200):
        middle = 0.5 * (low + high)
        if middle * middle - keepout_in_core(middle) < required:
            low = middle
        else:
            high = middle
    return high


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sizes, blocks = read_lef_sizes(args.lef)
    masters, tie_loads = read_netlist(args.netlist, sizes)

    def area(master):
        width, height = sizes[master.split()[0]]
        return width * height

    # Standard cells at global placement
    cell_area = 0.0
    cell_count = 0
    flop_count = 0
    tie_area = 0.0
    for master, count in masters.items():
        if master in blocks or ABC_BUFFER.match(master.split()[0]):
            continue
        if TIE_CELL.match(master.split()[0]):
            tie_area = area(master)
            continue
        if master in SCAN_TWIN:
            flop_count += count
            master = SCAN_TWIN[master]
        cell_area += count * area(master)
        cell_count += count

    # Shared tie cells
    tie_cells = math.ceil(tie_loads / TIE_LOADS_PER_CELL)
    cell_area += tie_cells * tie_area
    cell_count += tie_cells

    macro_area = sum(count * area(master) for master, count in masters.items() if master in blocks)
    macro_count = sum(count for master, count in masters.items() if master in blocks)

    required = (cell_area + macro_area) / UTILIZATION
    side = solve_side(required)

    core_x0 = CORE_X0
    core_y0 = CORE_Y0
    core_width = snap_up(side, SITE_WIDTH)
    core_height = snap_up(side, ROW_HEIGHT)
    die_width = core_width + 2 * core_x0
    die_height = core_height + 2 * core_y0

    # Keep-out grows to whole sites and rows
    keepout_x = core_x0 + snap_up(KEEPOUT_WIDTH * die_width - core_x0, SITE_WIDTH)
    keepout_y = core_y0 + snap_down((1.0 - KEEPOUT_HEIGHT) * die_height - core_y0, ROW_HEIGHT)

    free_area = core_width * core_height - (keepout_x - core_x0) * (
        core_y0 + core_height - keepout_y)
    utilization = (cell_area + macro_area) / free_area

    def um(value):
        return f"{round(value / GRID) * GRID:.3f}"

    with open(args.output, "w") as out:
        out.write("# generated by flow/floorplan.py from the synthesized netlist\n")
        out.write(f"# cells {cell_count} ({flop_count} scan flops) {cell_area:.0f} um2, "
                  f"macros {macro_count} {macro_area:.0f} um2, utilization {100 * utilization:.1f}%\n")
        out.write(f"export DIE_AREA    = 0 0 {um(die_width)} {um(die_height)}\n")
        out.write(f"export CORE_AREA   = {um(core_x0)} {um(core_y0)} "
                  f"{um(core_x0 + core_width)} {um(core_y0 + core_height)}\n")
        out.write(f"export MRA_KEEPOUT = 0 {um(keepout_y)} {um(keepout_x)} {um(die_height)}\n")

    print(f"floorplan.py: cells {cell_count} ({flop_count} scan flops, {tie_cells} tie cells for {tie_loads} tied pins), "
          f"{cell_area:.0f} um2")
    print(f"floorplan.py: macros {macro_count}, {macro_area:.0f} um2")
    print(f"floorplan.py: core {core_width:.2f} x {core_height:.2f} um, "
          f"die {die_width:.2f} x {die_height:.2f} um")
    print(f"floorplan.py: keep-out x 0..{keepout_x:.2f}, y {keepout_y:.2f}..{die_height:.2f} um")
    print(f"floorplan.py: utilization outside the keep-out {100 * utilization:.1f}%")


if __name__ == "__main__":
    main()
