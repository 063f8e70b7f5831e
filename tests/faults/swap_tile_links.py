#!/usr/bin/env python3
"""deliberate test bug: writes a copy of the strip's netlist in which one chain
passes two neighbouring tile instances in the wrong order (u_tile3 before
u_tile2 by default). Used to show that tests/scan_shift.py fails on tile
links that are out of order."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=1)
    parser.add_argument("--tile", type=int, default=2, help="the first of the two tiles")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    names = [f"u_tile{arguments.tile + offset}" for offset in range(3)]
    spans = []
    nets = []
    for name in names:
        instance = re.search(r"^\s*hbm_tile\s+" + name + r"\s*\((.*?)\);", text, re.S | re.M)
        if not instance:
            sys.exit(f"no instance {name}")
        pin = re.search(r"\.scan_in\(\{([^{}]*)\}\)", instance.group(1))
        if not pin:
            sys.exit(f"{name}: scan_in is not a concatenation")
        items = [match for match in re.finditer(r"\\\S+|[^\s,]+", pin.group(1))]
        item = items[len(items) - 1 - arguments.chain]
        offset = instance.start(1) + pin.start(1)
        spans.append((offset + item.start(), offset + item.end()))
        nets.append(item.group(0))

    # the second tile takes the first one's input, the first the second one's
    # output, and the third the first one's output
    order = [nets[2], nets[0], nets[1]]
    for index in sorted(range(3), key=lambda index: spans[index][0], reverse=True):
        start, end = spans[index]
        text = text[:start] + order[index] + text[end:]
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"chain {arguments.chain}: scan_in of {', '.join(names)} now {', '.join(order)} "
          f"(was {', '.join(nets)})")


if __name__ == "__main__":
    main()
