#!/usr/bin/env python3
"""Checks the strip's abstract against its final DEF, and its timing views against the router's timing of the routed strip."""

import argparse
import bisect
import fnmatch
import os
import re
import shlex
import subprocess
import sys

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class Failure(Exception):
    pass


def pairs(values, option):
    result = {}
    for value in values:
        key, separator, path = value.partition("=")
        if not separator or not path:
            raise Failure(f"{option} {value}: expected CORNER=PATH")
        result[key] = path
    return result


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Failure(str(error))


# abstract

def read_lef(path):
    text = read_text(path)
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M)
    if not macro:
        raise Failure(f"{path}: no MACRO")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise Failure(f"{path}: no SIZE")
    pins = {}
    for pin in re.finditer(r"^[ \t]*PIN[ \t]+(\S+)[ \t]*\n(.*?)^[ \t]*END[ \t]+\1[ \t]*$", body, re.S | re.M):
        name, pin_body = pin.groups()
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        pins[name] = {"direction": direction.group(1) if direction else None,
                      "shapes": shapes_of(pin_body, path, name)}
    obstructions = re.search(r"^\s*OBS\b(.*?)^\s*END\b", body, re.S | re.M)
    blocked = {}
    if obstructions:
        for layer, rect in shapes_of(obstructions.group(1), path, "OBS"):
            blocked.setdefault(layer, []).append(rect)
    return {"name": macro.group(1), "size": (microns(size.group(1)), microns(size.group(2))),
            "pins": pins, "blocked": blocked}


def microns(text):
    return round(float(text) * 1000)


def shapes_of(body, path, owner):
    shapes = set()
    layer = None
    for statement in body.split(";"):
        words = statement.split()
        while words and words[0] in ("PORT", "END", "OBS"):
            words = words[1:]
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if layer is None or len(words) != 5:
                raise Failure(f"{path}: {owner}: unread RECT {' '.join(words)}")
            x1, y1, x2, y2 = (microns(word) for word in words[1:])
            shapes.add((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        elif words[0] in ("POLYGON", "VIA"):
            raise Failure(f"{path}: {owner}: {words[0]} is not read")
    return shapes


def orient(rect, orientation):
    x1, y1, x2, y2 = rect
    points = [(x1, y1), (x2, y2)]
    turn = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
            "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
            "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}[orientation]
    points = [turn(x, y) for x, y in points]
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (min(xs), min(ys), max(xs), max(ys))


def read_def(path):
    text = read_text(path)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.S | re.M)
    if not (units and die and section):
        raise Failure(f"{path}: UNITS, DIEAREA or PINS not found")
    if units.group(1) != "1000":
        raise Failure(f"{path}: {units.group(1)} units a micron, 1000 expected")
    die = tuple(int(value) for value in die.groups())
    pins = {}
    for entry in section.group(2).split(";"):
        words = entry.replace("(", " ").replace(")", " ").split()
        if not words:
            continue
        if words[0] != "-":
            raise Failure(f"{path}: unread pin entry {' '.join(words[:6])}")
        name = words[1]
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
        shapes = set()
        pending = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "LAYER":
                layer = words[index + 1]
                rect = tuple(int(value) for value in words[index + 2:index + 6])
                pending.append((layer, rect))
                index += 6
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y, orientation = int(words[index + 1]), int(words[index + 2]), words[index + 3]
                if orientation not in ORIENTATIONS:
                    raise Failure(f"{path}: {name}: orientation {orientation}")
                for layer, rect in pending:
                    x1, y1, x2, y2 = orient(rect, orientation)
                    shapes.add((layer, (x1 + x - die[0], y1 + y - die[1], x2 + x - die[0], y2 + y - die[1])))
                pending = []
                index += 4
            elif word in ("POLYGON", "VIA"):
                raise Failure(f"{path}: {name}: {word} is not read")
            else:
                index += 1
        if pending:
            raise Failure(f"{path}: {name}: shapes without a placement")
        pins[name] = {"direction": direction, "shapes": shapes}
    if len(pins) != int(section.group(1)):
        raise Failure(f"{path}: {len(pins)} pins read of {section.group(1)}")

    # layers that carry wires or pins
    used = {layer for pin in pins.values() for layer, _ in pin["shapes"]}
    for name in ("SPECIALNETS", "NETS"):
        block = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
        if not block:
            raise Failure(f"{path}: no {name}")
        used |= set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD\s+\S+)\s+(M\d+)\b", block.group(1)))
    return {"die": die, "pins": pins, "used": used}


