# Pin tables of the hand-off abstract

import argparse
import re
import sys

INTERFACES = [
    (r"srs_", "SRS stream"),
    (r"est_", "estimate stream"),
    (r"wht_", "whitened stream"),
    (r"(reg_|cfg_)", "register port"),
    (r"clk$", "core clock"),
    (r"rst_n$", "core reset"),
    (r"scan_", "scan"),
]
EDGES = [("west", "south to north"), ("north", "west to east"), ("east", "south to north"), ("south", "west to east")]


def fail(message):
    print(f"lef pins: FAIL: {message}")
    sys.exit(1)


def interface_of(name):
    for pattern, interface in INTERFACES:
        if re.match(pattern, name):
            return interface
    fail(f"pin {name} belongs to no interface")


def read_lef(path):
    macro = {"pins": {}, "obstructions": {}, "symmetry": None, "origin": None, "foreign": None}
    section = None
    pin = None
    layer = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"can't read {path}: {error}")
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]

        # Header and macro statements
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "CLASS"):
            continue
        if keyword == "MACRO":
            macro["name"] = words[1]
        elif keyword == "FOREIGN":
            macro["foreign"] = words[1:]
        elif keyword == "ORIGIN":
            macro["origin"] = (float(words[1]), float(words[2]))
        elif keyword == "SYMMETRY":
            macro["symmetry"] = words[1:]
        elif keyword == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))

        # Pins and obstructions
        elif keyword == "PIN":
            pin = {"name": words[1], "shapes": []}
            macro["pins"][words[1]] = pin
            section = "pin"
        elif keyword == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif keyword == "USE" and section == "pin":
            pin["use"] = words[1]
        elif keyword == "PORT":
            continue
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT" and section in ("pin", "obs"):
            box = tuple(float(word) for word in words[1:5])
            if section == "pin":
                pin["shapes"].append((layer, box))
            else:
                macro["obstructions"].setdefault(layer, []).append(box)
        elif keyword == "END":
            if len(words) > 1 and pin is not None and words[1] == pin["name"]:
                section = None
                pin = None
            elif len(words) == 1 and section == "obs":
                section = None
        else:
            fail(f"{path}:{number}: statement not understood: {line.strip()}")
    if "size" not in macro or not macro["pins"]:
        fail(f"{path} holds no macro with a size and pins")
    return macro


def edge_of(box, width, height):
    x0, y0, x1, y1 = box
    if x0 == 0:
        return "west", (y0 + y1) / 2, y0, y1
    if x1 == width:
        return "east", (y0 + y1) / 2, y0, y1
    if y0 == 0:
        return "south", (x0 + x1) / 2, x0, x1
    if y1 == height:
        return "north", (x0 + x1) / 2, x0, x1
    return None


def compress(names):
    # Join consecutive bits of one bus into a range
    runs = []
    for name in names:
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        if match and runs and runs[-1][0] == match.group(1) and runs[-1][2] is not None \
                and abs(int(match.group(2)) - runs[-1][2]) == 1:
            runs[-1][2] = int(match.group(2))
        elif match:
            runs.append([match.group(1), int(match.group(2)), int(match.group(2))])
        else:
            runs.append([name, None, None])
    parts = []
    for base, first, last in runs:
        if first is None:
            parts.append(f"``{base}``")
        elif first == last:
            parts.append(f"``{base}[{first}]``")
        else:
            parts.append(f"``{base}[{first}:{last}]``")
    return ", ".join(parts)


