#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py: shift simulation through every scan chain
# ----------------------------------------------------------------------------
# Traces each chain in the netlist from scan_in[i] to scan_out[i], then
# shifts a pseudo-random stream through all chains at once in Icarus, in
# shift mode, and checks that each scan_out repeats its scan_in exactly
# as many scan_clk cycles later as the chain has flops.

import argparse
import os
import re
import subprocess
import sys

CHAINS = 8
MAX_LENGTH = 1000
PERIOD_NS = 40.0

# Cells that pass a scan bit on, and their input and output pins
PASS_CELLS = [
    (re.compile(r"sg13g2_buf_\d+$"), "A", "X"),
    (re.compile(r"sg13g2_dlygate\w+$"), "A", "X"),
]
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*$")


def clean(name):
    return name.strip().lstrip("\\")


def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    start = text.find(f"module {top} ")
    if start < 0:
        start = text.find(f"module {top}(")
    if start < 0:
        raise SystemExit(f"scan_shift: FAIL module {top} not in {path}")
    body = text[start:text.find("endmodule", start)]

    ports = []
    instances = {}
    aliases = {}
    for statement in body.split(";")[1:]:
        assignment = re.match(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*$", statement)
        if assignment:
            aliases[clean(assignment.group(2))] = clean(assignment.group(1))
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            direction, msb, lsb, name = declaration.groups()
            width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 0
            ports.append((direction, name, width))
            continue
        instance = INSTANCE.match(statement)
        if instance and instance.group(1) not in ("wire", "input", "output", "assign"):
            cell, name, pins = instance.groups()
            instances[clean(name)] = (cell, {pin: clean(net) for pin, net in PIN.findall(pins)})
    return ports, instances, aliases


def pass_pins(cell):
    for pattern, input_pin, output_pin in PASS_CELLS:
        if pattern.match(cell):
            return input_pin, output_pin
    return None


def trace_chains(instances, aliases):
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))

    lengths = []
    for chain in range(CHAINS):
        end_net = f"scan_out[{chain}]"
        net = f"scan_in[{chain}]"
        flops = []
        while True:
            # breadth-first through buffers to the next SCD pin or the port
            found = []
            pending = [net]
            seen = set()
            while pending:
                current = pending.pop(0)
                if current in seen:
                    continue
                seen.add(current)
                if aliases.get(current, current) == end_net:
                    found.append(("port", current))
                for name, pin in loads.get(current, []):
                    cell, pins = instances[name]
                    through = pass_pins(cell)
                    if through and pin == through[0]:
                        pending.append(pins[through[1]])
                    elif SCAN_FLOP.match(cell) and pin == "SCD":
                        found.append(("flop", name))
            if len(found) != 1:
                raise SystemExit(f"scan_shift: FAIL chain {chain}: after {len(flops)} flops "
                                 f"net {net} leads to {len(found)} scan inputs or ports")
            kind, name = found[0]
            if kind == "port":
                break
            if name in flops:
                raise SystemExit(f"scan_shift: FAIL chain {chain}: loop at {name}")
            flops.append(name)
            net = instances[name][1]["Q"]
        lengths.append(len(flops))
    return lengths


def write_models(source_dir, out_dir):
    # Zero-delay models race behind a clock tree, so flop and latch outputs
    # get 0.1 ns, less than any clock period and more than any delta delay.
    models = []
    for name in ("sg13g2_stdcell.v", "sg13g2_udp.v"):
        with open(os.path.join(source_dir, name)) as handle:
            text = handle.read()
        text = re.sub(r"\bbuf \((Q|Q_N), ", r"buf #(0.1) (\1, ", text)
        path = os.path.join(out_dir, name)
        with open(path, "w") as handle:
            handle.write(text)
        models.append(path)
    return models


