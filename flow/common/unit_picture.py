import argparse
import re
import sys
from collections import deque

import klayout.db as db
import klayout.lay as lay

# Synthesis flattens the design. Registers and clock gates keep their RTL
# path in the instance name (u_pc0.u_write_fifo.g_entry[3].word[7]$_DFF_P_),
# gates are only numbered (_12345_) and are given a unit by connectivity.
# rules: instance name pattern, unit, unit of the logic cone feeding it
TILE_RULES = [
    (r"^u_pc\d\.u_write_fifo\.", "write_fifo", "write_fifo"),
    (r"^u_pc\d\.(u_read_fifo|u_rd_slip)\.", "read_fifo", "read_fifo"),
    (r"^u_pc\d\.u_write_steering\.", "write_steering", "write_steering"),
    (r"^u_pc\d\.(u_read_steering|steered_)", "read_steering", "read_steering"),
    (r"^u_pc\d\.tsv_(row|col)_", "command", "command"),
    (r"^u_pc\d\.wr_(data|valid)_in", "phy_port", "phy_port"),
    (r"^u_pc\d\.(rd_(lane|valid|first)_capture|tsv_wr_valid)", "tsv_port", "tsv_port"),
    (r"^u_pc\d\.wr_(data|valid)_stage", "write_stage", "write_stage"),
    (r"^u_command_decode\.", "command", "command"),
    (r"^u_pc\d\.", "other_registers", "other_registers"),
    (r"^(map|enable|parity_check|core_reset|phy_reset|core_ready|phy_ready)\[?", "control", "control"),
    (r"^u_(core|phy)_pin_|^u_(enable|parity_check|core_ready)_phy\.", "control", "control"),
]

STRIP_RULES = [
    (r"^g_slice\[(\d)\]\.u_slice\.u_registers\.", "registers", "registers"),
    (r"^g_slice\[\d\]\.u_slice\.u_stage\.", "bus", "bus"),
    (r"^g_slice\[\d\]\.u_slice\.u_cfg_gate\.", "clocking", "clocking"),
    (r"^g_slice\[\d\]\.u_slice\.phase", "clocking", "clocking"),
    (r"^g_slice\[\d\]\.u_slice\.(core|cfg)_rst", "resets", "resets"),
    (r"^u_axil\.", "axil", "axil"),
    (r"^u_divider\.", "clocking", "clocking"),
    (r"^u_(core|cfg)_reset\.", "resets", "resets"),
    (r"^scan_return", "other_registers", "other_registers"),
]

# cells that repair, the clock tree builder and port buffering insert
GENERATED_RULES = [
    (r"^clkbuf_", "clock_buffers"),
    (r"^hold\d", "hold_buffers"),
    (r"^(input|output)\d|_port_buffer\d*$", "port_buffers"),
    (r"^(rebuffer|load_slew|split|wire|max_length)\d", "repair_buffers"),
]

PHYSICAL = re.compile(r"^(FILLER|TAP|PHY_EDGE|DECAP|WELLTAP|ENDCAP)")

REQUIRED = {
    "tile": ["phy_port", "tsv_port", "write_stage", "write_fifo", "read_fifo", "write_steering",
             "read_steering", "command", "control"],
    "strip": ["registers_even", "registers_odd", "bus", "axil", "clocking", "resets"],
}

# unit, colour, legend text
TILE_LEGEND = [
    ("phy_port", "#1f77b4", "PHY port registers"),
    ("tsv_port", "#17becf", "TSV port registers"),
    ("write_stage", "#7f7f7f", "write data stage"),
    ("write_fifo", "#d62728", "write retiming FIFO"),
    ("read_fifo", "#ff9896", "read retiming FIFO"),
    ("write_steering", "#2ca02c", "write steering"),
    ("read_steering", "#98df8a", "read steering"),
    ("command", "#9467bd", "command path"),
    ("control", "#e377c2", "configuration, resets, ready"),
    ("clock_buffers", "#ff7f0e", "clock buffers"),
    ("hold_buffers", "#bcbd22", "hold buffers"),
    ("port_buffers", "#8c564b", "port buffers"),
    ("repair_buffers", "#c49c94", "repair buffers"),
    ("other_registers", "#404040", "other registers"),
    ("other", "#c7c7c7", "unassigned logic"),
]

STRIP_LEGEND = [
    ("registers_even", "#1f77b4", "channel registers, slices 0 2 4 6"),
    ("registers_odd", "#17becf", "channel registers, slices 1 3 5 7"),
    ("bus", "#d62728", "register bus"),
    ("axil", "#9467bd", "AXI4-Lite slave"),
    ("clocking", "#2ca02c", "divider, phase copies, clock gates"),
    ("resets", "#e377c2", "reset synchronizers and stages"),
    ("port_buffers", "#8c564b", "port buffers"),
    ("clock_buffers", "#ff7f0e", "clock buffers"),
    ("hold_buffers", "#bcbd22", "hold buffers"),
    ("repair_buffers", "#c49c94", "repair buffers"),
    ("other_registers", "#7f7f7f", "scan links"),
    ("other", "#c7c7c7", "unassigned logic"),
    ("macro", "#000000", "hbm_tile outline"),
]


