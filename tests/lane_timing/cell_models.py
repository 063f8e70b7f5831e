#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from scan_shift import CELL_FILES

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*_ASAP7_75t_(?:R|L|SL))\s+(?:\\\S+|\w+)\s*\(([^;]*)\);", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    model_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    texts = []
    modules = {}
    for file_name in CELL_FILES:
        path = os.path.join(model_dir, file_name)
        if not os.path.isfile(path):
            print(f"FAIL: no cell models at {path}")
            return 1
        with open(path) as handle:
            text = handle.read()
        texts.append(text)
        for module in re.finditer(r"^module\s+(\w+)\b.*?^endmodule", text, re.S | re.M):
            modules[module.group(1)] = module.group(0)

    with open(arguments.netlist) as handle:
        used = {}
        for cell, connections in INSTANCE.findall(handle.read()):
            used[cell] = used.get(cell, False) or "." in connections

    # The models of the low and super-low thresholds are the regular ones under the cell's
    # own name, so their timing comes from the SDF alone.
    derived = []
    for cell in sorted(set(used) - set(modules)):
        regular = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)
        if regular in modules:
            derived.append(re.sub(r"^module\s+\w+", f"module {cell}", modules[regular]))
        elif not used[cell]:
            derived.append(f"module {cell};\nendmodule")
        else:
            print(f"FAIL: no model for cell {cell}")
            return 1

    with open(arguments.output, "w") as handle:
        for text in texts:
            handle.write(text + "\n")
        handle.write("`timescale 1ns/10ps\n")
        for module in derived:
            handle.write(f"`celldefine\n{module}\n`endcelldefine\n\n")
    print(f"cells: {len(used)} kinds in the netlist, {len(derived)} derived")
    return 0


if __name__ == "__main__":
    sys.exit(main())
