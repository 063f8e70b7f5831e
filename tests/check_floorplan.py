#!/usr/bin/env python3
"""Holds a placed tile and its flow settings to the floorplan and scan plan."""

import argparse
import os
import re
import sys
from collections import defaultdict

LAYER_DIRECTION = {"M1": "v", "M2": "h", "M3": "v", "M4": "h", "M5": "v", "M6": "h",
                   "M7": "v", "M8": "h", "M9": "v"}
TOP_LAYER = "M6"
UTILIZATION_TOLERANCE = 0.04
ASPECT_TOLERANCE = 0.05
WEST_PIN_SHARE = 0.4
CORNER_REACH_UM = 5.0
COLUMN_MISMATCH_UM = 1.0
CHAIN_IMBALANCE = 0.02


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set (\w+) (.+)$", line.strip())
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def tcl_words(text):
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        text = text[1:-1]
    return [word.strip("{}") for word in re.findall(r"\{[^{}]*\}|[^\s{}]+", text)]


def read_lef_macros(paths):
    macros = {}
    sites = {}
    for path in paths:
        name = None
        pin = None
        site = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and name is None:
                    site = words[1]
                elif site and words[0] == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                elif site and words[:2] == ["END", site]:
                    site = None
                elif words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": (0.0, 0.0), "pins": {}, "class": ""}
                elif name and words[0] == "CLASS" and pin is None:
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    macros[name]["pins"][pin] = words[1]
                elif name and pin and words[:2] == ["END", pin]:
                    pin = None
                elif name and words[:2] == ["END", name]:
                    name = None
    return macros, sites


def def_sections(path):
    sections = defaultdict(list)
    current = None
    header = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            match = re.match(r"^(COMPONENTS|PINS|NETS|SPECIALNETS)\s+\d+", stripped)
            if match:
                current = match.group(1)
                continue
            if current and stripped == "END " + current:
                current = None
                continue
            if current:
                sections[current].append(stripped)
            else:
                header.append(stripped)
    return header, sections


def statements(lines):
    text = " ".join(lines)
    return [part.strip() for part in text.split(";") if part.strip().startswith("-")]


