#!/usr/bin/env python3
# Threshold-voltage shares and utilization

import argparse
import re
import sys
from collections import Counter

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"^(\w+)_ASAP7_75t_(SL|L|R)$")


def fail(message):
    print(f"cell shares: FAIL: {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"can't read {path}: {error}")


# Read every macro's and site's size from the LEF files
def read_sizes(paths):
    sizes, sites = {}, {}
    for path in paths:
        for match in re.finditer(r"^(MACRO|SITE)\s+(\S+)(.*?)^END\s+\2", read(path), re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(3))
            if size:
                table = sizes if match.group(1) == "MACRO" else sites
                table[match.group(2)] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        fail("no cell sizes in the LEF files")
    return sizes, sites


# Read the components and the core rows of a DEF
def read_def(path):
    text = read(path)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M)
    if not units or not section:
        fail(f"{path} has no UNITS or COMPONENTS section")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(components) != int(section.group(1)):
        fail(f"{path} declares {section.group(1)} components, {len(components)} read")

    # Take the core as the box around the placement rows
    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, re.M)
    if not rows:
        fail(f"{path} has no rows")
    return int(units.group(1)), components, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--outline-log", required=True, help="log holding the outline's utilization")
    parser.add_argument("--max-slvt", type=float, default=32.0, help="percent of cells")
    parser.add_argument("--utilization", type=float, default=54.0, help="percent")
    parser.add_argument("--tolerance", type=float, default=0.5, help="points")
    arguments = parser.parse_args()
    failures = []

    print(f"cell shares: reading {arguments.def_file}")
    sizes, sites = read_sizes(arguments.lef)
    units, components, rows = read_def(arguments.def_file)

    # Count cells by flavour, leaving out taps, fill and decap
    flavours = Counter()
    cell_area = macro_area = 0.0
    physical = macros = 0
    for name, master in components:
        if master not in sizes:
            fail(f"no LEF size for {master} ({name})")
        match = CELL.match(master)
        if match is None:
            macros += 1
            macro_area += sizes[master][0] * sizes[master][1]
        elif PHYSICAL.match(match.group(1)):
            physical += 1
        else:
            flavours[match.group(2)] += 1
            cell_area += sizes[master][0] * sizes[master][1]
    cells = sum(flavours.values())
    if cells == 0:
        fail("no logic cells in the DEF")
    print(f"cell shares: {cells} cells, {macros} macros, {physical} taps, fill and decap left out")
    print(f"cell shares: {'flavour':8} {'cells':>8} {'share':>7}")
    for suffix in ("SL", "L", "R"):
        print(f"cell shares: {FLAVOURS[suffix]:8} {flavours[suffix]:8d} {100.0 * flavours[suffix] / cells:6.2f}%")
    slvt = 100.0 * flavours["SL"] / cells
    if slvt > arguments.max_slvt:
        failures.append(f"SLVT is {slvt:.2f}% of cells, above {arguments.max_slvt:.0f}%")

    # Measure the routed utilization over the core rows
    if any(row[0] not in sites for row in rows):
        fail("a row's site is in no LEF file")
    left = min(int(row[1]) for row in rows) / units
    bottom = min(int(row[2]) for row in rows) / units
    right = max((int(row[1]) + (int(row[3]) - 1) * int(row[5])) / units + sites[row[0]][0] for row in rows)
    top = max(int(row[2]) / units + sites[row[0]][1] for row in rows)
    core_area = (right - left) * (top - bottom)
    print(f"cell shares: core {right - left:.3f} x {top - bottom:.3f} um, "
          f"cells {cell_area:.1f} um2, macros {macro_area:.1f} um2")
    print(f"cell shares: routed utilization {100.0 * (cell_area + macro_area) / core_area:.2f}%")

    # Hold the floorplan to its utilization
    match = re.search(r"^outline: .*utilization ([\d.]+)%", read(arguments.outline_log), re.M)
    if not match:
        fail(f"{arguments.outline_log} has no outline line")
    planned = float(match.group(1))
    print(f"cell shares: floorplan utilization {planned:.2f}%, target {arguments.utilization:.1f}% "
          f"within {arguments.tolerance} points")
    if abs(planned - arguments.utilization) > arguments.tolerance:
        failures.append(f"floorplan utilization {planned:.2f}% is not within {arguments.tolerance} points "
                        f"of {arguments.utilization:.1f}%")

    for failure in failures:
        print(f"cell shares: {failure}")
    if failures:
        fail(f"{len(failures)} of 2 targets missed")
    print("cell shares: PASS")


if __name__ == "__main__":
    main()