def covered(rects, box):
    xs = sorted({value for rect in rects for value in (rect[0], rect[2])} | {box[0], box[2]})
    ys = sorted({value for rect in rects for value in (rect[1], rect[3])} | {box[1], box[3]})
    if len(xs) * len(ys) > 4_000_000:
        raise Failure("obstruction cover: too many shapes to judge")
    for left, right in zip(xs, xs[1:]):
        if right <= box[0] or left >= box[2]:
            continue
        for bottom, top in zip(ys, ys[1:]):
            if top <= box[1] or bottom >= box[3]:
                continue
            if not any(r[0] <= left and r[2] >= right and r[1] <= bottom and r[3] >= top for r in rects):
                return False
    return True


def check_abstract(lef, layout):
    faults = []
    die = layout["die"]
    size = (die[2] - die[0], die[3] - die[1])
    if lef["size"] != size:
        faults.append(f"SIZE {lef['size']} nm, the die is {size} nm")
    missing = sorted(set(layout["pins"]) - set(lef["pins"]))
    extra = sorted(set(lef["pins"]) - set(layout["pins"]))
    faults += [f"pin {name} is not in the abstract" for name in missing[:20]]
    faults += [f"pin {name} is not in the layout" for name in extra[:20]]
    for name in sorted(set(layout["pins"]) & set(lef["pins"])):
        drawn, written = layout["pins"][name], lef["pins"][name]
        if drawn["direction"] != written["direction"]:
            faults.append(f"pin {name}: direction {written['direction']}, layout {drawn['direction']}")
        if drawn["shapes"] != written["shapes"]:
            only_lef = sorted(written["shapes"] - drawn["shapes"])[:2]
            only_def = sorted(drawn["shapes"] - written["shapes"])[:2]
            faults.append(f"pin {name}: abstract {only_lef}, layout {only_def}")
    box = (0, 0) + size
    for layer in sorted(layout["used"]):
        if not covered(lef["blocked"].get(layer, []), box):
            faults.append(f"layer {layer} is used but its obstructions leave part of the block open")
    return faults


# timing views

def numbers(text):
    return [float(value) for value in re.split(r"[,\s\\\"]+", text) if value]


def read_liberty(path):
    text = read_text(path)
    templates = {"scalar": ({}, {})}
    for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        indices = {int(number): numbers(values) for number, values in re.findall(r"index_(\d)\(\"([^\"]*)\"\)", body)}
        variables = {int(number): value for number, value in re.findall(r"variable_(\d)\s*:\s*(\w+);", body)}
        templates[name] = (variables, indices)
    pins = {}
    for chunk in re.split(r"\n\s*pin\(\"", text)[1:]:
        name = chunk.split('"', 1)[0]
        direction = re.search(r"direction\s*:\s*(\w+);", chunk)
        arcs = []
        for timing in re.split(r"\n\s*timing\(\)\s*\{", chunk)[1:]:
            related = re.search(r"related_pin\s*:\s*\"(\w+)\"", timing)
            kind = re.search(r"timing_type\s*:\s*(\w+);", timing)
            tables = {}
            for table, template, values in re.findall(r"(\w+)\((\w+)\)\s*\{\s*values\(([^;]*)\);", timing):
                if template not in templates:
                    raise Failure(f"{path}: {name}: template {template} is not defined")
                tables[table] = (templates[template], numbers(values))
            arcs.append({"related": related.group(1) if related else None,
                         "kind": kind.group(1) if kind else "combinational",
                         "early": "sdf_cond" in timing, "tables": tables})
        pins[name] = {"direction": direction.group(1) if direction else None, "arcs": arcs}
    if not pins:
        raise Failure(f"{path}: no pins")
    return pins


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    share = (point - axis[index]) / (axis[index + 1] - axis[index])
    return values[index] + share * (values[index + 1] - values[index])