class Design:
    def __init__(self, def_path, macros, sites):
        header, sections = def_sections(def_path)
        self.units = 1000.0
        self.rows = []
        for line in header:
            if line.startswith("UNITS DISTANCE MICRONS"):
                self.units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                self.die = [n / self.units for n in numbers[:4]]
            elif line.startswith("ROW "):
                words = line.split()
                count, step = int(words[7]), float(words[11])
                self.rows.append((words[2], count * step))
        self.macros = macros
        self.sites = sites

        self.components = {}
        for statement in statements(sections["COMPONENTS"]):
            words = statement.split()
            placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            location = None
            if placed:
                location = (int(placed.group(2)) / self.units, int(placed.group(3)) / self.units)
            self.components[words[1]] = {"master": words[2], "location": location}

        self.pins = {}
        for statement in statements(sections["PINS"]):
            words = statement.split()
            name = words[1]
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            use = re.search(r"\+ USE (\S+)", statement)
            direction = re.search(r"\+ DIRECTION (\S+)", statement)
            pin = {"use": use.group(1) if use else "SIGNAL",
                   "direction": direction.group(1) if direction else "",
                   "layer": None, "box": None}
            if layer and placed:
                x, y = int(placed.group(2)), int(placed.group(3))
                corners = [int(layer.group(i)) for i in range(2, 6)]
                pin["layer"] = layer.group(1)
                pin["box"] = [(x + corners[0]) / self.units, (y + corners[1]) / self.units,
                              (x + corners[2]) / self.units, (y + corners[3]) / self.units]
            self.pins[name] = pin

        self.nets = {}
        self.pin_net = {}
        for statement in statements(sections["NETS"]):
            name = statement.split()[1]
            terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
            self.nets[name] = terms
            for owner, pin in terms:
                self.pin_net[(owner, pin)] = name

        self.special_layers = set()
        for statement in statements(sections["SPECIALNETS"]):
            self.special_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", statement))

    def master(self, instance):
        return self.macros[self.components[instance]["master"]]

    def driver(self, net):
        for owner, pin in self.nets.get(net, []):
            if owner == "PIN":
                if self.pins[pin]["direction"] == "INPUT":
                    return owner, pin
            elif self.master(owner)["pins"].get(pin) == "OUTPUT":
                return owner, pin
        return None

    def is_repeater(self, instance):
        pins = self.master(instance)["pins"]
        kinds = [kind for kind in pins.values() if kind in ("INPUT", "OUTPUT")]
        return kinds.count("INPUT") == 1 and kinds.count("OUTPUT") == 1

    def loads(self, net, load_pin):
        found = []
        pending = [net]
        while pending:
            for owner, pin in self.nets.get(pending.pop(), []):
                if owner == "PIN":
                    if load_pin == "PIN":
                        found.append((owner, pin))
                elif pin == load_pin:
                    found.append((owner, pin))
                elif self.is_repeater(owner) and self.master(owner)["pins"].get(pin) == "INPUT":
                    outputs = [name for name, kind in self.master(owner)["pins"].items()
                               if kind == "OUTPUT"]
                    pending.append(self.pin_net.get((owner, outputs[0])))
        return found

    def trace_to_port(self, instance, pin, through):
        net = self.pin_net.get((instance, pin))
        for _ in range(64):
            if net is None:
                return None
            source = self.driver(net)
            if source is None:
                return None
            owner, driver_pin = source
            if owner == "PIN":
                return driver_pin
            master_name = self.components[owner]["master"]
            inputs = [name for name, kind in self.macros[master_name]["pins"].items()
                      if kind == "INPUT"]
            if through(master_name) and "CLK" in inputs:
                net = self.pin_net.get((owner, "CLK"))
            elif len(inputs) == 1:
                net = self.pin_net.get((owner, inputs[0]))
            else:
                return None
        return None


def sorted_bits(pins, prefix):
    bits = []
    for name in pins:
        match = re.match(re.escape(prefix) + r"\[(\d+)\]$", name)
        if match:
            bits.append((int(match.group(1)), name))
    return [name for _, name in sorted(bits)]


