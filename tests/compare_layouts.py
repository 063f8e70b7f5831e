#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

STANDARD_CELL = re.compile(r"_ASAP7_75t_\w+$")
SUPPLY_USES = ("POWER", "GROUND")
SHOWN = 10

TOP_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS",
                  "HISTORY", "DIEAREA", "ROW", "TRACKS", "GCELLGRID", "COMPONENTMASKSHIFT"}
SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTS",
            "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS",
            "SCANCHAINS", "GROUPS"}
PIN_ANTENNA_KEYS = {"ANTENNAPINPARTIALMETALAREA", "ANTENNAPINPARTIALMETALSIDEAREA",
                    "ANTENNAPINPARTIALCUTAREA", "ANTENNAPINDIFFAREA", "ANTENNAMODEL",
                    "ANTENNAPINGATEAREA", "ANTENNAPINMAXAREACAR", "ANTENNAPINMAXSIDEAREACAR",
                    "ANTENNAPINMAXCUTCAR"}
NET_VALUE_KEYS = {"VOLTAGE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP"}
SWAPPED_ORIENTS = {"W", "E", "FW", "FE"}


class DefError(Exception):
    pass


def orient_point(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x)}[orient]


def show_point(point):
    return "(" + " ".join(f"{value:g}" for value in point) + ")"