def write_bench(path, ports, lengths, cycles):
    lines = ["`timescale 1ns/10ps", "module scan_shift_tb;"]
    connections = []
    for direction, name, width in ports:
        vector = f"[{width - 1}:0] " if width else ""
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} {vector}{name};")
        connections.append(f".{name}({name})")
    lines.append(f"  mra dut ({', '.join(connections)});")
    lines.append(f"  integer expected [0:{CHAINS - 1}];")
    lines.append(f"  reg history [0:{CHAINS - 1}][0:{cycles}];")
    lines.append(f"  reg [15:0] lfsr [0:{CHAINS - 1}];")
    lines.append(f"  integer cycle, chain, errors [0:{CHAINS - 1}], checked [0:{CHAINS - 1}];")
    lines.append("  reg bit_out;")
    lines.append("  initial begin")
    for direction, name, width in ports:
        if direction != "input":
            continue
        value = {"test_mode": "1'b1", "scan_en": "1'b1", "core_rst_n": "1'b1",
                 "smp_rst_n": "1'b1", "host_rst_n": "1'b1"}.get(name, "0")
        lines.append(f"    {name} = {value};")
    for chain, length in enumerate(lengths):
        lines.append(f"    expected[{chain}] = {length};")
        lines.append(f"    lfsr[{chain}] = 16'h{0xACE1 + 977 * chain & 0xFFFF:04x};")
        lines.append(f"    errors[{chain}] = 0; checked[{chain}] = 0;")
    half = PERIOD_NS / 2
    lines += [
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        f"      for (chain = 0; chain < {CHAINS}; chain = chain + 1) begin",
        "        history[chain][cycle] = lfsr[chain][0];",
        "        scan_in[chain] = lfsr[chain][0];",
        "        lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5], lfsr[chain][15:1]};",
        "      end",
        f"      #{half} scan_clk = 1'b1;",
        f"      #{half} scan_clk = 1'b0;",
        f"      for (chain = 0; chain < {CHAINS}; chain = chain + 1) begin",
        "        if (cycle >= expected[chain] - 1) begin",
        "          bit_out = scan_out[chain];",
        "          checked[chain] = checked[chain] + 1;",
        "          if (bit_out !== history[chain][cycle - expected[chain] + 1]) begin",
        "            errors[chain] = errors[chain] + 1;",
        "            if (errors[chain] <= 3)",
        "              $display(\"MISMATCH chain %0d cycle %0d: out %b, in %b\", chain, cycle, bit_out,",
        "                       history[chain][cycle - expected[chain] + 1]);",
        "          end",
        "        end",
        "      end",
        "    end",
        f"    for (chain = 0; chain < {CHAINS}; chain = chain + 1)",
        "      $display(\"CHAIN %0d length %0d checked %0d errors %0d\", chain, expected[chain],",
        "               checked[chain], errors[chain]);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--out", default="build/checks/scan_shift")
    parser.add_argument("--top", default="mra")
    args = parser.parse_args()

    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    cell_dir = os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog")
    sram_dir = os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
    os.makedirs(args.out, exist_ok=True)

    ports, instances, aliases = read_netlist(args.netlist, args.top)
    lengths = trace_chains(instances, aliases)
    print(f"scan_shift: chain lengths {lengths}")
    too_long = [length for length in lengths if length > MAX_LENGTH or length == 0]
    cycles = max(lengths) + 200

    models = write_models(cell_dir, args.out)
    srams = sorted({cell for cell, _ in instances.values() if cell.startswith("RM_IHPSG13_")})
    sram_models = [os.path.join(sram_dir, f"{name}.v") for name in srams]
    sram_models += [os.path.join(sram_dir, name) for name in
                    ("RM_IHPSG13_1P_core_behavioral_bm_bist.v",
                     "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]
    bench = os.path.join(args.out, "scan_shift_tb.v")
    write_bench(bench, ports, lengths, cycles)

    image = os.path.join(args.out, "scan_shift.vvp")
    compile_command = ["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb",
                       bench, args.netlist] + models + sram_models
    result = subprocess.run(compile_command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:], result.stderr[-3000:])
        print("scan_shift: FAIL the netlist did not compile")
        return 1
    result = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=3600)
    with open(os.path.join(args.out, "scan_shift.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)

    failed = bool(too_long)
    reports = re.findall(r"CHAIN (\d+) length (\d+) checked (\d+) errors (\d+)", result.stdout)
    if len(reports) != CHAINS:
        print(result.stdout[-3000:], result.stderr[-3000:])
        print(f"scan_shift: FAIL {len(reports)} of {CHAINS} chains reported")
        return 1
    for line in result.stdout.splitlines():
        if line.startswith("MISMATCH"):
            print(line)
    for chain, length, checked, errors in reports:
        print(f"chain {chain}: {length} flops, {checked} bits compared, {errors} errors")
        if int(errors) > 0 or int(checked) < 200:
            failed = True
    if too_long:
        print(f"scan_shift: chains over {MAX_LENGTH} flops or empty: {too_long}")
    print("scan_shift: FAIL" if failed else "scan_shift: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