def check(design, settings):
    failures = []

    def fail(text):
        failures.append(text)

    # outline and utilization
    die_x0, die_y0, die_x1, die_y1 = design.die
    width, height = die_x1 - die_x0, die_y1 - die_y0
    core_area = sum(length / design.units * design.sites[site][1] for site, length in design.rows)
    cell_area = 0.0
    for component in design.components.values():
        macro = design.macros[component["master"]]
        if component["location"] is None:
            fail("unplaced instance of " + component["master"])
        if macro["class"] not in ("CORE SPACER",):
            cell_area += macro["size"][0] * macro["size"][1]
    utilization = cell_area / core_area
    target = float(settings["core_utilization"])
    if abs(utilization - target) > UTILIZATION_TOLERANCE:
        fail(f"utilization {utilization:.3f}, planned {target}")
    aspect = height / width
    planned_aspect = float(settings["core_aspect"])
    if abs(aspect - planned_aspect) > ASPECT_TOLERANCE * planned_aspect:
        fail(f"height over width {aspect:.3f}, planned {planned_aspect}")

    # routing layers
    for key in ("signal_layers", "clock_layers"):
        top = settings[key].split("-")[-1]
        if int(top[1:]) > int(TOP_LAYER[1:]):
            fail(f"{key} reach {top}, above {TOP_LAYER}")
    for layer in design.special_layers:
        if int(layer[1:]) > int(TOP_LAYER[1:]):
            fail(f"supply wire on {layer}, above {TOP_LAYER}")

    # pins
    half = (die_x0 + die_x1) / 2.0
    for name, pin in design.pins.items():
        if pin["box"] is None:
            fail(f"pin {name} is not placed")
            continue
        x0, y0, x1, y1 = pin["box"]
        edges = []
        if y0 <= die_y0:
            edges.append("south")
        if y1 >= die_y1:
            edges.append("north")
        if x0 <= die_x0:
            edges.append("west")
        if x1 >= die_x1:
            edges.append("east")
        direction = LAYER_DIRECTION.get(pin["layer"])
        centre_x, centre_y = (x0 + x1) / 2.0, (y0 + y1) / 2.0
        if int(pin["layer"][1:]) > int(TOP_LAYER[1:]):
            fail(f"pin {name} on {pin['layer']}, above {TOP_LAYER}")
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layer"] != settings["grid_pin_layer"]:
                fail(f"supply pin {name} on {pin['layer']}")
            continue
        if name.startswith("phy_"):
            wanted = "south"
        elif name.startswith("tsv_"):
            wanted = "north"
        elif name.startswith(("cfg_", "scan_", "rst_", "clk_")):
            wanted = "west"
        else:
            fail(f"pin {name} has no planned side")
            continue
        if wanted not in edges:
            fail(f"pin {name} is on {edges or 'no edge'}, planned {wanted}")
        if wanted in ("south", "north") and direction != "v":
            fail(f"pin {name} on {pin['layer']}, which is not vertical")
        if wanted == "west" and direction != "h":
            fail(f"pin {name} on {pin['layer']}, which is not horizontal")
        if wanted == "west" and centre_y > die_y0 + WEST_PIN_SHARE * height:
            fail(f"pin {name} at y {centre_y:.2f}, above the lowest part of the west edge")
        if name.startswith("clk_") and centre_y > die_y0 + CORNER_REACH_UM:
            fail(f"clock pin {name} at y {centre_y:.2f}, away from the southwest corner")
        if "_pc0_" in name and centre_x >= half:
            fail(f"pin {name} of pseudo-channel 0 in the east half")
        if "_pc1_" in name and centre_x <= half:
            fail(f"pin {name} of pseudo-channel 1 in the west half")

    def mean_x(names):
        boxes = [design.pins[name]["box"] for name in names if design.pins[name]["box"]]
        return sum((box[0] + box[2]) / 2.0 for box in boxes) / len(boxes) if boxes else None

    for pc in (0, 1):
        phy = sorted_bits(design.pins, f"phy_pc{pc}_wr_data")
        tsv = sorted_bits(design.pins, f"tsv_pc{pc}_wr_lane")
        if len(phy) != 144 or len(tsv) != 152:
            fail(f"pseudo-channel {pc} has {len(phy)} PHY and {len(tsv)} TSV write bits")
            continue
        previous = None
        for lane in range(36):
            phy_x = mean_x(phy[4 * lane:4 * lane + 4])
            tsv_x = mean_x([tsv[38 * group + lane] for group in range(4)])
            if phy_x is None or tsv_x is None:
                continue
            if abs(phy_x - tsv_x) > COLUMN_MISMATCH_UM:
                fail(f"pseudo-channel {pc} lane {lane}: PHY at x {phy_x:.2f}, TSV at {tsv_x:.2f}")
            if previous is not None and phy_x <= previous:
                fail(f"pseudo-channel {pc} lane {lane} is out of order on the south edge")
            previous = phy_x

    # scan
    flops = [name for name, component in design.components.items()
             if re.match(r"^(DFF|SDF|DHL|DLL)", component["master"])]
    plain = [name for name in flops if not design.components[name]["master"].startswith("SDFH")]
    if plain:
        fail(f"{len(plain)} flops without scan, first {plain[0]}")
    words = tcl_words(settings["scan_chains"])
    chain_clock = {}
    for clock, indices in zip(words[0::2], words[1::2]):
        for index in tcl_words(indices):
            chain_clock[int(index)] = clock
    scan_in = sorted_bits(design.pins, "scan_in")
    scan_out = sorted_bits(design.pins, "scan_out")
    if len(scan_in) != len(chain_clock) or len(scan_out) != len(chain_clock):
        fail(f"{len(scan_in)} scan inputs and {len(scan_out)} outputs for {len(chain_clock)} chains")

    def is_gate(master_name):
        return master_name.startswith("ICG")

    enable = settings["scan_enable"]
    seen = {}
    lengths = defaultdict(list)
    for index, clock in sorted(chain_clock.items()):
        net = design.pin_net.get(("PIN", f"scan_in[{index}]"))
        chain = []
        while net is not None:
            loads = design.loads(net, "SI")
            if len(loads) > 1:
                fail(f"chain {index}: net {net} feeds {len(loads)} scan inputs")
            if not loads:
                break
            flop = loads[0][0]
            if flop in seen:
                fail(f"chain {index}: {flop} is also in chain {seen[flop]}")
                break
            seen[flop] = index
            chain.append(flop)
            net = design.pin_net.get((flop, "QN"))
        if not chain:
            fail(f"chain {index} is not stitched")
            continue
        last_net = design.pin_net.get((chain[-1], "QN"))
        if ("PIN", f"scan_out[{index}]") not in design.loads(last_net, "PIN"):
            fail(f"chain {index} does not end on scan_out[{index}]")
        if re.search(r"\.stage\\?\[0\\?\]", chain[-1]):
            fail(f"chain {index} ends on the first synchronizer stage {chain[-1]}")
        for position, flop in enumerate(chain):
            root = design.trace_to_port(flop, "CLK", is_gate)
            if root != clock:
                fail(f"chain {index}: {flop} is clocked by {root}, the chain by {clock}")
            if design.trace_to_port(flop, "SE", lambda name: False) != enable:
                fail(f"chain {index}: scan enable of {flop} does not come from {enable}")
            if re.search(r"\.stage\\?\[0\\?\]", flop):
                after = chain[position + 1] if position + 1 < len(chain) else ""
                if after != re.sub(r"stage(\\?)\[0(\\?)\]", r"stage\1[1\2]", flop):
                    fail(f"chain {index}: first synchronizer stage {flop} is not followed by its second")
        lengths[clock].append(len(chain))
    missing = [name for name in flops if name not in seen]
    if missing:
        fail(f"{len(missing)} flops in no chain, first {missing[0]}")
    for clock, counts in lengths.items():
        if max(counts) - min(counts) > max(2, CHAIN_IMBALANCE * max(counts)):
            fail(f"chains on {clock} are unbalanced: {counts}")

    summary = (f"utilization {utilization:.3f}, die {width:.3f} x {height:.3f} um "
               f"(height over width {aspect:.3f}), {len(design.pins)} pins, "
               f"{len(flops)} flops in chains of {dict(lengths)}")
    return failures, summary


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path",
                        default=os.path.join(root, "build/hbm_tile/place/hbm_tile.def"))
    parser.add_argument("--settings", default=os.path.join(root, "flow/hbm_tile/settings.tcl"))
    arguments = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        print("FAIL: FLOW_HOME is not set, so the cell library cannot be read")
        return 1
    lef_dir = os.path.join(flow_home, "platforms/asap7/lef")
    lefs = [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    for path in lefs + [arguments.def_path, arguments.settings]:
        if not os.path.isfile(path):
            print(f"FAIL: {path} is missing")
            return 1

    design = Design(arguments.def_path, *read_lef_macros(lefs))
    failures, summary = check(design, read_settings(arguments.settings))
    print(summary)
    for failure in failures[:50]:
        print("FAIL: " + failure)
    if len(failures) > 50:
        print(f"FAIL: {len(failures) - 50} more")
    if failures:
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
