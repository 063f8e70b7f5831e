#!/usr/bin/env python3
"""Shifts a random pattern through every scan chain of a stitched netlist."""

import argparse
import collections
import os
import random
import re
import subprocess
import sys
import time

CELL_FILES = [
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "empty.v",
]
EXTRA_CYCLES = 256
PERIOD_NS = 1.0
DRIVEN_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
SCAN_PINS = ("SI", "SE", "CLK")
WALK_LIMIT = 64


def unescape(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                chains.append({"index": int(words[1]), "clock": words[2], "length": int(words[3]),
                               "flops": []})
            else:
                chains[-1]["flops"].append(unescape(words[0]))
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            sys.exit(f"FAIL: chain {chain['index']} lists {len(chain['flops'])} flops "
                     f"under a header of {chain['length']}")
    return chains


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)")
BIT = re.compile(r"\\\S+|[^\s,{}]+")
KEYWORDS = ("input", "output", "wire", "assign", "module")


def base_name(bit):
    return bit.split("[")[0]


def read_netlist(path, top=None):
    with open(path) as handle:
        text = handle.read()
    name = re.escape(top) if top else r"\w+"
    match = re.search(r"^module\s+(%s)\b(.*?)^endmodule" % name, text, re.S | re.M)
    if not match:
        sys.exit(f"FAIL: no module {top} in {path}")
    body = match.group(2)

    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);",
                                              body, re.M):
        for port in names.split(","):
            port = port.strip()
            bits = [port]
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                step = -1 if high >= low else 1
                bits = [f"{port}[{index}]" for index in range(high, low + step, step)]
            ports[port] = (direction, bits)

    cells, pins, spans = {}, {}, {}
    for instance in INSTANCE.finditer(body):
        cell, instance_name, connections = instance.groups()
        if cell in KEYWORDS:
            continue
        instance_name = net_name(instance_name)
        cells[instance_name] = cell
        pins[instance_name] = {pin: net_name(net) for pin, net in PIN.findall(connections)}
        spans[instance_name] = instance.span()
    return {"name": match.group(1), "path": path, "body": body, "ports": ports, "cells": cells,
            "pins": pins, "spans": spans}


def input_bits(design):
    return {bit for direction, bits in design["ports"].values() if direction == "input" for bit in bits}


# Pins of a macro instance are split into one net per port bit, with the most
# significant bit first in a concatenation as Verilog has it.
def split_macro_pins(design, modules):
    for name, cell in design["cells"].items():
        if cell not in modules:
            continue
        ports = modules[cell]["ports"]
        split = {}
        for pin, text in design["pins"][name].items():
            if pin not in ports:
                sys.exit(f"FAIL: {name} connects {pin}, which {cell} does not have")
            bits = ports[pin][1]
            if not text:
                continue
            items = BIT.findall(text[1:-1]) if text.startswith("{") else [text]
            nets = []
            for item in items:
                constant = re.match(r"(\d+)'[bdh]", item)
                if constant:
                    nets += [None] * int(constant.group(1))
                elif re.search(r"\[\d+:\d+\]$", item):
                    sys.exit(f"FAIL: {name}.{pin}: part select {item} is not read")
                else:
                    nets.append(net_name(item))
            if len(items) == 1 and len(bits) > 1 and nets[0] is not None:
                nets = [f"{nets[0]}[{bit[len(pin) + 1:-1]}]" for bit in bits]
            if len(nets) != len(bits):
                sys.exit(f"FAIL: {name}.{pin} has {len(nets)} nets for {len(bits)} bits")
            split.update(zip(bits, nets))
        design["pins"][name] = split


def find_drivers(design, modules):
    drivers = {}
    for name, cell in design["cells"].items():
        for pin, net in design["pins"][name].items():
            if net is None:
                continue
            if cell in modules:
                driven = modules[cell]["ports"][base_name(pin)][0] == "output"
            else:
                driven = pin in DRIVEN_PINS
            if driven:
                drivers[net] = (name, pin)
    design["drivers"] = drivers