def table(header, rows):
    columns = list(zip(header, *rows))
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--out", required=True)
    parser.add_argument("--command", required=True)
    arguments = parser.parse_args()

    macro = read_lef(arguments.lef)
    width, height = macro["size"]
    print(f"lef pins: {macro['name']}, {width} x {height} um, {len(macro['pins'])} pins, "
          f"{len(macro['obstructions'])} obstructed layers")

    # Sort the signal pins onto edges and interfaces
    groups = {}
    supplies = []
    for pin in macro["pins"].values():
        if pin.get("use") in ("POWER", "GROUND"):
            supplies.append(pin)
            continue
        if len(pin["shapes"]) != 1:
            fail(f"pin {pin['name']} has {len(pin['shapes'])} shapes, not one")
        layer, box = pin["shapes"][0]
        found = edge_of(box, width, height)
        if found is None:
            fail(f"pin {pin['name']} lies on no edge")
        edge, position, low, high = found
        group = groups.setdefault((edge, interface_of(pin["name"])), {"layers": set(), "pins": []})
        group["layers"].add(layer)
        group["pins"].append((position, low, high, pin["name"]))

    # Check that no interface is split over two edges
    seen = {}
    for edge, interface in groups:
        if interface in seen:
            fail(f"{interface} lies on the {seen[interface]} and {edge} edges")
        seen[interface] = edge

    lines = [f".. Generated by {arguments.command} from the hand-off abstract; do not edit.", ""]

    # Outline and obstructions
    origin = macro["origin"] or (0.0, 0.0)
    lines += [".. outline", ""]
    rows = [
        ["size", f"{width:.3f} x {height:.3f} um"],
        ["origin", f"({origin[0]:g}, {origin[1]:g})" + (", the southwest corner" if origin == (0.0, 0.0) else "")
                   + ("" if macro["origin"] else ", no ORIGIN statement")],
        ["symmetry", " ".join(macro["symmetry"]) if macro["symmetry"] else "none stated"],
    ]
    lines += table(["item", "value"], rows) + ["", ".. obstructions", ""]
    rows = []
    for layer, boxes in macro["obstructions"].items():
        area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in boxes)
        shapes = "; ".join(f"({x0:g}, {y0:g}) to ({x1:g}, {y1:g})" for x0, y0, x1, y1 in boxes)
        rows.append([layer, str(len(boxes)), shapes, f"{100 * area / (width * height):.1f}%"])
    lines += table(["layer", "shapes", "obstruction", "of the outline"], rows) + [""]

    # Signal pins by edge
    lines += [".. signal pins", ""]
    for edge, direction in EDGES:
        rows = []
        for (group_edge, interface), group in sorted(groups.items(), key=lambda item: min(item[1]["pins"])):
            if group_edge != edge:
                continue
            pins = sorted(group["pins"])
            steps = sorted({round(b[0] - a[0], 3) for a, b in zip(pins, pins[1:])})
            pitch = f"{steps[0]:g}" if len(steps) == 1 else f"{steps[0]:g} to {steps[-1]:g}" if steps else ""
            rows.append([interface, str(len(pins)), ", ".join(sorted(group["layers"])),
                         f"{pins[0][1]:.3f} to {pins[-1][2]:.3f}", pitch, compress([name for *_, name in pins])])
        if not rows:
            continue
        along = "y" if edge in ("west", "east") else "x"
        lines += [f"{edge.capitalize()} edge, {direction} (span in um of {along} from the southwest corner):", ""]
        lines += table(["interface", "pins", "layer", "span", "pitch", "order"], rows) + [""]
        print(f"lef pins: {edge} edge: " + ", ".join(f"{row[0]} ({row[1]})" for row in rows))

    # Supply pins
    lines += [".. supply pins", ""]
    rows = []
    for pin in sorted(supplies, key=lambda pin: pin["name"]):
        layers = sorted({layer for layer, _ in pin["shapes"]})
        boxes = sorted(box for _, box in pin["shapes"])
        centres = [(x0 + x1) / 2 for x0, _, x1, _ in boxes]
        widths = sorted({round(x1 - x0, 3) for x0, _, x1, _ in boxes})
        spans = sorted({(y0, y1) for _, y0, _, y1 in boxes})
        pitches = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
        rows.append([f"``{pin['name']}``", pin["use"].lower(), ", ".join(layers), str(len(boxes)),
                     ", ".join(f"{w:g}" for w in widths),
                     f"{centres[0]:.2f} to {centres[-1]:.2f}, pitch " + ", ".join(f"{p:g}" for p in pitches),
                     "; ".join(f"{y0:g} to {y1:g}" for y0, y1 in spans)])
        print(f"lef pins: {pin['name']}: {len(boxes)} straps on {', '.join(layers)}")
    if not rows:
        fail("the abstract has no supply pins")
    lines += table(["pin", "use", "layer", "straps", "width um", "strap centres, x in um", "span, y in um"], rows)
    lines += ["", ".. end"]

    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"lef pins: wrote {arguments.out}")
    print("lef pins: PASS")


if __name__ == "__main__":
    main()