def read_lefs(paths):
    macros = {}
    for path in paths:
        name = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": (0.0, 0.0), "outputs": set(), "clocked": False, "class": ""}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    if pin == "CLK":
                        macros[name]["clocked"] = True
                elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                    macros[name]["outputs"].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = pin = None
    return macros


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": [], "die": None, "dbu": 1000}
    section = None
    statement = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(w) for w in words if w.lstrip("-").isdigit()]
                    design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                    statement = []
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if words[0] == "-":
                statement = words
            else:
                statement.extend(words)
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS":
                read_component(design, statement)
            elif section == "PINS":
                read_pin(design, statement)
            else:
                read_net(design, statement)
            statement = []
    if design["die"] is None:
        sys.exit(f"unit_picture: no DIEAREA in {path}")
    return design


def read_component(design, words):
    name, master = words[1], words[2]
    for keyword in ("PLACED", "FIXED"):
        if keyword in words:
            at = words.index(keyword)
            design["components"][name] = (master, int(words[at + 2]), int(words[at + 3]), words[at + 5])
            return


def read_pin(design, words):
    direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
    y = None
    for keyword in ("PLACED", "FIXED"):
        if keyword in words:
            y = int(words[words.index(keyword) + 3])
    design["pins"][words[1]] = (direction, y)


def read_net(design, words):
    if "+" in words:
        words = words[: words.index("+")]
    connections = []
    at = 2
    while at + 3 < len(words) and words[at] == "(":
        connections.append((words[at + 1], words[at + 2]))
        at += 4
    design["nets"].append(connections)


def plain(name):
    return name.replace("\\", "")


def drawn(macros, master, name):
    kind = macros[master]["class"]
    return kind.startswith("CORE") and kind not in ("CORE SPACER", "CORE WELLTAP") and not PHYSICAL.match(name)


def is_block(macros, master):
    return macros[master]["class"] == "BLOCK"


def classify(design, macros, level):
    rules = TILE_RULES if level == "tile" else STRIP_RULES
    units = {}
    cone = {}
    for name, (master, _, _, _) in design["components"].items():
        text = plain(name)
        if not drawn(macros, master, text):
            continue
        for pattern, unit in GENERATED_RULES:
            if re.search(pattern, text):
                units[name] = unit
                break
        else:
            for pattern, unit, cone_unit in rules:
                match = re.match(pattern, text)
                if match:
                    if unit == "registers":
                        unit = "registers_" + ("even" if int(match.group(1)) % 2 == 0 else "odd")
                        cone_unit = unit
                    units[name] = unit
                    cone[name] = cone_unit
                    break
    return units, cone


def connectivity(design, macros):
    drivers = {}
    sinks = {}
    port_nets = {}
    for connections in design["nets"]:
        driver = None
        loads = []
        pins = []
        for instance, pin in connections:
            if instance == "PIN":
                pins.append(pin)
                continue
            master = design["components"].get(instance, (None,))[0]
            if master in macros and pin in macros[master]["outputs"]:
                driver = (instance, pin)
            else:
                loads.append((instance, pin))
        for instance, pin in loads:
            drivers[(instance, pin)] = driver
        if driver is not None:
            sinks.setdefault(driver[0], []).extend(loads)
        for pin in pins:
            port_nets[pin] = (driver, loads)
    return drivers, sinks, port_nets


def is_register(design, macros, instance):
    master = design["components"][instance][0]
    return macros[master]["clocked"]


def fan_in(drivers):
    inputs = {}
    for (instance, pin), driver in drivers.items():
        inputs.setdefault(instance, []).append((pin, driver))
    return inputs


def mark_port_registers(design, macros, units, inputs, sinks, port_nets):
    # through single-input cells from each south and north pin to its register
    die = design["die"]
    for name, (direction, y) in design["pins"].items():
        if name not in port_nets or y is None:
            continue
        if y <= die[1] + 1000:
            port_unit = "phy_port"
        elif y >= die[3] - 1000:
            port_unit = "tsv_port"
        else:
            continue
        driver, loads = port_nets[name]
        pending = [driver] if direction == "OUTPUT" else list(loads)
        seen = set()
        while pending:
            point = pending.pop()
            if point is None or point[0] in seen:
                continue
            instance = point[0]
            seen.add(instance)
            if is_register(design, macros, instance):
                units[instance] = port_unit
                continue
            cell_inputs = [d for pin, d in inputs.get(instance, []) if pin not in ("VDD", "VSS")]
            cell_outputs = macros[design["components"][instance][0]]["outputs"]
            if len(cell_inputs) != 1 or len(cell_outputs) != 1:
                continue
            if direction == "OUTPUT":
                pending.append(cell_inputs[0])
            else:
                pending.extend(sinks.get(instance, []))