# Instances in the fan-in of the given nets. A scan flop's D and a clock
# gate's ENA are left floating, because with SE high the models ignore them,
# and with SE low or unknown they turn the flop unknown. A macro instance
# brings in the inputs that its own cone needs, and the macro pins that were
# reached are returned.
def scan_cone(design, start, modules, needed):
    nets = list(start)
    kept, seen, asked = set(), set(), {}
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in design["drivers"]:
            continue
        name, pin = design["drivers"][net]
        cell = design["cells"][name]
        pins = design["pins"][name]
        if cell in modules:
            asked.setdefault(cell, set()).add(pin)
            follow = needed[cell]
        elif "SE" in pins:
            follow = SCAN_PINS
        else:
            follow = [pin for pin in pins if pin not in DRIVEN_PINS]
        if name in kept:
            continue
        kept.add(name)
        nets += [pins[pin] for pin in follow if pins.get(pin)]
    return kept, seen, asked


def start_nets(design, chains):
    nets = []
    for chain in chains:
        nets.append(f"scan_out[{chain['index']}]")
        for flop in chain["flops"]:
            pins = design["pins"][flop]
            nets += [pins[pin] for pin in SCAN_PINS if pins.get(pin)]
    return nets


# The top's cone is cut first with the macro outputs that its chains leave by,
# and again whenever it reaches another macro output.
def reduce_to_cones(top, top_chains, modules, module_chains, watched=()):
    outputs = {cell: [] for cell in modules}
    kept = {}
    while True:
        needed = {}
        for cell, module in modules.items():
            start = start_nets(module, module_chains.get(cell, [])) + outputs[cell]
            kept[cell], seen, _ = scan_cone(module, start, {}, {})
            needed[cell] = sorted(seen & input_bits(module))
        start = start_nets(top, top_chains) + list(watched)
        kept[top["name"]], _, asked = scan_cone(top, start, modules, needed)
        grown = False
        for cell, pins in asked.items():
            own = {f"scan_out[{chain['index']}]" for chain in module_chains.get(cell, [])}
            new = pins - set(outputs[cell]) - own
            if new:
                outputs[cell] += sorted(new)
                grown = True
        if not grown:
            return kept


# Only * and ? are wild, so that a pattern can name bits in brackets as the
# netlist writes them. A pattern matches a bit or its whole port.
def ports_held_low(design, patterns):
    bits = {}
    unmatched = []
    for text in patterns:
        pattern = re.compile(re.escape(text).replace(r"\*", ".*").replace(r"\?", "."))
        found = [bit for port, (direction, port_bits) in design["ports"].items() if direction == "output"
                 for bit in port_bits if pattern.fullmatch(port) or pattern.fullmatch(bit)]
        if not found:
            unmatched.append(text)
        bits.update(dict.fromkeys(found))
    return sorted(bits, key=natural_key), unmatched


# flops that reach a net through logic alone, as (instance of a macro or None, flop)
def flops_behind(top, modules, net):
    found = set()
    seen = set()
    inputs = {cell: input_bits(module) for cell, module in modules.items()}
    nets = [(None, net)]
    while nets:
        instance, net = nets.pop()
        if (instance, net) in seen or net is None:
            continue
        seen.add((instance, net))
        design = modules[top["cells"][instance]] if instance else top
        if net not in design["drivers"]:
            if instance and net in inputs[top["cells"][instance]]:
                nets.append((None, top["pins"][instance].get(net)))
            continue
        name, pin = design["drivers"][net]
        cell = design["cells"][name]
        pins = design["pins"][name]
        if cell in modules:
            nets.append((name, pin))
        elif "CLK" in pins:
            found.add((instance, name))
        else:
            nets += [(instance, pins[pin]) for pin in pins if pin not in DRIVEN_PINS]
    return found


