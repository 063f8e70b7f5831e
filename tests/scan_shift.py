#!/usr/bin/env python3
"""Shifts a random pattern through every scan chain of a stitched netlist."""

import argparse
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


def read_instances(body):
    instances = {}
    for cell, name, pins in INSTANCE.findall(body):
        if cell in ("input", "output", "wire", "assign", "module"):
            continue
        instances[net_name(name)] = (cell, {pin: net_name(net) for pin, net in PIN.findall(pins)})
    return instances


def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^module\s+%s\b(.*?)^endmodule" % re.escape(top), text, re.S | re.M)
    if not match:
        sys.exit(f"FAIL: no module {top} in {path}")
    body = match.group(1)

    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);",
                                              body, re.M):
        bits = 1
        if width:
            high, low = (int(value) for value in width[1:-1].split(":"))
            bits = abs(high - low) + 1
        for name in names.split(","):
            ports[name.strip()] = (direction, bits)
    return ports, read_instances(body)


# cells of every module in the given files that none of them defines
def cells_used(paths):
    used = {}
    defined = set()
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        defined |= set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
        for cell, connections in read_instances(text).values():
            used[cell] = used.get(cell, False) or bool(connections)
    return {cell: has_pins for cell, has_pins in used.items() if cell not in defined}


# The clock tree and the clock gates switch in zero time. Every flop output
# takes 10 ps, so that a flop further down the tree cannot take its
# neighbour's new value.
# a module with the ports of a netlist's first module and nothing inside
def write_blackbox(netlist, work):
    with open(netlist) as handle:
        text = handle.read()
    name = re.search(r"^module\s+(\w+)", text, re.M).group(1)
    ports, _ = read_netlist(netlist, name)
    lines = [f"module {name} ({', '.join(ports)});"]
    for port, (direction, bits) in ports.items():
        lines.append(f"  {direction} [{bits - 1}:0] {port};")
    path = os.path.join(work, f"{name}_blackbox.v")
    with open(path, "w") as handle:
        handle.write("\n".join(lines + ["endmodule"]) + "\n")
    return path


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
def inversions_before(net, drivers, instances):
    count = 0
    for _ in range(64):
        if net not in drivers:
            return count
        cell, _ = instances[drivers[net]]
        if cell.startswith(("SDF", "DFF")):
            return count
        if cell.startswith("INV"):
            count += 1
        elif not cell.startswith(("BUF", "HB")):
            return count
        net = instances[drivers[net]][1]["A"]
    return count


def escaped(name):
    return "\\" + name + " " if re.search(r"[^\w]", name) else name


