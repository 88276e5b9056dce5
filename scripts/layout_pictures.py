#!/usr/bin/env python3
# Placement and clock-tree pictures of a layout

import argparse
import fnmatch
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

# Units by the module prefix of their cells' names, in legend order
UNITS = [
    ("front", "SRS receiver, sequence generator, despreader", "#0072b2", ["u_srs_rx", "u_zc_gen", "u_despread"]),
    ("residual", "residual store path", "#56b4e9", ["u_res_store"]),
    ("lanes", "covariance lanes and engine", "#009e73", ["u_cov_engine"]),
    ("covariance", "covariance store path", "#e69f00", ["u_cov_store"]),
    ("factor", "factor engine, whitener, estimate receiver, output", "#c0392b", ["u_factor", "u_est_rx", "u_wht_tx"]),
    ("registers", "register bridge, registers, control, reset", "#9b59b6",
     ["u_reg_bridge", "u_regs", "u_ctrl", "u_core_reset_sync", "u_cfg_reset_sync"]),
]
CLOCK_CELL = re.compile(r"^(BUF|INV|HB|CKINV)")
GATE_CELL = re.compile(r"^ICG")
SCAN_PINS = {"SI", "SE"}
FONT = "DejaVu-Sans"
MARK_SIZE = 1.4
CONGESTION_COLOUR = "#ff00ff"
CONGESTION_SIZE = 2.0
CONGESTION_LINE = 2


def fail(message):
    print(f"layout pictures: FAIL: {message}")
    sys.exit(1)


def progress(message):
    print(f"layout pictures: {message}", flush=True)


# Read each cell's size, pin directions and class from the LEF files
def read_lefs(paths):
    cells = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"can't read {path}: {error}")
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            kind = re.search(r"\bCLASS\s+(\w+)", match.group(2))
            pins = dict(re.findall(r"^\s*PIN\s+(\S+).*?DIRECTION\s+(\w+)", match.group(2), re.S | re.M))
            if size:
                cells[match.group(1)] = {"size": (float(size.group(1)), float(size.group(2))),
                                         "block": bool(kind) and kind.group(1) == "BLOCK", "pins": pins}
    if not cells:
        fail("no cell sizes in the LEF files")
    return cells


# Read the die, rows, components, pins, blockages and nets of a DEF
def read_def(path):
    try:
        lines = open(path, "rb").read().decode().split("\n")
    except OSError as error:
        fail(f"can't read {path}: {error}")
    layout = {"components": {}, "pins": {}, "blockages": [], "nets": {}, "rows": []}
    units = die = None
    section = None
    statement = []
    for line in lines:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                die = [int(words[index]) for index in (2, 3, 6, 7)]
            elif words[0] == "ROW":
                layout["rows"].append(line)
            elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue

        # Gather each statement up to its semicolon
        statement.append(line)
        if not line.rstrip().endswith(";"):
            continue
        text = " ".join(statement)
        statement = []
        if section == "COMPONENTS":
            read_component(layout, text)
        elif section == "PINS":
            read_pin(layout, text)
        elif section == "BLOCKAGES":
            read_blockage(layout, text)
        elif section == "NETS":
            read_net(layout, text)
    if units is None or die is None or not layout["components"] or not layout["nets"]:
        fail(f"{path} lacks UNITS, DIEAREA, COMPONENTS or NETS")
    layout["units"] = units
    layout["die"] = [value / units for value in die]

    # Take the core as the box around the placement rows
    boxes = []
    for row in layout["rows"]:
        words = row.split()
        x, y = int(words[3]), int(words[4])
        count_x, count_y, step_x, step_y = int(words[7]), int(words[9]), int(words[11]), int(words[12])
        boxes.append((x, y, x + count_x * max(step_x, 1), y + max(count_y * step_y, 1)))
    layout["row_boxes"] = boxes
    return layout