def write_reduced(design, kept, work):
    body = design["body"]
    pieces = [f"module {design['name']}"]
    position = 0
    for name, (start, end) in sorted(design["spans"].items(), key=lambda item: item[1][0]):
        if name in kept:
            continue
        pieces.append(body[position:start])
        position = end
    pieces += [body[position:], "endmodule\n"]
    path = os.path.join(work, f"{design['name']}_scan.v")
    with open(path, "w") as handle:
        handle.write("".join(pieces))
    return path


# starts every command at once and waits for all of them
def run_all(commands):
    started = []
    for command, log in commands:
        handle = open(log, "w")
        started.append((subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT), handle))
    codes = []
    for process, handle in started:
        codes.append(process.wait())
        handle.close()
    return codes


# cells of every module in the given files that none of them defines
def cells_used(paths):
    used = {}
    defined = set()
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        defined |= set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
        for cell, _, connections in INSTANCE.findall(text):
            if cell not in KEYWORDS:
                used[cell] = used.get(cell, False) or bool(PIN.findall(connections))
    return {cell: has_pins for cell, has_pins in used.items() if cell not in defined}


# a module with the ports of a netlist's first module and nothing inside
def write_blackbox(netlist, work):
    design = read_netlist(netlist)
    lines = [f"module {design['name']} ({', '.join(design['ports'])});"]
    for port, (direction, bits) in design["ports"].items():
        lines.append(f"  {direction} [{len(bits) - 1}:0] {port};")
    path = os.path.join(work, f"{design['name']}_blackbox.v")
    with open(path, "w") as handle:
        handle.write("\n".join(lines + ["endmodule"]) + "\n")
    design["cells"] = {}
    return path, design


# The clock tree and the clock gates switch in zero time. Every flop output
# takes 10 ps, so that a flop further down the tree cannot take its
# neighbour's new value.
def with_output_delay(text):
    return re.sub(r"\bbuf \((QN?), int_fwire_(IQN?)\);", r"buf #(0.01) (\1, int_fwire_\2);", text)


# Models for every cell of the netlist. Low and super-low threshold cells take
# the function of the regular one under their own name, and cells without pins
# (taps, fill, decap) become empty modules.
def write_cell_models(used, model_dir, work):
    sources = {}
    for file_name in CELL_FILES:
        path = os.path.join(model_dir, file_name)
        if not os.path.isfile(path):
            sys.exit(f"FAIL: no cell models at {path}")
        with open(path) as handle:
            text = handle.read()
        for module in re.finditer(r"^module\s+(\w+)\b.*?^endmodule", text, re.S | re.M):
            sources[module.group(1)] = module.group(0)

    derived = []
    for cell in sorted(set(used) - set(sources)):
        base = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)
        if base != cell and base in sources:
            derived.append(re.sub(r"^module\s+\w+", f"module {cell}", sources[base]))
        elif not used[cell]:
            derived.append(f"module {cell};\nendmodule")
        else:
            sys.exit(f"FAIL: no model for cell {cell}")

    files = []
    for file_name in CELL_FILES:
        with open(os.path.join(model_dir, file_name)) as handle:
            text = handle.read()
        path = os.path.join(work, file_name)
        with open(path, "w") as handle:
            handle.write(with_output_delay(text))
        files.append(path)
    path = os.path.join(work, "derived_cells.v")
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/10ps\n" + with_output_delay("\n".join(derived)) + "\n")
    files.append(path)
    return files


# Inverters between a scan input and the flop or port that feeds it, found by
# walking back through buffers and inverters.
def inversions_before(net, design):
    count = 0
    for _ in range(WALK_LIMIT):
        if net not in design["drivers"]:
            return count
        name, _ = design["drivers"][net]
        cell = design["cells"][name]
        if cell.startswith(("SDF", "DFF")):
            return count
        if cell.startswith("INV"):
            count += 1
        elif not cell.startswith(("BUF", "HB")):
            return count
        net = design["pins"][name]["A"]
    return count