def assign_logic(design, macros, units, cone, inputs, sinks):
    # each gate joins the register its output reaches first, else the one feeding it
    logic = set()
    for name, (master, _, _, _) in design["components"].items():
        if name in units or name not in inputs or is_register(design, macros, name):
            continue
        if drawn(macros, master, plain(name)):
            logic.add(name)
    label = dict(cone)
    queue = deque(sorted(cone))
    while queue:
        instance = queue.popleft()
        register = is_register(design, macros, instance)
        for pin, driver in inputs.get(instance, []):
            if driver is None or (register and pin not in ("D", "ENA")):
                continue
            source = driver[0]
            if source in label or is_register(design, macros, source):
                continue
            label[source] = label[instance]
            queue.append(source)
    queue = deque(sorted(name for name in cone if is_register(design, macros, name)))
    while queue:
        instance = queue.popleft()
        for sink, pin in sinks.get(instance, []):
            if sink in label or is_register(design, macros, sink):
                continue
            label[sink] = label[instance]
            queue.append(sink)
    for name in logic:
        units[name] = label.get(name, "other")


def cell_boxes(design, macros, units):
    scale = design["dbu"]
    regions = {}
    for name, unit in units.items():
        master, x, y, orient = design["components"][name]
        width, height = macros[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + round(width * scale), y + round(height * scale))
        regions.setdefault(unit, db.Region()).insert(box)
    for region in regions.values():
        region.merge()
    return regions


def label(text, x, y, size):
    generator = db.TextGenerator.default_generator()
    return generator.text(text, 0.001, size).moved(x, y)


def draw(layout, top, layers, unit, region):
    if unit not in layers:
        layers[unit] = layout.layer(len(layers) + 1, 0)
    top.shapes(layers[unit]).insert(region)


def render(layout, top, layers, colours, width, path):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for unit, layer in layers.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        node.fill_color = node.frame_color = int(colours[unit][1:], 16)
        node.dither_pattern = 0
        node.width = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    box = top.dbbox().enlarged(0.5, 0.5)
    height = round(width * box.height() / box.width())
    view.save_image_with_options(path, width, height, 0, 1, 0, box, False)


def legend(layout, top, layers, entries, present, x, y, size):
    step = round(size * 1700)
    side = round(size * 1000)
    for unit, _, text in entries:
        if unit not in present:
            continue
        draw(layout, top, layers, unit, db.Region(db.Box(x, y, x + side, y + side)))
        draw(layout, top, layers, "text", label(text, x + round(side * 1.5), y, size))
        y -= step
    return y