# value of a table at the given input transition and load
def look_up(table, slew, load, what):
    (variables, indices), values = table
    point = {"input_net_transition": slew, "related_pin_transition": slew,
             "constrained_pin_transition": slew, "total_output_net_capacitance": load}
    axes = [indices[number] for number in sorted(indices)]
    names = [variables[number] for number in sorted(variables)]
    if not axes:
        return values[0]
    if any(name not in point for name in names):
        raise Failure(f"{what}: table over {names} is not read")
    if len(axes) == 1:
        return interpolate(axes[0], values, point[names[0]])
    rows = [values[row * len(axes[1]):(row + 1) * len(axes[1])] for row in range(len(axes[0]))]
    if len(values) != len(axes[0]) * len(axes[1]):
        raise Failure(f"{what}: {len(values)} values for a {len(axes[0])} x {len(axes[1])} table")
    column = [interpolate(axes[1], row, point[names[1]]) for row in rows]
    return interpolate(axes[0], column, point[names[0]])


COMPARED = {"setup_rising", "hold_rising", "rising_edge"}
CLOCK_PIN = {"min_pulse_width", "minimum_period", "max_clock_tree_path", "min_clock_tree_path"}


# expected figures of the router's report, keyed by kind, port, clock and edge
def view_figures(pins, slew, load, skipped):
    figures = {}
    ports = []
    left = []
    for name, pin in sorted(pins.items()):
        unknown = {arc["kind"] for arc in pin["arcs"]} - COMPARED - CLOCK_PIN
        if unknown:
            raise Failure(f"{name}: arcs of type {' '.join(sorted(unknown))} are not compared")
        related = {arc["related"] for arc in pin["arcs"]}
        if not pin["arcs"] or pin["direction"] not in ("input", "output"):
            continue
        if len(related) != 1 or any(fnmatch.fnmatchcase(name, pattern) for pattern in skipped):
            left.append(name)
            continue
        clock = related.pop()
        for arc in pin["arcs"]:
            if arc["kind"] in ("setup_rising", "hold_rising"):
                kind = arc["kind"].split("_")[0]
                for edge in ("rise", "fall"):
                    table = arc["tables"].get(f"{edge}_constraint")
                    if table:
                        key = (kind, name, clock, edge)
                        value = look_up(table, slew, load, f"{name} {kind}")
                        figures[key] = max(figures.get(key, value), value)
            elif arc["kind"] == "rising_edge":
                kind = "early" if arc["early"] else "late"
                for edge in ("rise", "fall"):
                    table = arc["tables"].get(f"cell_{edge}")
                    if table:
                        key = (kind, name, "-", edge)
                        value = look_up(table, slew, load, f"{name} {kind}")
                        figures[key] = (min if kind == "early" else max)(figures.get(key, value), value)
        if any(arc["kind"] in COMPARED for arc in pin["arcs"]):
            ports.append((pin["direction"], name, clock))
        else:
            left.append(name)
    return figures, ports, left