# The link between two macro instances, or between a macro instance and a
# scan port, walked back through buffers, inverters and flops. Returns the
# start of the link and its inverters (1) and flops (name, input) in shift
# order.
def walk_link(net, design, modules):
    steps = []
    for _ in range(WALK_LIMIT):
        if net not in design["drivers"]:
            origin = ("port", net) if net in input_bits(design) else ("net", net)
            return origin, steps[::-1]
        name, pin = design["drivers"][net]
        cell = design["cells"][name]
        pins = design["pins"][name]
        if cell in modules:
            return (name, pin), steps[::-1]
        if cell.startswith("INV"):
            steps.append(1)
            net = pins["A"]
        elif cell.startswith(("BUF", "HB")):
            net = pins["A"]
        elif cell.startswith(("SDF", "DFF")):
            data = "SI" if "SI" in pins else "D"
            steps.append((name, data))
            net = pins[data]
        else:
            return ("cell", name), steps[::-1]
    return ("net", net), steps[::-1]


def escaped(name):
    return "\\" + name + " " if re.search(r"[^\w]", name) else name


def flop_step(path, data="SI"):
    return {"name": ".".join(path), "path": ".".join(escaped(part) for part in path), "data": data}


# Every step inverts, a flop by its QN and an inverter by itself.
def chain_record(index, clock, steps):
    flops = []
    parity = []
    for position, step in enumerate(steps, start=1):
        if step != 1:
            flops.append(step)
            parity.append(position % 2)
    return {"index": index, "clock": clock, "length": len(flops), "flops": flops, "parity": parity,
            "out_parity": len(steps) % 2}


def own_steps(design, flops, index, prefix=()):
    steps = []
    for flop in flops:
        steps += [1] * inversions_before(design["pins"][flop]["SI"], design)
        steps.append(flop_step(prefix + (flop,)))
    return steps + [1] * inversions_before(f"scan_out[{index}]", design)


def link_steps(link):
    return [step if step == 1 else flop_step((step[0],), step[1]) for step in link]


def describe(origin):
    kind, name = origin
    if kind == "net":
        return f"undriven net {name}" if name else "nothing"
    return f"{kind} {name}"


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# A chain of the macro that the top's list does not hold runs from the top's
# scan_in through every instance of the macro in the order of their names,
# then to the top's scan_out.
def through_chain(top, modules, cell, chain, broken):
    index = chain["index"]
    instances = sorted((name for name, kind in top["cells"].items() if kind == cell), key=natural_key)
    steps = []
    expected = ("port", f"scan_in[{index}]")
    for instance in instances:
        origin, link = walk_link(top["pins"][instance].get(f"scan_in[{index}]"), top, modules)
        if origin != expected:
            broken.append((index, f"{instance} scan_in[{index}] is fed from {describe(origin)}, "
                                  f"expected {describe(expected)}"))
        steps += link_steps(link)
        steps += own_steps(modules[cell], chain["flops"], index, (instance,))
        expected = (instance, f"scan_out[{index}]")
    origin, link = walk_link(f"scan_out[{index}]", top, modules)
    if origin != expected:
        broken.append((index, f"scan_out[{index}] is fed from {describe(origin)}, "
                              f"expected {describe(expected)}"))
    record = chain_record(index, chain["clock"], steps + link_steps(link))
    record["through"] = f"{len(instances)} x {cell}"
    return record


