#!/usr/bin/env python3
import argparse
import os
import re
import sys

# Synthesis writes names with $ unescaped (enable$_DFF_P_), the router escapes them.
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
KEYWORDS = ("module", "input", "output", "wire", "assign")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
PASSING = ("BUF", "HB", "INV")
FLOPS = ("DFF", "SDF")
WALK_LIMIT = 64
ENABLE_REGISTER = "enable$_DFF_P_"


def fail(message):
    print(f"LANE FAULT FAIL: {message}")
    sys.exit(1)


def name_of(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(text):
    cells, pins, spans, drivers = {}, {}, {}, {}
    for match in INSTANCE.finditer(text):
        cell, name, connections = match.groups()
        if cell in KEYWORDS:
            continue
        name = name_of(name)
        cells[name] = cell
        pins[name] = {pin: name_of(net) for pin, net in PIN.findall(connections)}
        spans[name] = match.span(3)
        for pin, net in pins[name].items():
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
    if not cells:
        fail("no cells in the netlist")
    return {"cells": cells, "pins": pins, "spans": spans, "drivers": drivers}


# the first cell behind a net that is not a buffer or inverter, its output and the inverters on the way
def source_of(design, net):
    count = 0
    for _ in range(WALK_LIMIT):
        if net not in design["drivers"]:
            return None, net, count
        name, pin = design["drivers"][net]
        cell = design["cells"][name]
        if not cell.startswith(PASSING):
            return name, pin, count
        count += cell.startswith("INV")
        net = design["pins"][name]["A"]
    fail(f"no gate within {WALK_LIMIT} cells behind {net}")


def gate_inputs(design, gate):
    return {pin: net for pin, net in design["pins"][gate].items() if pin not in OUTPUTS}


# The gate in front of a lane port takes the lane register and a copy of scan_en. Its
# scan_en pin is tied to the level that it has in function, with scan_en low.
def shift_gate(design, port):
    gate, _, _ = source_of(design, port)
    if gate is None or design["cells"][gate].startswith(FLOPS):
        fail(f"{port} is not driven through a gate")
    scan, registers = [], []
    for pin, net in gate_inputs(design, gate).items():
        source, output, inversions = source_of(design, net)
        if source is None and output == "scan_en":
            scan.append((pin, net, inversions % 2))
        elif source is not None and design["cells"][source].startswith(FLOPS):
            registers.append(source)
    if len(scan) != 1 or len(registers) != 1:
        fail(f"{gate} in front of {port} takes scan_en at {len(scan)} pins and {len(registers)} registers")
    return gate, scan[0], registers[0]


# The gate in front of a lane register's data pin takes the enable register. Its enable pin
# is tied to the level that it has with the channel open.
def hold_gate(design, register):
    gate, _, _ = source_of(design, design["pins"][register]["D"])
    if gate is None or design["cells"][gate].startswith(FLOPS):
        fail(f"the data pin of {register} is not driven through a gate")
    found = []
    for pin, net in gate_inputs(design, gate).items():
        source, output, inversions = source_of(design, net)
        if source == ENABLE_REGISTER:
            found.append((pin, net, (inversions + (output == "QN") + 1) % 2))
    if len(found) != 1:
        fail(f"{gate} in front of {register} takes the enable register at {len(found)} pins")
    return gate, found[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("gate", choices=["shift", "hold"])
    parser.add_argument("lanes", nargs="+", help="write lane ports of the tile, such as tsv_pc0_wr_lane[70]")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.netlist):
        fail(f"no netlist {arguments.netlist}")
    with open(arguments.netlist) as handle:
        text = handle.read()
    design = read_netlist(text)

    edits = {}
    for lane in arguments.lanes:
        bit = re.fullmatch(r"tsv_pc([01])_wr_lane\[(\d+)\]", lane)
        if not bit:
            fail(f"{lane} is not a write lane port")
        gate, (pin, net, level), register = shift_gate(design, lane)
        expected = f"u_pc{bit.group(1)}.u_write_steering.lanes[{bit.group(2)}]$"
        if not register.startswith(expected):
            fail(f"{gate} in front of {lane} takes {register}, not the register {expected}")
        if arguments.gate == "hold":
            gate, (pin, net, level) = hold_gate(design, register)
        if gate in edits:
            fail(f"{lane} shares {gate} with another lane")
        edits[gate] = (pin, level)
        print(f"fault {arguments.gate}_gate: {lane} through {gate} ({design['cells'][gate]}), "
              f".{pin}({net}) is now .{pin}(1'b{level})")

    # from the end of the file, so that the spans ahead stay valid
    for gate in sorted(edits, key=lambda name: design["spans"][name][0], reverse=True):
        pin, level = edits[gate]
        start, end = design["spans"][gate]
        connections = text[start:end]
        matches = [match for match in PIN.finditer(connections) if match.group(1) == pin]
        if len(matches) != 1:
            fail(f"{gate} connects {pin} {len(matches)} times")
        low, high = matches[0].span(2)
        text = text[:start] + connections[:low] + f"1'b{level}" + connections[high:] + text[end:]
    with open(arguments.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