def read_component(layout, text):
    words = text.split()
    name, master = words[1], words[2]
    place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", text)
    halo = re.search(r"\+\s*HALO\s+(?:SOFT\s+)?(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", text)
    if place:
        layout["components"][name] = {"master": master, "x": int(place.group(2)), "y": int(place.group(3)),
                                      "orient": place.group(4),
                                      "halo": [int(value) for value in halo.groups()] if halo else None}


def read_pin(layout, text):
    words = text.split()
    place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if place:
        layout["pins"][words[1]] = (int(place.group(2)), int(place.group(3)))


def read_blockage(layout, text):
    if "PLACEMENT" not in text:
        return
    soft = bool(re.search(r"\+\s*SOFT\b|\+\s*PARTIAL\b", text))
    for rect in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
        layout["blockages"].append((soft, [int(value) for value in rect]))


def read_net(layout, text):
    header, _, routes = text.partition("+ ROUTED")
    words = header.split()
    connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header.split("+")[0])
    use = re.search(r"\+\s*USE\s+(\w+)", header)
    layout["nets"][words[1]] = {"pins": connections, "use": use.group(1) if use else "SIGNAL",
                                "routes": "ROUTED " + routes if routes else ""}


# Turn a net's routes into wire paths, in database units
def wire_paths(routes):
    tokens = routes.replace(";", " ").split()
    paths = []
    points = None
    last = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            points = []
            paths.append(points)
            index += 2
            continue
        if token == "RECT":
            index = tokens.index(")", index) + 1
            continue
        if token in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
            continue
        if token == "(" and points is not None:
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            last = (x, y)
            points.append(last)
            index = end + 1
            continue
        index += 1
    return [path for path in paths if len(path) > 1]


# Name a cell's unit from the prefix of its name
def unit_of_name(name):
    parts = re.split(r"[./]", name.replace("\\", ""), maxsplit=1)
    for key, _, _, prefixes in UNITS:
        if len(parts) == 2 and parts[0] in prefixes:
            return key
    return None


# Trace each clock from its port through buffers and clock gates to the registers and macros
def trace_clocks(layout, cells, ports):
    components = layout["components"]
    nets_of = defaultdict(list)
    for net_name, net in layout["nets"].items():
        for inst, pin in net["pins"]:
            nets_of[inst].append((pin, net_name))

    def direction(inst, pin):
        return cells[components[inst]["master"]]["pins"].get(pin, "INPUT")

    def loads(net):
        return [(inst, pin) for inst, pin in layout["nets"][net]["pins"]
                if inst in components and direction(inst, pin) != "OUTPUT"]

    def outputs(inst):
        return [net for pin, net in nets_of[inst] if direction(inst, pin) == "OUTPUT"]

    def port_net(port):
        for net_name, net in layout["nets"].items():
            if ("PIN", port) in net["pins"]:
                return net_name
        fail(f"no net at the clock port {port}")

    # Follow the trunk, the chain of single buffers from the core clock's port
    nets, buffers = {}, {}
    net = port_net(ports[0])
    while True:
        chain = loads(net)
        if len(chain) != 1 or not CLOCK_CELL.match(components[chain[0][0]]["master"]) or len(outputs(chain[0][0])) != 1:
            break
        nets[net] = "trunk"
        buffers[chain[0][0]] = "trunk"
        net = outputs(chain[0][0])[0]

    # Walk the trees below the trunk and below the other clock ports
    queue = [(net, "core")] + [(port_net(port), "config") for port in ports[1:]]
    while queue:
        net, tree = queue.pop()
        registers = macros = False
        branches = []
        for inst, pin in loads(net):
            master = components[inst]["master"]
            if CLOCK_CELL.match(master) or (GATE_CELL.match(master) and pin == "CLK"):
                branches.append(inst)
            elif cells[master]["block"]:
                macros = True
            else:
                registers = True
        if tree == "config":
            nets[net] = "config"
        elif registers:
            nets[net] = "leaf"
        elif macros and not branches:
            nets[net] = "macro"
        else:
            nets[net] = "tree"
        for inst in branches:
            if tree == "config":
                buffers[inst] = "config"
            elif GATE_CELL.match(components[inst]["master"]):
                buffers[inst] = "gate"
            else:
                buffers[inst] = "tree"
            queue.extend((output, tree) for output in outputs(inst) if output not in nets)

    # Mark the macros' own clock buffers
    for inst, kind in list(buffers.items()):
        if kind == "tree" and all(nets.get(net) == "macro" for net in outputs(inst)):
            buffers[inst] = "macro"
    return nets, buffers