def write_bench(path, top, ports, chains, chain_count, cycles, pattern_file, loads, watched=()):
    lines = ["`timescale 1ns/10ps", "module scan_tb;", f"  reg [{chain_count - 1}:0] pattern [0:{cycles - 1}];",
             "  reg clk = 0;", f"  reg [{chain_count - 1}:0] scan_in_bits = 0;", "  integer cycle;"]
    connections = []
    for name, (direction, bits) in ports.items():
        width = len(bits)
        if direction == "output":
            lines.append(f"  wire [{width - 1}:0] {name};")
            connections.append(f".{name}({name})")
        elif name.startswith("clk"):
            connections.append(f".{name}(clk)")
        elif name == "scan_en":
            connections.append(f".{name}(1'b1)")
        elif name == "scan_in":
            connections.append(f".{name}(scan_in_bits[{width - 1}:0])")
        else:
            connections.append(f".{name}({width}'d0)")
    lines.append(f"  {top} dut (" + ",\n    ".join(connections) + ");")
    lines.append(f"  always #{PERIOD_NS / 2} clk = !clk;")

    # every settled value of the ports held low, from time 0 on
    if watched:
        lines.append(f"  wire [{len(watched) - 1}:0] held_low = {{" + ",\n    ".join(watched) + "};")
        lines.append("  initial $strobe(\"l %0.3f %b\", $realtime, held_low);")
        lines.append("  always @(held_low) $strobe(\"l %0.3f %b\", $realtime, held_low);")

    # Every flop takes its load at the first rising edge. Its data input is
    # forced with the inverse of the wanted QN and released before the next
    # edge. The force also holds the net outside the cell, which no flop
    # samples until the release.
    if loads:
        lines.append("  initial begin")
        for chain in chains:
            for flop, value in zip(chain["flops"], loads[chain["index"]]):
                lines.append(f"    force dut.{flop['path']}.{flop['data']} = 1'b{1 - value};")
        lines.append(f"    #{PERIOD_NS};")
        for chain in chains:
            for flop in chain["flops"]:
                lines.append(f"    release dut.{flop['path']}.{flop['data']};")
        lines.append("  end")

    # drive at the falling edge, sample the outputs just before the rising one
    lines += [
        "  initial begin",
        f"    $readmemb(\"{pattern_file}\", pattern);",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      scan_in_bits = pattern[cycle];",
        f"      #{PERIOD_NS * 0.4};",
        "      $display(\"o %b\", scan_out);",
        f"      #{PERIOD_NS * 0.6};",
        "    end",
        f"    #{PERIOD_NS * 0.4};",
    ]
    for chain in chains:
        for position, flop in enumerate(chain["flops"]):
            lines.append(f"    $display(\"q {chain['index']} {position} %b\", dut.{flop['path']}.QN);")
    lines += ["    $finish;", "  end", "endmodule"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# the delay and polarity at which an output follows its pattern, if any
def lag_seen(observed, pattern):
    for lag in range(1, len(pattern) - 64):
        for polarity in (0, 1):
            if all(observed[t] == pattern[t - lag] ^ polarity for t in range(lag, len(pattern))):
                return lag, polarity
    return None


# Cycle n runs from rising edge n - 1 to rising edge n; cycle 0 ends at the
# first edge, the load with --load.
def shift_cycle(time_ns):
    edge = PERIOD_NS / 2
    return 0 if time_ns < edge - 1e-6 else int((time_ns - edge + 1e-6) // PERIOD_NS) + 1


def cycle_place(cycle):
    return "before edge 0" if cycle == 0 else f"after edge {cycle - 1}"


def macro_argument(text):
    match = re.fullmatch(r"(\w+)=([^,]+),([^,]+)", text)
    if not match:
        raise argparse.ArgumentTypeError(f"{text} is not MODULE=NETLIST,CHAINS")
    return match.groups()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("top")
    parser.add_argument("chains")
    parser.add_argument("--work", default="build/verify/scan")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--macro", type=macro_argument, action="append", default=[],
                        metavar="MODULE=NETLIST,CHAINS",
                        help="a macro's stitched netlist and chain list; its chains that the top's list "
                             "does not hold are checked through every instance")
    parser.add_argument("--blackbox", nargs="*", default=[],
                        help="netlists of macros to leave empty; their chains go unchecked")
    parser.add_argument("--load", action="store_true",
                        help="load every flop at the first edge, then shift for a fixed number of cycles")
    parser.add_argument("--only", type=int, nargs="+", help="chains to check, all by default")
    parser.add_argument("--jobs", type=int, default=1, help="simulations at once, each with its own chains")
    parser.add_argument("--low-in-shift", nargs="+", default=[], metavar="PORT",
                        help="output ports of the top (glob, * and ? only) that must be low in every cycle "
                             "with scan_en high")
    arguments = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    model_dir = os.path.join(flow_home, "platforms/asap7/verilog/stdcell")
    inputs = [arguments.netlist, arguments.chains] + arguments.blackbox
    inputs += [path for _, netlist, chains in arguments.macro for path in (netlist, chains)]
    for path in inputs:
        if not os.path.isfile(path):
            print(f"FAIL: {path} does not exist")
            return 1
    work = arguments.work
    os.makedirs(work, exist_ok=True)
    started = time.time()

    # netlists
    modules = {}
    sources = {}
    module_lists = {}
    for name, netlist, chains_path in arguments.macro:
        modules[name] = read_netlist(netlist, name)
        module_lists[name] = read_chains(chains_path)
    for netlist in arguments.blackbox:
        path, design = write_blackbox(netlist, work)
        modules[design["name"]] = design
        sources[design["name"]] = path
    top = read_netlist(arguments.netlist, arguments.top)
    for design in list(modules.values()) + [top]:
        split_macro_pins(design, modules)
        find_drivers(design, modules)

    # ports held low in shift
    held_low, unmatched = ports_held_low(top, arguments.low_in_shift)
    if unmatched:
        print(f"FAIL: no output port of {top['name']} matches {', '.join(unmatched)}")
        return 1
    if held_low and top["ports"].get("scan_en", ("",))[0] != "input":
        print(f"FAIL: {top['name']} has no scan_en input to hold its ports low with")
        return 1

    # chains of the top, then those through the macros
    top_list = read_chains(arguments.chains)
    own_indices = {chain["index"] for chain in top_list}
    module_chains = {name: [chain for chain in chains if chain["index"] not in own_indices]
                     for name, chains in module_lists.items()}
    found = own_indices | {chain["index"] for chains in module_chains.values() for chain in chains}
    wanted = set(arguments.only) if arguments.only else found
    if wanted - found or len(found) != sum(len(chains) for chains in module_chains.values()) + len(top_list):
        print(f"FAIL: chains {sorted(found)} found, {sorted(wanted)} asked, and each must be listed once")
        return 1
    top_list = [chain for chain in top_list if chain["index"] in wanted]
    module_chains = {name: [chain for chain in chains if chain["index"] in wanted]
                     for name, chains in module_chains.items()}

    chains = []
    for design, chain in [(top, chain) for chain in top_list] + \
            [(modules[name], chain) for name, macro_list in module_chains.items() for chain in macro_list]:
        missing = [flop for flop in chain["flops"] if flop not in design["cells"]]
        if missing:
            print(f"FAIL: chain {chain['index']}: {len(missing)} listed flops are not in {design['name']}, "
                  f"first {missing[0]}")
            return 1
    for chain in top_list:
        chains.append(chain_record(chain["index"], chain["clock"],
                                   own_steps(top, chain["flops"], chain["index"])))
    broken = []
    for name, macro_list in module_chains.items():
        chains += [through_chain(top, modules, name, chain, broken) for chain in macro_list]
    chains.sort(key=lambda chain: chain["index"])
    for index, message in broken:
        print(f"FAIL chain {index}: {message}")

    # pattern, and the load of every flop
    longest = max(chain["length"] for chain in chains)
    cycles = 1 + EXTRA_CYCLES if arguments.load else longest + EXTRA_CYCLES
    chain_count = max(chain["index"] for chain in chains) + 1
    draw = random.Random(arguments.seed)
    pattern = [[draw.randint(0, 1) for _ in range(cycles)] for _ in range(chain_count)]
    pattern_file = os.path.abspath(os.path.join(work, "pattern.mem"))
    with open(pattern_file, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(pattern[index][cycle]) for index in reversed(range(chain_count))) + "\n")
    loads = {}
    if arguments.load:
        loads = {chain["index"]: [draw.randint(0, 1) for _ in chain["flops"]] for chain in chains}

    # groups of chains of about the same size, each simulated on its own with
    # the netlists cut to the cones of its flops
    groups = [[] for _ in range(max(1, min(arguments.jobs, len(chains))))]
    for chain in sorted(chains, key=lambda chain: -chain["length"]):
        min(groups, key=lambda group: sum(member["length"] for member in group)).append(chain)

    # Each port held low goes with the group that shifts most of the flops
    # behind it, so that the load reaches them; a port without any goes with
    # the lightest group.
    chain_of = {(None, flop): chain["index"] for chain in top_list for flop in chain["flops"]}
    for cell, macro_list in module_chains.items():
        chain_of.update({(cell, flop): chain["index"] for chain in macro_list for flop in chain["flops"]})
    group_of = {chain["index"]: number for number, group in enumerate(groups) for chain in group}
    lightest = min(range(len(groups)), key=lambda number: sum(chain["length"] for chain in groups[number]))
    watched = [[] for _ in groups]
    for bit in held_low:
        votes = collections.Counter()
        for instance, flop in flops_behind(top, modules, bit):
            index = chain_of.get((top["cells"][instance] if instance else None, flop))
            if index in group_of:
                votes[group_of[index]] += 1
        watched[votes.most_common(1)[0][0] if votes else lightest].append(bit)

    builds = []
    folders = []
    for group, group_watched in zip(groups, watched):
        indices = sorted(chain["index"] for chain in group)
        folder = work
        if len(groups) > 1:
            folder = os.path.join(work, "chains_" + "_".join(str(index) for index in indices))
            os.makedirs(folder, exist_ok=True)
        top_group = [chain for chain in top_list if chain["index"] in indices]
        top_group += [{"index": chain["index"], "flops": []} for chain in group if "through" in chain]
        module_group = {name: [chain for chain in macro_list if chain["index"] in indices]
                        for name, macro_list in module_chains.items()}
        kept = reduce_to_cones(top, top_group, modules, module_group, group_watched)
        netlists = []
        sizes = []
        for design in [top] + list(modules.values()):
            if design["name"] in sources:
                netlists.append(sources[design["name"]])
                continue
            sizes.append(f"{design['name']} {len(kept[design['name']])} of {len(design['cells'])}")
            netlists.append(write_reduced(design, kept[design["name"]], folder))
        print(f"chains {', '.join(str(index) for index in indices)}: cells kept, {', '.join(sizes)}"
              + (f"; {len(group_watched)} ports held low" if group_watched else ""))
        models = write_cell_models(cells_used(netlists), model_dir, folder)
        bench = os.path.join(folder, "scan_tb.v")
        write_bench(bench, arguments.top, top["ports"], group, chain_count, cycles, pattern_file, loads,
                    group_watched)
        program = os.path.join(folder, "scan_tb.vvp")
        builds.append((["iverilog", "-g2012", "-s", "scan_tb", "-o", program, bench] + netlists + models,
                       os.path.join(folder, "build.log")))
        folders.append(folder)

    for folder, code in zip(folders, run_all(builds)):
        if code != 0:
            print(f"FAIL: build, see {folder}/build.log")
            return 1
    run_all([(["vvp", "-n", os.path.join(folder, "scan_tb.vvp")], os.path.join(folder, "run.log"))
             for folder in folders])

    observed = {}
    states = {}
    first_high = {}
    first_one = {}
    for group, folder, group_watched in zip(groups, folders, watched):
        outputs = []
        samples = 0
        with open(os.path.join(folder, "run.log")) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["o"]:
                    outputs.append(words[1])
                elif words[:1] == ["q"]:
                    states[(int(words[1]), int(words[2]))] = words[3]
                elif words[:1] == ["l"] and len(words[2]) == len(group_watched):
                    samples += 1
                    cycle = shift_cycle(float(words[1]))
                    for bit, value in zip(group_watched, words[2]):
                        if value != "0" and bit not in first_high:
                            first_high[bit] = (cycle, value)
                        if value == "1" and bit not in first_one:
                            first_one[bit] = cycle
        if group_watched and not samples:
            print(f"FAIL: no values of the ports held low, see {folder}/run.log")
            return 1
        if len(outputs) != cycles:
            print(f"FAIL: the simulation stopped after {len(outputs)} of {cycles} cycles, "
                  f"see {folder}/run.log")
            return 1
        for chain in group:
            observed[chain["index"]] = outputs

    # The bits that each chain should show, in shift order: the load from the
    # last flop back to the first (or nothing known without one), then the
    # pattern. scan_out shows bit t before edge t, and flop p ends with bit
    # cycles - 1 - p + length.
    failed = {index for index, _ in broken}
    for chain in chains:
        index = chain["index"]
        length = chain["length"]
        if arguments.load:
            loaded = [value ^ parity for value, parity in zip(loads[index], chain["parity"])]
            stream = [None] + loaded[::-1] + pattern[index][1:]
        else:
            stream = [None] * length + pattern[index]
        column = chain_count - 1 - index
        bits = [observed[index][t][column] for t in range(cycles)]
        checked = [t for t in range(cycles) if stream[t] is not None]
        out_wrong = [t for t in checked if bits[t] != str(stream[t] ^ chain["out_parity"])]
        flops_wrong = [flop["name"] for position, flop in enumerate(chain["flops"])
                       if states.get((index, position)) != str(stream[cycles - 1 - position + length]
                                                               ^ chain["parity"][position])]
        label = f"chain {index} ({chain['clock']}"
        label += f", through {chain['through']})" if "through" in chain else ")"
        if not out_wrong and not flops_wrong:
            if arguments.load:
                print(f"pass {label}: {length} flops, {len(checked)} bits out after the load, "
                      f"every flop right")
            else:
                print(f"pass {label}: {length} flops, pattern out after {length} cycles")
            continue
        failed.add(index)
        known = [int(bit) if bit in "01" else -1 for bit in bits]
        seen = None if arguments.load else lag_seen(known, pattern[index])
        if not out_wrong:
            print(f"FAIL {label}: scan_out[{index}] right, but flops hold the wrong bits")
        elif seen:
            print(f"FAIL {label}: pattern out after {seen[0]} cycles"
                  f"{' inverted' if seen[1] != chain['out_parity'] else ''}, expected {length}")
        else:
            unknown = sum(1 for t in checked if bits[t] not in "01")
            print(f"FAIL {label}: {len(out_wrong)} of {len(checked)} bits at scan_out[{index}] wrong"
                  f" ({unknown} unknown), first before edge {out_wrong[0]}")
        if flops_wrong:
            print(f"  {len(flops_wrong)} of {length} flops hold the wrong bit, first {flops_wrong[0]}")

    # ports held low, over every cycle from time 0 to the end
    if held_low:
        patterns = ", ".join(arguments.low_in_shift)
        position = {bit: number for number, bit in enumerate(held_low)}
        offenders = sorted(first_high, key=lambda bit: (first_high[bit][0], position[bit]))
        if not offenders:
            print(f"pass low in shift: {len(held_low)} ports ({patterns}) low from time 0 through "
                  f"all {cycles} edges")
        else:
            bit = offenders[0]
            cycle, value = first_high[bit]
            print(f"FAIL low in shift: {bit} is {value} in cycle {cycle} ({cycle_place(cycle)}), "
                  f"{len(offenders)} of {len(held_low)} ports ({patterns}) not low in some cycle")
            if value != "1" and first_one:
                one = min(first_one, key=lambda other: (first_one[other], position[other]))
                print(f"  first 1: {one} in cycle {first_one[one]} ({cycle_place(first_one[one])}), "
                      f"{len(first_one)} ports 1 in some cycle")

    if arguments.load:
        print(f"{len(chains)} chains, 1 load and {cycles - 1} shift cycles, {time.time() - started:.0f} s")
    else:
        print(f"{len(chains)} chains, {cycles} shift cycles, {time.time() - started:.0f} s")
    problems = [f"{len(failed)} chains"] if failed else []
    problems += [f"{len(first_high)} ports not low"] if first_high else []
    print("SCAN SHIFT PASS" if not problems else f"SCAN SHIFT FAIL: {', '.join(problems)}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
