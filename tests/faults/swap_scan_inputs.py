#!/usr/bin/env python3
"""deliberate test bug: writes a copy of a stitched netlist in which two flops
of one chain take each other's scan input. Used to show that
tests/scan_shift.py fails on a broken chain."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=1)
    parser.add_argument("--positions", type=int, nargs=2, default=[100, 200])
    arguments = parser.parse_args()

    flops = []
    current = None
    with open(arguments.chains) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "chain":
                current = int(words[1])
            elif words and current == arguments.chain:
                flops.append(words[0].replace("\\[", "[").replace("\\]", "]"))
    names = [flops[position] for position in arguments.positions]

    with open(arguments.netlist) as handle:
        text = handle.read()
    inputs = []
    spans = []
    for name in names:
        match = re.search(r"\\" + re.escape(name) + r" \s*\((.*?)\);", text, re.S)
        if not match:
            sys.exit(f"no instance {name}")
        pin = re.search(r"\.SI\(([^()]*)\)", match.group(1))
        inputs.append(pin.group(1))
        spans.append((match.start(1) + pin.start(1), match.start(1) + pin.end(1)))

    # the later span first, so that the earlier one keeps its offsets
    order = sorted(range(2), key=lambda index: spans[index][0], reverse=True)
    for index in order:
        start, end = spans[index]
        text = text[:start] + inputs[1 - index] + text[end:]
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"chain {arguments.chain}: SI of {names[0]} ({inputs[0]}) and {names[1]} ({inputs[1]}) swapped")


if __name__ == "__main__":
    main()