# Give each unnamed cell the unit that most of its connected cells have, nearest first
def assign_units(layout, cells, clock_nets, clock_buffers, max_fanout):
    components = layout["components"]
    units = {}
    logic = set()
    for name, net in layout["nets"].items():
        if net["use"] in ("POWER", "GROUND"):
            continue
        for inst, pin in net["pins"]:
            if inst in components:
                logic.add(inst)
    for name in components:
        if name in clock_buffers and clock_buffers[name] != "gate":
            units[name] = "clock"
        elif cells[components[name]["master"]]["block"]:
            units[name] = unit_of_name(name) or "other"
        elif name not in logic:
            units[name] = "physical"
        else:
            unit = unit_of_name(name)
            if unit:
                units[name] = unit
    macros = {name for name in components if cells[components[name]["master"]]["block"]}
    by_name = sum(1 for name in logic - macros if units.get(name) not in (None, "clock"))

    # Build the cell graph on signal nets, leaving out clocks and scan pins
    # Nets wider than max_fanout are left out too, because the broadcast settings would join every unit.
    cell_nets = defaultdict(list)
    net_cells = []
    for name, net in layout["nets"].items():
        if name in clock_nets or net["use"] in ("POWER", "GROUND"):
            continue
        members = sorted({inst for inst, pin in net["pins"] if inst in components and pin not in SCAN_PINS})
        if len(members) < 2 or len(members) > max_fanout:
            continue
        for inst in members:
            cell_nets[inst].append(len(net_cells))
        net_cells.append(members)

    # Spread the units from the named cells, one connection further each round
    frontier = [name for name in units if units[name] in [key for key, _, _, _ in UNITS]]
    rounds = 0
    while frontier:
        votes = defaultdict(Counter)
        for inst in frontier:
            for net in cell_nets[inst]:
                members = net_cells[net]
                for other in members:
                    if other not in units:
                        votes[other][units[inst]] += 1.0 / (len(members) - 1)
        frontier = []
        for inst, count in votes.items():
            units[inst] = max(sorted(count), key=lambda key: count[key])
            frontier.append(inst)
        rounds += 1
    for name in logic:
        units.setdefault(name, "other")
    return units, by_name, rounds, logic - macros


# Read each mark as a name pattern, a colour and a legend label
def read_marks(specs):
    marks = []
    for spec in specs:
        fields = spec.split("=", 2)
        if len(fields) != 3 or not fields[0] or not fields[2] or not re.fullmatch(r"#?[0-9a-fA-F]{6}", fields[1]):
            fail(f"can't read the mark '{spec}', which must be PATTERN=COLOUR=LABEL with a colour such as #ff00ff")
        marks.append((fields[0], "#" + fields[1].lstrip("#"), fields[2]))
    return marks


# Match a name against patterns separated by '|'
def matches_any(name, pattern):
    return any(fnmatch.fnmatchcase(name, part) for part in pattern.split("|"))


# Find the instances that each mark's pattern matches, and fail on a pattern that matches none
def match_marks(layout, marks):
    names = {name: name.replace("\\", "") for name in layout["components"]}
    matches = []
    for pattern, colour, label in marks:
        found = sorted(name for name, plain in names.items() if matches_any(plain, pattern))
        progress(f"{len(found):6d} instances match {pattern}, drawn in {colour} as {label}")
        matches.append(found)
    empty = [pattern for (pattern, _, _), found in zip(marks, matches) if not found]
    if empty:
        fail(f"no instance matches {', '.join(empty)}")
    return matches