def router_figures(arguments, corner, spef, ports, slew, load):
    folder = os.path.join(arguments.work, f"{corner}_{slew:g}ps_{load:g}fF")
    os.makedirs(folder, exist_ok=True)
    port_file = os.path.join(folder, "ports.txt")
    with open(port_file, "w") as handle:
        for direction, name, clock in ports:
            handle.write(f"{direction} {{{name}}} {clock}\n")
    out = os.path.join(folder, "router.txt")
    if os.path.exists(out):
        os.remove(out)
    environment = dict(os.environ, CHECK_CORNER=corner, CHECK_SPEF=os.path.abspath(spef),
                       CHECK_PORTS=os.path.abspath(port_file), CHECK_OUT=os.path.abspath(out),
                       CHECK_SLEW=str(slew), CHECK_LOAD=str(load))
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_views.tcl")
    log = os.path.join(folder, "router.log")
    with open(log, "w") as handle:
        code = subprocess.call(shlex.split(arguments.router) + [script], stdout=handle,
                               stderr=subprocess.STDOUT, env=environment)
    if code != 0 or not os.path.exists(out):
        raise Failure(f"{corner}: the router stopped with exit {code}, see {log}")
    figures = {}
    with open(out) as handle:
        for line in handle:
            words = line.replace("{", "").replace("}", "").split()
            if len(words) != 5:
                raise Failure(f"{out}: unread line {line.strip()}")
            try:
                figures[tuple(words[:4])] = float(words[4])
            except ValueError:
                raise Failure(f"{out}: {line.strip()}: no figure")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="the strip's final DEF")
    parser.add_argument("--lef", required=True, help="the strip's abstract")
    parser.add_argument("--lib", action="append", default=[], help="CORNER=PATH of a timing view")
    parser.add_argument("--spef", action="append", default=[], help="CORNER=PATH of the parasitics to time with")
    parser.add_argument("--router", required=True, help="command that runs a router script")
    parser.add_argument("--work", required=True, help="folder for the router's files")
    parser.add_argument("--tolerance", type=float, default=2.0, help="largest difference in ps")
    parser.add_argument("--point", action="append", default=[],
                        help="SLEW,LOAD: input transition in ps and output load in fF to compare at")
    parser.add_argument("--skip", action="append", default=[], help="ports whose arcs are not compared (glob)")
    arguments = parser.parse_args()

    failed = False
    try:
        libraries = pairs(arguments.lib, "--lib")
        parasitics = pairs(arguments.spef, "--spef")
        if not libraries or set(libraries) != set(parasitics):
            raise Failure(f"views of {sorted(libraries)} and parasitics of {sorted(parasitics)} do not pair up")

        lef = read_lef(arguments.lef)
        layout = read_def(arguments.layout)
        faults = check_abstract(lef, layout)
        shapes = sum(len(pin["shapes"]) for pin in layout["pins"].values())
        print(f"abstract: {len(layout['pins'])} pins, {shapes} pin shapes, "
              f"layers used {' '.join(sorted(layout['used'], key=lambda layer: int(layer[1:])))}")
        for fault in faults:
            print(f"  {fault}")
        print(f"abstract {'FAIL' if faults else 'PASS'}: {len(faults)} faults")
        failed |= bool(faults)

        points = []
        for value in arguments.point or ["0,3"]:
            try:
                slew, load = (float(number) for number in value.split(","))
            except ValueError:
                raise Failure(f"--point {value}: expected SLEW,LOAD")
            points.append((slew, load))

        views = {corner: read_liberty(path) for corner, path in sorted(libraries.items())}
        for corner, (slew, load) in [(corner, point) for corner in views for point in points]:
            expected, ports, left = view_figures(views[corner], slew, load, arguments.skip)
            measured = router_figures(arguments, corner, parasitics[corner], ports, slew, load)
            faults = []
            worst = (0.0, None)
            for key, value in sorted(expected.items()):
                if key not in measured:
                    faults.append(f"{' '.join(key)}: the router gives no figure")
                    continue
                difference = measured[key] - value
                if abs(difference) > abs(worst[0]):
                    worst = (difference, key)
                if abs(difference) > arguments.tolerance:
                    faults.append(f"{' '.join(key)}: view {value:.2f} ps, router {measured[key]:.2f} ps")
            label = f"{corner} at {slew:g} ps, {load:g} fF"
            print(f"{label}: {len(expected)} arcs of {len(ports)} ports, worst difference {worst[0]:+.2f} ps"
                  + (f" ({' '.join(worst[1])})" if worst[1] else ""))
            if left:
                print(f"  not compared: {' '.join(left)}")
            for fault in faults[:20]:
                print(f"  {fault}")
            if len(faults) > 20:
                print(f"  and {len(faults) - 20} more")
            if not expected:
                faults.append("no arcs")
            print(f"{label} {'FAIL' if faults else 'PASS'}: {len(faults)} arcs beyond {arguments.tolerance} ps")
            failed |= bool(faults)
    except Failure as error:
        print(f"CHECK VIEWS FAIL: {error}")
        return 1

    print(f"CHECK VIEWS {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