def tile_picture(design, macros, units, path, width):
    layout = db.Layout()
    layout.dbu = 1.0 / design["dbu"]
    top = layout.create_cell("hbm_tile_units")
    layers = {}
    regions = cell_boxes(design, macros, units)
    die = db.Box(*design["die"])
    for unit, _, _ in TILE_LEGEND:
        if unit in regions:
            draw(layout, top, layers, unit, regions[unit])
    draw(layout, top, layers, "text", frame(die, 250))

    # halves and edges
    size = 3.2
    centre = die.center().x
    for text, x in (("pc0", die.left + die.width() // 4), ("pc1", centre + die.width() // 4)):
        draw(layout, top, layers, "text", label(text, x - 4000, die.top + 6000, size))
    draw(layout, top, layers, "text", label("TSV pins", die.left, die.top + 1500, size * 0.8))
    draw(layout, top, layers, "text", label("PHY pins", die.left, die.bottom - 4500, size * 0.8))
    left = die.right + 5000
    bottom = legend(layout, top, layers, TILE_LEGEND, regions, left, die.top - 4000, size)
    draw(layout, top, layers, "text", label("the gearboxes are wiring only", left, bottom - 2000, size * 0.8))
    colours = {unit: colour for unit, colour, _ in TILE_LEGEND}
    colours["text"] = "#000000"
    render(layout, top, layers, colours, width, path)


def frame(box, line):
    return db.Region(box) - db.Region(box.enlarged(-line, -line))


def strip_picture(design, macros, units, path, width):
    layout = db.Layout()
    layout.dbu = 1.0 / design["dbu"]
    top = layout.create_cell("hbm_strip_units")
    layers = {}
    regions = cell_boxes(design, macros, units)
    scale = design["dbu"]
    die = db.Box(*design["die"])
    tiles = []
    for name, (master, x, y, _) in design["components"].items():
        tile_width, tile_height = macros[master]["size"]
        if is_block(macros, master):
            tiles.append(db.Box(x, y, x + round(tile_width * scale), y + round(tile_height * scale)))
    tiles.sort(key=lambda box: box.left)
    if len(tiles) != 8:
        sys.exit(f"unit_picture: expected 8 tiles in the strip, found {len(tiles)}")
    regions["macro"] = db.Region()
    for tile in tiles:
        regions["macro"] += frame(tile, 300)
    size = 3.2

    def panel(window, origin, caption, magnification=1):
        place = db.ICplxTrans(magnification, 0, False, origin - window.p1 * magnification)
        for unit, _, _ in STRIP_LEGEND:
            if unit in regions:
                draw(layout, top, layers, unit, (regions[unit] & db.Region(window)).transformed(place))
        outline = db.Box(window).transformed(place)
        draw(layout, top, layers, "text", frame(outline, 150))
        draw(layout, top, layers, "text", label(caption, outline.left, outline.top + 1500, size * 0.8))
        for number, tile in enumerate(tiles):
            shown = tile & window
            if not shown.empty() and shown.width() > 20000:
                corner = place * db.Point(shown.left, shown.top)
                draw(layout, top, layers, "text", label(f"tile {number}", corner.x + 2000, corner.y - 5000, size))
        return place

    # west end up to its highest register
    west_top = 0
    for name in units:
        _, x, y, _ = design["components"][name]
        if x < tiles[0].left and y < tiles[0].top and is_register(design, macros, name):
            west_top = max(west_top, y)
    west = db.Box(die.left, die.bottom, tiles[0].left + 30000, west_top + 6000)
    caption = f"west end, x 0 to {west.right / scale:.0f} um, y 0 to {west.top / scale:.0f} um, twice the scale"
    panel(west, db.Point(0, 0), caption, 2)
    key_bottom = legend(layout, top, layers, STRIP_LEGEND, regions, 2 * west.width() + 10000, 2 * west.height() - 4000, size)

    # south band in four rows, cut at the middle of tiles 1, 3 and 5 to keep each slice whole
    band_top = tiles[0].bottom + 9000
    pitch = band_top - die.bottom + 16000
    start = min(0, key_bottom) - 8000
    slices = {}
    for name, unit in units.items():
        match = re.match(r"^g_slice\[(\d)\]\.u_slice\.u_registers\.", plain(name))
        if match:
            slices.setdefault(int(match.group(1)), []).append(design["components"][name][1])
    for row in range(4):
        left = die.left if row == 0 else tiles[2 * row - 1].center().x
        right = die.right if row == 3 else tiles[2 * row + 1].center().x
        window = db.Box(left, die.bottom, right, band_top)
        origin = db.Point(0, start - row * pitch - window.height())
        caption = f"south band, x {left / scale:.0f} to {right / scale:.0f} um, y 0 to {band_top / scale:.0f} um"
        place = panel(window, origin, caption)
        for number, xs in sorted(slices.items()):
            x = sorted(xs)[len(xs) // 2]
            if left <= x < right:
                at = place * db.Point(x, 0)
                draw(layout, top, layers, "text", label(f"slice {number}", at.x - 5000, origin.y - 4500, size * 0.8))

    colours = {unit: colour for unit, colour, _ in STRIP_LEGEND}
    colours["text"] = "#000000"
    render(layout, top, layers, colours, width, path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("tile", "strip"), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--counts", help="cell count of each unit, written as text")
    parser.add_argument("png")
    options = parser.parse_args()

    macros = read_lefs(options.lef)
    design = read_def(options.def_file)
    missing = {master for master, _, _, _ in design["components"].values() if master not in macros}
    if missing:
        sys.exit(f"unit_picture: no LEF macro for {', '.join(sorted(missing))}")
    units, cone = classify(design, macros, options.level)
    drivers, sinks, port_nets = connectivity(design, macros)
    inputs = fan_in(drivers)
    if options.level == "tile":
        mark_port_registers(design, macros, units, inputs, sinks, port_nets)
    assign_logic(design, macros, units, cone, inputs, sinks)
    empty = [unit for unit in REQUIRED[options.level] if unit not in units.values()]
    if empty:
        sys.exit(f"unit_picture: no cells found for {', '.join(empty)}")

    counts = {}
    for unit in units.values():
        counts[unit] = counts.get(unit, 0) + 1
    if options.counts:
        with open(options.counts, "w") as report:
            for unit in sorted(counts):
                report.write(f"{unit} {counts[unit]}\n")

    if options.level == "tile":
        tile_picture(design, macros, units, options.png, options.width)
    else:
        strip_picture(design, macros, units, options.png, options.width)


if __name__ == "__main__":
    main()