# Find the nets that each net mark's pattern matches, and fail on a pattern that matches none
def match_net_marks(layout, marks):
    matches = []
    for pattern, colour, label in marks:
        found = sorted(name for name in layout["nets"] if matches_any(name.replace("\\", ""), pattern))
        progress(f"{len(found):6d} nets match {pattern}, drawn in {colour} as {label}")
        matches.append(found)
    empty = [pattern for (pattern, _, _), found in zip(marks, matches) if not found]
    if empty:
        fail(f"no net matches {', '.join(empty)}")
    unrouted = [name for found in matches for name in found if not wire_paths(layout["nets"][name]["routes"])]
    if unrouted:
        fail(f"marked nets without wires: {', '.join(unrouted[:5])}")
    return matches


# Read the overflow gcells of a global router's congestion report
def read_congestion(path):
    try:
        lines = open(path).read().split("\n")
    except (OSError, UnicodeDecodeError) as error:
        fail(f"can't read {path}: {error}")
    number = r"(-?\d+(?:\.\d*)?)"
    bbox = re.compile(rf"bbox\s*=\s*\(\s*{number}\s*,\s*{number}\s*\)\s*-\s*\(\s*{number}\s*,\s*{number}\s*\)"
                      r"(\s+on\s+Layer\s+\S+)?")
    records = []
    for line_number, line in enumerate(lines, 1):
        words = line.strip()
        if not words:
            continue

        # Start a record at each violation type
        kind = re.fullmatch(r"violation type:\s*(.*)", words)
        if kind:
            direction = kind.group(1).split(" ")[0].lower()
            if direction not in ("horizontal", "vertical"):
                fail(f"{path} line {line_number}: unknown violation type '{kind.group(1)}'")
            records.append({"line": line_number, "direction": direction, "box": None})
            continue
        if not records:
            fail(f"{path} line {line_number} is not part of a violation record: {words}")

        # Read the record's box, lower left corner first
        if words.startswith("bbox"):
            match = bbox.fullmatch(words)
            box = [float(value) for value in match.groups()[:4]] if match else None
            if not box or box[0] >= box[2] or box[1] >= box[3] or records[-1]["box"]:
                fail(f"can't read the bbox at {path} line {line_number}: {words}")
            records[-1]["box"] = tuple(box)

    missing = [record["line"] for record in records if not record["box"]]
    if missing:
        fail(f"no bbox in the violation record at {path} line {missing[0]}")
    directions = Counter(record["direction"] for record in records)
    progress(f"{len(records)} gcell edges over capacity in {path}, {directions['horizontal']} horizontal "
             f"and {directions['vertical']} vertical")
    return [record["box"] for record in records]


# Draw boxes on a layer of the picture, in micrometres
def insert_boxes(cell, layer, boxes):
    shapes = cell.shapes(layer)
    for box in boxes:
        shapes.insert(db.DBox(*box))