def write_bench(path, top, ports, chains, cycles, pattern_file):
    chain_count = max(chain["index"] for chain in chains) + 1
    lines = ["`timescale 1ns/10ps", "module scan_tb;", f"  reg [{chain_count - 1}:0] pattern [0:{cycles - 1}];",
             "  reg clk = 0;", f"  reg [{chain_count - 1}:0] scan_in_bits = 0;", "  integer cycle;"]
    connections = []
    for name, (direction, bits) in ports.items():
        if direction == "output":
            lines.append(f"  wire [{bits - 1}:0] {name};")
            connections.append(f".{name}({name})")
        elif name.startswith("clk"):
            connections.append(f".{name}(clk)")
        elif name == "scan_en":
            connections.append(f".{name}(1'b1)")
        elif name == "scan_in":
            connections.append(f".{name}(scan_in_bits[{bits - 1}:0])")
        else:
            connections.append(f".{name}({bits}'d0)")
    lines.append(f"  {top} dut (" + ",\n    ".join(connections) + ");")
    lines.append(f"  always #{PERIOD_NS / 2} clk = !clk;")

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
            lines.append(f"    $display(\"q {chain['index']} {position} %b\", dut.{escaped(flop)}.QN);")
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("top")
    parser.add_argument("chains")
    parser.add_argument("--work", default="build/verify/scan")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cells", nargs="*", default=[], help="more Verilog, such as a macro's netlist")
    parser.add_argument("--blackbox", nargs="*", default=[],
                        help="netlists of macros to leave empty; their chains go unchecked")
    arguments = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    model_dir = os.path.join(flow_home, "platforms/asap7/verilog/stdcell")
    for path in (arguments.netlist, arguments.chains):
        if not os.path.isfile(path):
            print(f"FAIL: {path} does not exist")
            return 1
    work = arguments.work
    os.makedirs(work, exist_ok=True)
    started = time.time()

    chains = read_chains(arguments.chains)
    ports, instances = read_netlist(arguments.netlist, arguments.top)
    drivers = {}
    for name, (cell, connections) in instances.items():
        for pin, net in connections.items():
            if pin in DRIVEN_PINS:
                drivers[net] = name
    for chain in chains:
        missing = [flop for flop in chain["flops"] if flop not in instances]
        if missing:
            print(f"FAIL: chain {chain['index']}: {len(missing)} listed flops are not in the netlist, "
                  f"first {missing[0]}")
            return 1

    # expected state of every flop: each scan flop and each inverter inverts
    for chain in chains:
        parity = []
        total = 0
        for flop in chain["flops"]:
            total += 1 + inversions_before(instances[flop][1]["SI"], drivers, instances)
            parity.append(total % 2)
        chain["parity"] = parity
        chain["out_parity"] = (total + inversions_before(f"scan_out[{chain['index']}]", drivers,
                                                         instances)) % 2

    longest = max(chain["length"] for chain in chains)
    cycles = longest + EXTRA_CYCLES
    chain_count = max(chain["index"] for chain in chains) + 1
    draw = random.Random(arguments.seed)
    pattern = [[draw.randint(0, 1) for _ in range(cycles)] for _ in range(chain_count)]
    pattern_file = os.path.abspath(os.path.join(work, "pattern.mem"))
    with open(pattern_file, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(pattern[index][cycle]) for index in reversed(range(chain_count))) + "\n")

    extra = arguments.cells + [write_blackbox(path, work) for path in arguments.blackbox]
    models = write_cell_models(cells_used([arguments.netlist] + extra), model_dir, work)
    bench = os.path.join(work, "scan_tb.v")
    write_bench(bench, arguments.top, ports, chains, cycles, pattern_file)
    program = os.path.join(work, "scan_tb.vvp")
    build = subprocess.run(["iverilog", "-g2012", "-s", "scan_tb", "-o", program, bench, arguments.netlist]
                           + extra + models, capture_output=True, text=True)
    with open(os.path.join(work, "build.log"), "w") as handle:
        handle.write(build.stdout + build.stderr)
    if build.returncode != 0:
        print(f"FAIL: build, see {work}/build.log")
        return 1
    run = subprocess.run(["vvp", "-n", program], capture_output=True, text=True)
    with open(os.path.join(work, "run.log"), "w") as handle:
        handle.write(run.stdout + run.stderr)

    observed = []
    states = {}
    for line in run.stdout.splitlines():
        words = line.split()
        if words[:1] == ["o"]:
            observed.append(words[1])
        elif words[:1] == ["q"]:
            states[(int(words[1]), int(words[2]))] = words[3]
    if len(observed) != cycles:
        print(f"FAIL: the simulation stopped after {len(observed)} of {cycles} cycles, see {work}/run.log")
        return 1

    failed = 0
    for chain in chains:
        index = chain["index"]
        length = chain["length"]
        column = chain_count - 1 - index
        bits = [observed[t][column] for t in range(cycles)]
        wanted = [pattern[index][t - length] ^ chain["out_parity"] for t in range(length, cycles)]
        shown = [int(bit) if bit in "01" else None for bit in bits[length:]]
        flops_wrong = [flop for position, flop in enumerate(chain["flops"])
                       if states.get((index, position)) != str(pattern[index][cycles - 1 - position]
                                                               ^ chain["parity"][position])]
        if shown == wanted and not flops_wrong:
            print(f"pass chain {index} ({chain['clock']}): {length} flops, pattern out after {length} cycles")
            continue
        failed += 1
        known = [int(bit) if bit in "01" else -1 for bit in bits]
        seen = lag_seen(known, pattern[index])
        if seen:
            print(f"FAIL chain {index} ({chain['clock']}): pattern out after {seen[0]} cycles"
                  f"{' inverted' if seen[1] != chain['out_parity'] else ''}, expected {length}")
        else:
            unknown = sum(1 for bit in bits[length:] if bit not in "01")
            print(f"FAIL chain {index} ({chain['clock']}): pattern never seen at scan_out[{index}]"
                  f" ({unknown} unknown bits after {length} cycles)")
        if flops_wrong:
            print(f"  {len(flops_wrong)} of {length} flops hold the wrong bit, first {flops_wrong[0]}")

    print(f"{len(chains)} chains, {cycles} shift cycles, {time.time() - started:.0f} s")
    print("SCAN SHIFT PASS" if not failed else f"SCAN SHIFT FAIL: {failed} chains")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
