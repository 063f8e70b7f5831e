#!/usr/bin/env python3
import argparse
import re
import sys

CELL = re.compile(r"^(\w+_ASAP7_75t_(?:R|L|SL|SRAM))$")
TAP = re.compile(r"^TAPCELL", re.I)
FILLER = re.compile(r"^(FILLER|DECAP)", re.I)
CLOCK_NAMES = ("clkbuf", "clkload", "trunk_", "cfg_delay")
PORT_NAMES = re.compile(r"^(input|output)\d+$|_port_buffer\d*$")
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|\w+)\s*\((.*)\)$", re.S)
NET = r"\\\S+\s|[^\s(){},]+"
PIN = re.compile(rf"\.(\w+)\s*\(\s*(\{{(?:\s*(?:{NET})\s*,?)*\}}|(?:{NET})?)\s*\)\s*,?")
DECLARATION = re.compile(r"^(input|output|inout|wire)\b\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
KINDS = ("hold buffers", "port buffers", "clock cells", "others", "taps", "fillers")


class NetlistError(Exception):
    pass


def bare(name):
    return name.strip().lstrip("\\")


def nets_of(text):
    text = text.strip()
    if text.startswith("{"):
        return [bare(net) for net in re.findall(NET, text[1:-1])]
    return [bare(text)] if text else []


def read_module(path):
    try:
        text = open(path).read()
    except (OSError, UnicodeDecodeError) as error:
        raise NetlistError(str(error))
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    body = re.search(r"\bmodule\s+(\\\S+|\w+)\s*(\(.*?\))?\s*;(.*?)\bendmodule\b", text, re.S)
    if body is None:
        raise NetlistError(f"no module in {path}")
    if re.search(r"\bmodule\b", text[body.end():]):
        raise NetlistError(f"more than one module in {path}")

    ports = set()
    cells = []
    for statement in body.group(3).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            if declaration.group(1) == "wire":
                continue
            for name in declaration.group(5).split(","):
                name = bare(name)
                if declaration.group(2):
                    low, high = sorted((int(declaration.group(3)), int(declaration.group(4))))
                    ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
                else:
                    ports.add(name)
            continue
        if statement.startswith("assign "):
            continue
        instance = INSTANCE.match(statement)
        if instance is None:
            raise NetlistError(f"unparsed statement: {statement[:80]}")
        connections = instance.group(3)
        pins = {}
        for match in PIN.finditer(connections):
            pins[match.group(1)] = nets_of(match.group(2))
        if PIN.sub("", connections).strip():
            raise NetlistError(f"unparsed connections of {instance.group(2)}")
        cells.append((instance.group(1), bare(instance.group(2)), pins))
    return ports, cells


def port_buffers(ports, cells):
    # A port buffer is the only cell on its port's net. Hold repair can put its own buffer
    # between the port and the port buffer, so the names are matched as well.
    users = {}
    for index, (_, _, pins) in enumerate(cells):
        for nets in pins.values():
            for net in nets:
                if net in ports:
                    users.setdefault(net, []).append(index)
    found = set()
    for net, indices in users.items():
        if len(indices) == 1 and cells[indices[0]][0].startswith("BUF"):
            found.add(indices[0])
    return found


def kind(master, name, is_port_buffer):
    if TAP.match(master):
        return "taps"
    if FILLER.match(master):
        return "fillers"
    if name.startswith("hold"):
        return "hold buffers"
    if master.startswith("ICG") or name.startswith(CLOCK_NAMES):
        return "clock cells"
    if is_port_buffer or PORT_NAMES.search(name):
        return "port buffers"
    return "others"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--hold-max", type=int, help="most hold buffers allowed")
    parser.add_argument("--cells-max", type=int, help="most placed cells allowed, taps and fillers apart")
    parser.add_argument("--cells-listed", type=int,
                        help="the listed miss of --cells-max: a count above the bar and at most this figure is "
                             "a known miss, a count within the bar fails, since the list is then wrong")
    arguments = parser.parse_args()
    if arguments.cells_listed is not None and (arguments.cells_max is None
                                               or arguments.cells_listed <= arguments.cells_max):
        parser.error("--cells-listed needs --cells-max below it")

    try:
        ports, cells = read_module(arguments.netlist)
    except NetlistError as error:
        print(f"LAYOUT COUNTS FAIL: {error}")
        return 2

    # tiles count as users of a port's net, though not as cells
    buffers = port_buffers(ports, cells)
    counts = dict.fromkeys(KINDS, 0)
    for index, (master, name, _) in enumerate(cells):
        if CELL.match(master):
            counts[kind(master, name, index in buffers)] += 1
    if sum(counts.values()) == 0:
        print(f"LAYOUT COUNTS FAIL: no ASAP7 cell found in {arguments.netlist}")
        return 2
    placed = sum(counts[name] for name in KINDS[:4])

    for name in KINDS:
        print(f"{name:<14}{counts[name]:>8}")
    print(f"{'placed cells':<14}{placed:>8}")

    # A listed miss that is met fails, as does a miss above its listed figure.
    failures = []
    misses = []
    if arguments.hold_max is not None and counts["hold buffers"] > arguments.hold_max:
        failures.append(f"{counts['hold buffers']} hold buffers against at most {arguments.hold_max}")
    if arguments.cells_max is not None:
        listed = arguments.cells_listed
        if placed <= arguments.cells_max and listed is not None:
            failures.append(f"{placed} placed cells meet the bar of {arguments.cells_max}, "
                            f"which is listed as missed at {listed}")
        elif placed > arguments.cells_max and listed is None:
            failures.append(f"{placed} placed cells against at most {arguments.cells_max}")
        elif placed > arguments.cells_max and placed > listed:
            failures.append(f"{placed} placed cells against at most {arguments.cells_max}, "
                            f"above the listed miss of {listed}")
        elif placed > arguments.cells_max:
            misses.append(f"{placed} placed cells against at most {arguments.cells_max}, "
                          f"listed at {listed}")
    if failures:
        print(f"LAYOUT COUNTS FAIL: {', '.join(failures)}")
        return 1
    for miss in misses:
        print(f"KNOWN MISS: {miss}")
    print(f"LAYOUT COUNTS PASS, {len(misses)} known miss" if misses else "LAYOUT COUNTS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