def cell_box(component, cells, units):
    width, height = cells[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["x"] / units, component["y"] / units
    return (x, y, x + width, y + height)


# Render the layers to a bitmap, then let ImageMagick scale it and add the text
class Picture:
    def __init__(self, box, width):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("PICTURE")
        self.box = box
        self.width = width
        self.height = round(width * (box[3] - box[1]) / (box[2] - box[0]))
        self.styles = []
        self.texts = []

    # Move the bottom edge, which leaves the places of texts already given as they are
    def extend_down(self, bottom):
        self.box = (self.box[0], bottom, self.box[2], self.box[3])
        self.height = round(self.width * (self.box[3] - self.box[1]) / (self.box[2] - self.box[0]))

    def layer(self, fill, frame=None, pattern=0, line=1):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, fill, frame or fill, pattern, line))
        return index

    # Place a text by its layout position, for ImageMagick
    def text(self, x, y, words, size=15, colour="#000000", angle=0, anchor="west", backing="none"):
        scale = self.width / (self.box[2] - self.box[0])
        pixel_x = (x - self.box[0]) * scale
        pixel_y = (self.box[3] - y) * scale
        self.texts.append((pixel_x, pixel_y, words, size, colour, angle, anchor, backing))

    def save(self, path, title, convert, oversample=2):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for index, fill, frame, pattern, line in self.styles:
            node = lay.LayerPropertiesNode()
            node.source_layer_index = index
            node.source_cellview = 0
            node.fill_color = int(fill[1:], 16)
            node.frame_color = int(frame[1:], 16)
            node.dither_pattern = pattern
            node.width = line * oversample
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        view.zoom_box(db.DBox(*self.box))
        raw = path + ".raw.png"
        view.save_image(raw, self.width * oversample, self.height * oversample)

        # Scale down, write the labels, and put the title above
        command = [convert, raw, "-filter", "Box", "-resize", f"{self.width}x{self.height}!", "-font", FONT]
        for pixel_x, pixel_y, words, size, colour, angle, anchor, backing in self.texts:
            gravity = {"west": "NorthWest", "centre": "Center"}[anchor]
            if anchor == "centre":
                offset_x = pixel_x - self.width / 2
                offset_y = pixel_y - self.height / 2
            else:
                offset_x, offset_y = pixel_x, pixel_y - size * 0.6
            command += ["-gravity", gravity, "-pointsize", str(size), "-fill", colour, "-undercolor", backing,
                        "-annotate", f"{angle}x{angle}{offset_x:+.0f}{offset_y:+.0f}", words]
        command += ["-gravity", "North", "-undercolor", "none", "-background", "#ffffff", "-splice", "0x34",
                    "-pointsize", "19", "-fill", "#000000", "-annotate", "+0+7", title,
                    "-colors", "256", "-strip", "PNG8:" + path]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(path):
            fail(f"ImageMagick could not write {path}: {result.stderr.strip()}")
        os.remove(raw)