class Layout:
    def __init__(self, path, with_blocks):
        self.path = path
        self.with_blocks = with_blocks
        self.design = None
        self.units = None
        self.die = None
        self.rows = []
        self.found = set()
        self.pins = {}
        self.blocks = {}
        self.vias = {}
        self.grid = Counter()
        self.grid_vias = set()
        self.stripes = Counter()

    def micron(self, text):
        if self.units is None:
            raise DefError("coordinates come before UNITS DISTANCE MICRONS")
        return round(int(text) / self.units, 6)

    def point(self, words, index, previous=None):
        if words[index] != "(":
            raise DefError(f"expected '(' but found '{words[index]}'")
        close = words.index(")", index)
        values = words[index + 1:close]
        if len(values) not in (2, 3):
            raise DefError(f"bad point ( {' '.join(values)} )")
        point = []
        for axis, value in enumerate(values):
            if value == "*":
                if previous is None:
                    raise DefError("'*' in the first point of a path")
                point.append(previous[axis])
            else:
                point.append(self.micron(value))
        return tuple(point), close + 1

    # file

    def read(self):
        section = None
        statement = []
        start = 0
        skipping = False
        declared = {}
        counted = Counter()
        ended = False
        number = 0
        with open(self.path) as handle:
            for number, line in enumerate(handle, 1):
                if ended:
                    if line.strip():
                        raise DefError(f"line {number}: text after END DESIGN")
                    continue
                if section and not self.parsed(section):
                    stripped = line.lstrip()
                    if stripped.startswith("END") and stripped.split()[:2] == ["END", section]:
                        section = None
                    continue

                if section == "COMPONENTS" and not statement:
                    words = line.split()
                    if skipping:
                        skipping = words[-1:] != [";"]
                        continue
                    if len(words) > 2 and words[0] == "-" and STANDARD_CELL.search(words[2]):
                        counted[section] += 1
                        skipping = words[-1] != ";"
                        continue

                words = line.replace("(", " ( ").replace(")", " ) ").split()
                if not words:
                    continue
                if section is None and not statement:
                    if words[0] == "END" and words[1:2] == ["DESIGN"]:
                        ended = True
                        continue
                    if words[0] in SECTIONS:
                        section = words[0]
                        self.found.add(section)
                        if len(words) > 1:
                            try:
                                declared[section] = int(words[1])
                            except ValueError:
                                raise DefError(f"line {number}: bad count in '{line.strip()}'")
                        continue
                if section and not statement and words[:2] == ["END", section]:
                    section = None
                    continue

                if not statement:
                    start = number
                for word in words:
                    if word != ";":
                        statement.append(word)
                        continue
                    try:
                        if section is None:
                            self.top_statement(statement)
                        else:
                            counted[section] += 1
                            self.section_statement(section, statement)
                    except (DefError, ValueError, IndexError, KeyError) as error:
                        raise DefError(f"line {start}: cannot parse '{' '.join(statement[:8])} ...': {error}")
                    statement = []
                    start = number

        if number == 0:
            raise DefError("the file is empty")
        if not ended:
            raise DefError("no END DESIGN, the file is cut short")
        if statement or section:
            raise DefError(f"section {section} or statement at line {start} is not closed")
        for name, count in declared.items():
            if self.parsed(name) and counted[name] != count:
                raise DefError(f"{name} declares {count} items but {counted[name]} were read")

    def parsed(self, section):
        return section in ("PINS", "SPECIALNETS", "VIAS") or (
            section == "COMPONENTS" and self.with_blocks)

    def top_statement(self, words):
        keyword = words[0]
        if keyword not in TOP_STATEMENTS:
            raise DefError(f"unknown statement {keyword}")
        if keyword == "DESIGN":
            self.design = words[1]
        elif keyword == "UNITS":
            if words[1:3] != ["DISTANCE", "MICRONS"]:
                raise DefError("UNITS is not DISTANCE MICRONS")
            self.units = int(words[3])
        elif keyword == "DIEAREA":
            points = []
            index = 1
            while index < len(words):
                point, index = self.point(words, index)
                points.append(point)
            if len(points) < 2:
                raise DefError("DIEAREA has fewer than two points")
            self.die = tuple(points)
        elif keyword == "ROW":
            x, y = self.micron(words[3]), self.micron(words[4])
            columns, lines, step_x, step_y = 1, 1, 0.0, 0.0
            if len(words) > 6 and words[6] == "DO":
                columns, lines = int(words[7]), int(words[9])
                if len(words) > 10 and words[10] == "STEP":
                    step_x, step_y = self.micron(words[11]), self.micron(words[12])
            self.rows.append({"site": words[2], "x": x, "y": y,
                              "right": round(x + columns * step_x, 6),
                              "top": round(y + (lines - 1) * step_y, 6)})

    def section_statement(self, section, words):
        if words[0] != "-":
            raise DefError("statement does not begin with '-'")
        if section == "PINS":
            self.read_pin(words)
        elif section == "SPECIALNETS":
            self.read_special_net(words)
        elif section == "VIAS":
            self.vias[words[1]] = " ".join(words[2:])
        elif section == "COMPONENTS":
            self.read_component(words)

    # pins

    def read_pin(self, words):
        name = words[1]
        pin = {"direction": "", "use": "SIGNAL", "ports": []}
        port = None
        index = 2
        while index < len(words):
            if words[index] != "+":
                raise DefError(f"unexpected '{words[index]}'")
            key = words[index + 1]
            index += 2
            if key == "NET":
                index += 1
            elif key == "SPECIAL":
                pass
            elif key in ("DIRECTION", "USE"):
                pin[key.lower()] = words[index]
                index += 1
            elif key == "PORT":
                port = {"shapes": [], "placement": None}
                pin["ports"].append(port)
            elif key in ("LAYER", "POLYGON", "VIA"):
                if port is None:
                    port = {"shapes": [], "placement": None}
                    pin["ports"].append(port)
                shape, index = self.pin_shape(key, words, index)
                port["shapes"].append(shape)
            elif key in ("FIXED", "PLACED", "COVER"):
                point, index = self.point(words, index)
                port["placement"] = (key, point, words[index])
                index += 1
            elif key in ("NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
                index += 1
            elif key in PIN_ANTENNA_KEYS:
                while index < len(words) and words[index] != "+":
                    index += 1
            else:
                raise DefError(f"unknown pin keyword {key}")
        if not pin["ports"]:
            raise DefError(f"pin {name} has no shape")
        for port in pin["ports"]:
            port["shapes"] = tuple(sorted(port["shapes"], key=repr))
        pin["ports"] = tuple(sorted(((port["shapes"], port["placement"] or ("UNPLACED",))
                                     for port in pin["ports"]), key=repr))
        self.pins[name] = pin

    def pin_shape(self, key, words, index):
        layer = words[index]
        index += 1
        while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
            index += 2
        if key == "VIA":
            point, index = self.point(words, index)
            return ("VIA", layer, point), index
        points = []
        while index < len(words) and words[index] == "(":
            point, index = self.point(words, index)
            points.append(point)
        if key == "LAYER" and len(points) != 2:
            raise DefError("pin rectangle without two corners")
        return (layer, tuple(points)), index

    def pin_box(self, pin):
        box = None
        for shapes, placement in pin["ports"]:
            if placement[0] == "UNPLACED":
                return None
            _, (origin_x, origin_y), orient = placement
            for shape in shapes:
                points = [shape[2]] if shape[0] == "VIA" else shape[1]
                for point in points:
                    x, y = orient_point(point[0], point[1], orient)
                    x, y = round(origin_x + x, 6), round(origin_y + y, 6)
                    if box is None:
                        box = [x, y, x, y]
                    box = [min(box[0], x), min(box[1], y), max(box[2], x), max(box[3], y)]
        return box

    def edge_order(self):
        die_x = [point[0] for point in self.die]
        die_y = [point[1] for point in self.die]
        left, bottom, right, top = min(die_x), min(die_y), max(die_x), max(die_y)
        edges = {"north": [], "south": [], "east": [], "west": []}
        for name, pin in self.pins.items():
            box = self.pin_box(pin)
            if box is None:
                continue
            if box[3] >= top:
                edges["north"].append((box[0], box[1], name))
            elif box[1] <= bottom:
                edges["south"].append((box[0], box[1], name))
            elif box[2] >= right:
                edges["east"].append((box[1], box[0], name))
            elif box[0] <= left:
                edges["west"].append((box[1], box[0], name))
        return {edge: [entry[2] for entry in sorted(entries)] for edge, entries in edges.items()}

    # blocks

    def read_component(self, words):
        name, master = words[1], words[2]
        if STANDARD_CELL.search(master):
            return
        placement = ("UNPLACED", None, None)
        index = 3
        while index < len(words):
            if words[index] == "+" and words[index + 1] in ("FIXED", "PLACED", "COVER"):
                point, after = self.point(words, index + 2)
                placement = (words[index + 1], point, words[after])
                index = after + 1
            else:
                index += 1
        self.blocks[name] = (master,) + placement

    # power grid

    def read_special_net(self, words):
        name = words[1]
        index = 2
        while index < len(words) and words[index] == "(":
            index = words.index(")", index) + 1
        use = None
        wires = []
        status = None
        while index < len(words):
            if words[index] != "+":
                raise DefError(f"net {name}: unexpected '{words[index]}'")
            key = words[index + 1]
            index += 2
            if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                status = key
                if key == "SHIELD":
                    index += 1
                if index < len(words) and words[index] != "+":
                    index = self.read_paths(words, index, status, wires)
            elif key in ("RECT", "POLYGON"):
                layer = words[index]
                index += 1
                if words[index] == "+" and words[index + 1] == "MASK":
                    index += 3
                points = []
                while index < len(words) and words[index] == "(":
                    point, index = self.point(words, index)
                    points.append(point)
                wires.append((status, key, layer, tuple(points)))
            elif key == "VIA":
                via = words[index]
                index += 1
                orient = "N"
                if words[index] != "(":
                    orient = words[index]
                    index += 1
                points = []
                while index < len(words) and words[index] == "(":
                    point, index = self.point(words, index)
                    points.append(point)
                wires.append((status, "VIA", via, orient, tuple(points)))
            elif key == "USE":
                use = words[index]
                index += 1
            elif key in NET_VALUE_KEYS:
                index += 1
            elif key == "PROPERTY":
                while index < len(words) and words[index] != "+":
                    index += 1
            else:
                raise DefError(f"net {name}: unknown keyword {key}")
        if use not in SUPPLY_USES:
            return
        for wire in wires:
            self.grid[(name,) + wire] += 1
            if wire[1] == "VIA":
                self.grid_vias.add(wire[2])
            elif isinstance(wire[2], float):
                route = wire[4]
                self.grid_vias.update(item.split(":")[0] for item in route if isinstance(item, str))
                points = [item for item in route if isinstance(item, tuple) and item[0] != "DO"]
                if wire[3] == "STRIPE" and len(points) > 1:
                    self.stripes[wire[1]] += 1

    def read_paths(self, words, index, status, wires):
        while True:
            layer = words[index]
            width = self.micron(words[index + 1])
            index += 2
            shape = ""
            while index < len(words) and words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE"):
                if words[index + 1] == "SHAPE":
                    shape = words[index + 2]
                index += 3
            route = []
            previous = None
            while index < len(words) and words[index] not in ("+", "NEW"):
                if words[index] == "(":
                    previous, index = self.point(words, index, previous)
                    route.append(previous)
                elif words[index] == "MASK":
                    index += 2
                elif words[index] == "DO":
                    route.append(("DO", int(words[index + 1]), int(words[index + 3]),
                                  self.micron(words[index + 5]), self.micron(words[index + 6])))
                    index += 7
                elif words[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW") and route and \
                        isinstance(route[-1], str):
                    route[-1] = route[-1] + ":" + words[index]
                    index += 1
                else:
                    route.append(words[index])
                    index += 1
            if not route:
                raise DefError(f"{layer} wire without points")
            wires.append((status, layer, width, shape, tuple(route)))
            if index < len(words) and words[index] == "NEW":
                index += 1
                continue
            return index


def show(item):
    if isinstance(item, tuple):
        if item and all(isinstance(value, (int, float)) for value in item):
            return show_point(item)
        return " ".join(show(part) for part in item if part not in ("", None))
    if isinstance(item, float):
        return f"{item:g}"
    return str(item)


def show_pin(pin):
    ports = []
    for shapes, placement in pin["ports"]:
        text = ", ".join(show(shape) for shape in shapes)
        if placement[0] != "UNPLACED":
            text += f" {placement[0]} {show_point(placement[1])} {placement[2]}"
        ports.append(text)
    return f"{pin['direction']} {pin['use']} " + "; ".join(ports)


# comparisons

def compare_maps(old, new, describe):
    differences = []
    for name in sorted(set(old) | set(new)):
        if name not in new:
            differences.append(f"{name}: only in old")
        elif name not in old:
            differences.append(f"{name}: only in new")
        elif old[name] != new[name]:
            differences.append(f"{name}: {describe(old[name])} -> {describe(new[name])}")
    return differences


def compare_counters(old, new, describe):
    differences = []
    for item in sorted(old - new, key=describe):
        differences.append(f"only in old: {describe(item)}")
    for item in sorted(new - old, key=describe):
        differences.append(f"only in new: {describe(item)}")
    return differences


def compare_lists(old, new, label):
    differences = []
    for position in range(max(len(old), len(new))):
        before = old[position] if position < len(old) else "-"
        after = new[position] if position < len(new) else "-"
        if before != after:
            differences.append(f"{label} {position}: {before} -> {after}")
    return differences


def outline(layout):
    rows = layout.rows
    return {
        "design": layout.design,
        "die area": " ".join(show_point(point) for point in layout.die),
        "rows": str(len(rows)),
        "row sites": " ".join(sorted({row["site"] for row in rows})),
        "row extent": "{} to {}".format(
            show_point((min(row["x"] for row in rows), min(row["y"] for row in rows))),
            show_point((max(row["right"] for row in rows), max(row["top"] for row in rows)))),
    }


def block_gaps(layout, sizes):
    placed = sorted((block[2][0], block[2][1], name) for name, block in layout.blocks.items()
                    if block[2] is not None)
    gaps = {}
    for (x, _, name), (next_x, _, next_name) in zip(placed, placed[1:]):
        master, _, _, orient = layout.blocks[name]
        width = 0.0
        if sizes is not None:
            width, height = sizes[master]
            if orient in SWAPPED_ORIENTS:
                width = height
        gaps[f"{name} to {next_name}"] = round(next_x - x - width, 6)
    return gaps


def read_block_sizes(paths, masters):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    missing = sorted(set(masters) - set(sizes))
    if missing:
        raise DefError(f"no SIZE for block {', '.join(missing)} in {', '.join(paths)}")
    return sizes


def report(name, differences, count):
    print(f"{name:<12} {'FAIL' if differences else 'PASS'}  {count} compared")
    for difference in differences[:SHOWN]:
        print(f"    {difference}")
    if len(differences) > SHOWN:
        print(f"    and {len(differences) - SHOWN} more")
    return not differences


def count_text(old, new):
    return str(old) if old == new else f"{old} old, {new} new"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--blocks", action="store_true")
    parser.add_argument("--lef", action="append", default=[],
                        help="abstract with the block sizes, so gaps run edge to edge")
    arguments = parser.parse_args()

    layouts = []
    try:
        for path in (arguments.old, arguments.new):
            layout = Layout(path, arguments.blocks)
            layout.read()
            needed = ["PINS", "SPECIALNETS"] + (["COMPONENTS"] if arguments.blocks else [])
            missing = [section for section in needed if section not in layout.found]
            if missing:
                raise DefError(f"no {' or '.join(missing)} section")
            if layout.units is None or layout.die is None or not layout.rows:
                raise DefError("UNITS, DIEAREA or ROW is missing")
            if not layout.pins:
                raise DefError("no pins")
            if not layout.grid:
                raise DefError("no special wires on a power or ground net")
            if arguments.blocks and not layout.blocks:
                raise DefError("no hardened block among the components")
            layouts.append(layout)
        sizes = None
        if arguments.blocks and arguments.lef:
            masters = {block[0] for layout in layouts for block in layout.blocks.values()}
            sizes = read_block_sizes(arguments.lef, masters)
    except (OSError, UnicodeDecodeError, DefError) as error:
        name = path if len(layouts) < 2 else "block sizes"
        print(f"ERROR {name}: {error}")
        return 2
    old, new = layouts

    passed = True
    old_outline, new_outline = outline(old), outline(new)
    passed &= report("outline", compare_maps(old_outline, new_outline, str), len(old_outline))

    passed &= report("pins", compare_maps(old.pins, new.pins, show_pin),
                     count_text(len(old.pins), len(new.pins)))

    old_edges, new_edges = old.edge_order(), new.edge_order()
    differences = []
    for edge in old_edges:
        differences += compare_lists(old_edges[edge], new_edges[edge], edge)
    edge_count = sum(len(names) for names in old_edges.values())
    if edge_count == 0:
        print(f"ERROR {old.path}: no pin lies on the die edge")
        return 2
    passed &= report("pin order", differences, count_text(
        edge_count, sum(len(names) for names in new_edges.values())))
    print("    " + ", ".join(f"{edge} {len(old_edges[edge])}" for edge in old_edges))

    if arguments.blocks:
        passed &= report("blocks", compare_maps(old.blocks, new.blocks, show),
                         count_text(len(old.blocks), len(new.blocks)))
        old_gaps, new_gaps = block_gaps(old, sizes), block_gaps(new, sizes)
        passed &= report("block gaps", compare_maps(old_gaps, new_gaps, lambda gap: f"{gap:g} um"),
                         count_text(len(old_gaps), len(new_gaps)))
        kind = "edge to edge" if sizes else "origin to origin, no --lef given"
        print(f"    {kind}: " + ", ".join(f"{gap:g}" for gap in sorted(set(old_gaps.values()))) + " um")

    passed &= report("grid wires", compare_counters(old.grid, new.grid, show),
                     count_text(sum(old.grid.values()), sum(new.grid.values())))
    layers = sorted(set(old.stripes) | set(new.stripes))
    print("    stripes " + ", ".join(f"{layer} {count_text(old.stripes[layer], new.stripes[layer])}"
                                     for layer in layers))

    names = sorted(old.grid_vias | new.grid_vias)
    old_vias = {name: old.vias.get(name, "from LEF") for name in names if name in old.grid_vias}
    new_vias = {name: new.vias.get(name, "from LEF") for name in names if name in new.grid_vias}
    passed &= report("grid vias", compare_maps(old_vias, new_vias, str),
                     count_text(len(old_vias), len(new_vias)))

    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
