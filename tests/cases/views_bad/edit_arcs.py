#!/usr/bin/env python3
# Timing model with edited clock-to-output arcs

import argparse
import re
import sys

PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{')
TIMING = re.compile(r"^\s*timing\(\)\s*\{")
TABLE = re.compile(r"^\s*(cell_rise|cell_fall)\(")
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def fail(message):
    print(f"edit arcs: FAIL: {message}")
    sys.exit(1)


def shift_line(line, shift):
    def quoted(match):
        return NUMBER.sub(lambda number: f"{float(number.group(0)) + shift:.4f}", match.group(0))
    return re.sub(r'"[^"]*"', quoted, line)


# Add the shift to the delay tables of one timing group, leaving its transition tables alone
def shift_group(group, shift):
    shifted = []
    in_table = False
    for line in group:
        if TABLE.match(line):
            in_table = True
        if in_table:
            line = shift_line(line, shift)
            if line.strip() == "}":
                in_table = False
        shifted.append(line)
    return shifted


parser = argparse.ArgumentParser()
parser.add_argument("model")
parser.add_argument("edited")
parser.add_argument("--pins", required=True, help="prefix of the output pins whose arcs change")
action = parser.add_mutually_exclusive_group(required=True)
action.add_argument("--shift", type=float, help="picoseconds added to each delay")
action.add_argument("--drop", action="store_true", help="leave the arcs out")
options = parser.parse_args()

try:
    with open(options.model) as handle:
        lines = handle.readlines()
except OSError as error:
    fail(f"can't read {options.model}: {error}")

# Take each timing group whole, and edit those of clock-to-output arcs on the chosen pins
pin = None
group = []
depth = 0
edited = 0
pins = set()
output = []
for line in lines:
    match = PIN.match(line)
    if match:
        pin = match.group(1)
    if not group and not TIMING.match(line):
        output.append(line)
        continue
    group.append(line)
    depth += line.count("{") - line.count("}")
    if depth > 0:
        continue
    rising = any("timing_type : rising_edge;" in seen for seen in group)
    if pin is not None and pin.startswith(options.pins) and rising:
        edited += 1
        pins.add(pin)
        group = [] if options.drop else shift_group(group, options.shift)
    output.extend(group)
    group = []

if edited == 0:
    fail(f"no clock-to-output arc on a pin that starts with {options.pins}")
with open(options.edited, "w") as handle:
    handle.writelines(output)
change = "left out" if options.drop else f"moved by {options.shift:g} ps"
print(f"edit arcs: {edited} clock-to-output arcs on {len(pins)} pins {change}, into {options.edited}")