# Draw the die, the core and the macros, which both pictures show
def outline(picture, layout, cells, macro_fill, macro_frame, halo_fill=None, labels=True):
    units = layout["units"]
    die = layout["die"]
    rows = layout["row_boxes"]
    core = (min(box[0] for box in rows) / units, min(box[1] for box in rows) / units,
            max(box[2] for box in rows) / units, max(box[3] for box in rows) / units)
    macros = [(name, component) for name, component in sorted(layout["components"].items())
              if cells.get(component["master"], {}).get("block")]
    halo_layer = picture.layer(halo_fill, "#b0a060") if halo_fill else None
    macro_layer = picture.layer(macro_fill, macro_frame, line=1)
    core_layer = picture.layer("#606060", "#606060", pattern=1, line=1)
    die_layer = picture.layer("#000000", "#000000", pattern=1, line=2)
    for name, component in macros:
        box = cell_box(component, cells, units)
        if halo_layer is not None and component["halo"]:
            left, bottom, right, top = [value / units for value in component["halo"]]
            insert_boxes(picture.top, halo_layer, [(box[0] - left, box[1] - bottom, box[2] + right, box[3] + top)])
        insert_boxes(picture.top, macro_layer, [box])
        if labels:
            label = re.sub(r"[./][^./]+$", "", name.replace("\\", ""))
            picture.text((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, label, size=12,
                         colour="#404040", angle=270, anchor="centre")
    insert_boxes(picture.top, core_layer, [core])
    insert_boxes(picture.top, die_layer, [tuple(die)])
    return macros, macro_layer, halo_layer


# Lay out legend entries in columns below the die
def legend(picture, entries, left, top, columns, column_width, row_height=5.0):
    rows = -(-len(entries) // columns)
    for index, (layer, words) in enumerate(entries):
        column, row = divmod(index, rows)
        x = left + column * column_width
        y = top - row * row_height
        insert_boxes(picture.top, layer, [(x, y - 3.2, x + 5.0, y)])
        picture.text(x + 6.5, y - 1.6, words)


def floorplan_picture(layout, cells, arguments):
    marks = arguments.marks
    matches = match_marks(layout, marks)
    net_marks = arguments.net_marks
    net_matches = match_net_marks(layout, net_marks)
    clock_nets, clock_buffers = trace_clocks(layout, cells, arguments.clock_ports)
    units, by_name, rounds, logic = assign_units(layout, cells, clock_nets, clock_buffers, arguments.max_fanout)
    shares = Counter(units[name] for name in logic)
    total = len(logic)
    physical = sum(1 for unit in units.values() if unit == "physical")
    progress(f"{total} logic cells, {physical} taps and fill, {len(clock_buffers)} clock cells")
    progress(f"{by_name} cells ({100.0 * by_name / total:.1f}%) named by unit, the rest assigned by connection "
             f"in {rounds} rounds")
    for key, words, _, _ in UNITS:
        progress(f"{shares[key]:6d} cells ({100.0 * shares[key] / total:5.1f}%) {words}")
        if shares[key] == 0:
            fail(f"no cell has a prefix of the unit '{words}'")
    progress(f"{shares['clock']:6d} cells ({100.0 * shares['clock'] / total:5.1f}%) clock tree buffers")
    progress(f"{shares['other']:6d} cells ({100.0 * shares['other'] / total:5.1f}%) other logic, unassigned")
    other_all = shares["other"] + physical
    progress(f"other with taps and fill: {other_all} of {total + physical} cells "
             f"({100.0 * other_all / (total + physical):.1f}%)")

    die = layout["die"]
    picture = Picture((die[0] - 3, die[1] - 47, die[2] + 3, die[3] + 3), arguments.width)
    fill_layer = picture.layer("#e6e6e6")
    other_layer = picture.layer("#8c8c8c")
    unit_layers = {key: picture.layer(colour) for key, _, colour, _ in UNITS}
    clock_layer = picture.layer("#000000")
    boxes = defaultdict(list)
    for name, component in layout["components"].items():
        if not cells[component["master"]]["block"]:
            boxes[units.get(name, "other")].append(cell_box(component, cells, layout["units"]))
    insert_boxes(picture.top, fill_layer, boxes["physical"])
    insert_boxes(picture.top, other_layer, boxes["other"])
    for key in unit_layers:
        insert_boxes(picture.top, unit_layers[key], boxes[key])
    insert_boxes(picture.top, clock_layer, boxes["clock"])

    macros, macro_layer, halo_layer = outline(picture, layout, cells, "#f4f4f4", "#303030", halo_fill="#f3e6a0")
    hard_layer = picture.layer("#303030", "#303030", pattern=5, line=1)
    soft_layer = picture.layer("#2060c0", "#2060c0", pattern=9, line=1)
    for soft, rect in layout["blockages"]:
        insert_boxes(picture.top, soft_layer if soft else hard_layer, [[value / layout["units"] for value in rect]])
    progress(f"{len(macros)} macros, {len(layout['blockages'])} placement blockages "
             f"({sum(1 for soft, _ in layout['blockages'] if soft)} soft)")
    if not macros:
        fail("no macro in the layout")

    # Draw the marked instances last, enlarged so that a single cell shows
    mark_layers = []
    for (pattern, colour, label), found in zip(marks, matches):
        layer = picture.layer(colour, "#000000")
        markers = []
        for name in found:
            box = cell_box(layout["components"][name], cells, layout["units"])
            middle_x, middle_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            half_x, half_y = max(box[2] - box[0], MARK_SIZE) / 2, max(box[3] - box[1], MARK_SIZE) / 2
            markers.append((middle_x - half_x, middle_y - half_y, middle_x + half_x, middle_y + half_y))
        insert_boxes(picture.top, layer, markers)
        mark_layers.append((layer, f"{label}: {len(found):,} cells, drawn enlarged"))
        progress(f"drew {len(found)} {label}")

    # Draw the marked nets' wires over the cells
    for (pattern, colour, label), found in zip(net_marks, net_matches):
        layer = picture.layer(colour)
        shapes = picture.top.shapes(layer)
        width = 0.6
        segments = 0
        for name in found:
            for path in wire_paths(layout["nets"][name]["routes"]):
                points = [db.DPoint(x / layout["units"], y / layout["units"]) for x, y in path]
                shapes.insert(db.DPath(points, width, width / 2, width / 2))
                segments += 1
        mark_layers.append((layer, f"{label}: {len(found)} nets"))
        progress(f"drew {segments} wire segments of {len(found)} {label}")

    # Draw the overflow gcells over everything, enlarged so that one gcell shows
    if arguments.congestion_boxes is not None:
        gcells = arguments.congestion_boxes
        layer = picture.layer(CONGESTION_COLOUR, CONGESTION_COLOUR, pattern=1, line=CONGESTION_LINE)
        markers = []
        for box in gcells:
            middle_x, middle_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            half_x, half_y = max(box[2] - box[0], CONGESTION_SIZE) / 2, max(box[3] - box[1], CONGESTION_SIZE) / 2
            markers.append((middle_x - half_x, middle_y - half_y, middle_x + half_x, middle_y + half_y))
        insert_boxes(picture.top, layer, markers)
        if gcells:
            mark_layers.append((layer, f"gcell edges over capacity ({len(gcells)}), drawn enlarged"))
        else:
            mark_layers.append((layer, "no gcell edge over capacity"))
        progress(f"drew {len(gcells)} gcell boxes")

    # Add the legend below the die
    entries = [(unit_layers[key], f"{words} ({100.0 * shares[key] / total:.1f}%)") for key, words, _, _ in UNITS]
    entries += [(clock_layer, f"clock tree buffers ({100.0 * shares['clock'] / total:.1f}%)"),
                (other_layer, f"other: unassigned logic ({100.0 * shares['other'] / total:.1f}%)"),
                (fill_layer, "other: taps, fill, decap"),
                (macro_layer, "macro"), (halo_layer, "macro halo"),
                (hard_layer, "placement blockage"), (soft_layer, "soft keep-out strip")] + mark_layers
    extra = 5.0 * max(0, -(-len(entries) // 2) - 7)
    picture.extend_down(die[1] - 47 - extra)
    legend(picture, entries, die[0] + 1, die[1] - 4, 2, 102)
    picture.text(die[0] + 1, die[1] - 40.5 - extra, f"Shares are of the {total:,} logic cells, taps and fill left out.",
                 size=13, colour="#404040")
    picture.text(die[0] + 1, die[1] - 44 - extra,
                 "A cell without a unit in its name takes the unit of the cells it connects to.",
                 size=13, colour="#404040")
    picture.save(arguments.output, arguments.title, arguments.convert)


def clock_picture(layout, cells, arguments):
    clock_nets, clock_buffers = trace_clocks(layout, cells, arguments.clock_ports)
    kinds = Counter(clock_nets.values())
    progress("clock nets: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
    trunk = [name for name, kind in clock_buffers.items() if kind == "trunk"]
    if not trunk:
        fail(f"no trunk buffer after the port {arguments.clock_ports[0]}")
    units = layout["units"]
    components = layout["components"]
    trunk.sort(key=lambda name: (components[name]["x"], components[name]["y"]))
    for name in trunk:
        progress(f"trunk buffer {name} at {components[name]['x'] / units:.1f} {components[name]['y'] / units:.1f} um")

    die = layout["die"]
    picture = Picture((die[0] - 3, die[1] - 30, die[2] + 3, die[3] + 3), arguments.width)
    _, macro_layer, _ = outline(picture, layout, cells, "#f0f0f0", "#c8c8c8", labels=False)
    styles = {"leaf": ("#9ecae1", 0.35), "macro": ("#31a354", 0.5), "config": ("#9b59b6", 0.45),
              "tree": ("#08519c", 0.6), "trunk": ("#e31a1c", 1.3)}
    wire_layers = {kind: picture.layer(colour) for kind, (colour, _) in styles.items()}
    marker_styles = {"tree": ("#000000", 1.2), "macro": ("#31a354", 1.6), "config": ("#9b59b6", 1.2),
                     "gate": ("#ff7f00", 2.2), "trunk": ("#e31a1c", 2.8)}
    marker_layers = {kind: picture.layer(colour, "#000000" if kind in ("gate", "trunk") else colour)
                     for kind, (colour, _) in marker_styles.items()}
    wires = 0
    for net, kind in clock_nets.items():
        width = styles[kind][1]
        shapes = picture.top.shapes(wire_layers[kind])
        for path in wire_paths(layout["nets"][net]["routes"]):
            shapes.insert(db.DPath([db.DPoint(x / units, y / units) for x, y in path], width, width / 2, width / 2))
            wires += 1
    progress(f"{wires} wire segments on {len(clock_nets)} clock nets, {len(clock_buffers)} clock cells")
    for name, kind in clock_buffers.items():
        box = cell_box(components[name], cells, units)
        middle_x, middle_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        half = marker_styles[kind][1] / 2
        insert_boxes(picture.top, marker_layers[kind], [(middle_x - half, middle_y - half, middle_x + half, middle_y + half)])

    # Mark the clock port and the trunk's end, where the tree starts
    port_x = layout["pins"][arguments.clock_ports[0]][0] / units
    pin_layer = picture.layer("#e31a1c", "#000000")
    picture.top.shapes(pin_layer).insert(db.DPolygon([db.DPoint(port_x - 2.2, die[1]), db.DPoint(port_x + 2.2, die[1]),
                                                      db.DPoint(port_x, die[1] + 3.5)]))
    picture.text(port_x + 3, die[1] - 2.2, f"{arguments.clock_ports[0]} pin", size=14, colour="#e31a1c")
    root = components[trunk[-1]]
    root_x, root_y = root["x"] / units, root["y"] / units
    picture.text(root_x + 2.5, root_y - 3.0, "end of the trunk, root of the tree", size=14, colour="#e31a1c",
                 backing="#ffffffd8")

    # Add the legend below the die
    entries = [(wire_layers["trunk"], f"trunk: {len(trunk)} buffers and their wires"),
               (wire_layers["tree"], "tree wires above the leaf buffers"),
               (wire_layers["leaf"], "leaf wires to the registers"),
               (wire_layers["macro"], "macro clock buffers and wires"),
               (wire_layers["config"], f"{' and '.join(arguments.clock_ports[1:])} tree"),
               (marker_layers["tree"], "clock buffer, drawn enlarged"),
               (marker_layers["gate"], "clock gate, drawn enlarged"),
               (macro_layer, "macro")]
    legend(picture, entries, die[0] + 1, die[1] - 7, 2, 102)
    picture.save(arguments.output, arguments.title, arguments.convert)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("picture", choices=["floorplan", "clock"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--clock-ports", nargs="+", default=["clk", "cfg_clk"])
    parser.add_argument("--max-fanout", type=int, default=32)
    parser.add_argument("--convert", default="convert")
    parser.add_argument("--mark", action="append", default=[], metavar="PATTERN=COLOUR=LABEL")
    parser.add_argument("--mark-net", action="append", default=[], metavar="PATTERN=COLOUR=LABEL")
    parser.add_argument("--congestion", metavar="REPORT")
    arguments = parser.parse_args()
    if arguments.mark and arguments.picture != "floorplan":
        fail("marks are drawn on the floorplan picture only")
    arguments.marks = read_marks(arguments.mark)
    arguments.net_marks = read_marks(arguments.mark_net)
    if arguments.congestion is not None and arguments.picture != "floorplan":
        fail("congestion is drawn on the floorplan picture only")
    arguments.congestion_boxes = None if arguments.congestion is None else read_congestion(arguments.congestion)

    progress(f"reading {arguments.def_file}")
    cells = read_lefs(arguments.lef)
    layout = read_def(arguments.def_file)
    missing = sorted({component["master"] for component in layout["components"].values()} - set(cells))
    if missing:
        fail(f"no LEF size for {len(missing)} masters, such as {missing[0]}")
    progress(f"{len(layout['components'])} components, {len(layout['nets'])} nets")
    if arguments.picture == "floorplan":
        floorplan_picture(layout, cells, arguments)
    else:
        clock_picture(layout, cells, arguments)
    size = os.path.getsize(arguments.output)
    print(f"layout pictures: PASS: {arguments.picture} picture {arguments.output}, {size // 1024} kB")


if __name__ == "__main__":
    main()
