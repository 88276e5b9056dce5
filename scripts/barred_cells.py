#!/usr/bin/env python3
"""Barred cells in a netlist"""

import argparse
import collections
import fnmatch
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist")
parser.add_argument("--barred", nargs="+", required=True, help="patterns of barred masters")
parser.add_argument("--placed", nargs="*", default=[],
                    help="PATTERN=REASON for barred masters that a script places on purpose")
args = parser.parse_args()

# Read the placed allowances
placed = []
for entry in args.placed:
    pattern, _, reason = entry.partition("=")
    if not reason:
        sys.exit(f"barred cells: FAIL: allowance '{entry}' has no reason")
    placed.append((pattern, reason))

# Count the masters of the netlist's instances
print(f"barred cells: reading {args.netlist}")
instance = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
masters = collections.Counter()
try:
    with open(args.netlist) as handle:
        for line in handle:
            match = instance.match(line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                masters[match.group(1)] += 1
except OSError as error:
    sys.exit(f"barred cells: FAIL: {error}")
if not masters:
    sys.exit("barred cells: FAIL: no instance found")
print(f"barred cells: {sum(masters.values())} instances of {len(masters)} masters")

# Sort the barred masters into placed on purpose and picked by a tool
picked = collections.Counter()
allowed = collections.Counter()
for master, count in sorted(masters.items()):
    if not any(fnmatch.fnmatchcase(master, pattern) for pattern in args.barred):
        continue
    reason = next((reason for pattern, reason in placed if fnmatch.fnmatchcase(master, pattern)), None)
    if reason:
        allowed[master] += count
        print(f"barred cells: {count:6d} {master}, placed on purpose: {reason}")
    else:
        picked[master] += count
        print(f"barred cells: {count:6d} {master}, picked by a tool")

# Summary
if picked:
    print(f"barred cells: FAIL: {sum(picked.values())} barred cells of {len(picked)} masters were picked by a tool")
    sys.exit(1)
print(f"barred cells: PASS: no barred cell picked by a tool, {sum(allowed.values())} placed on purpose")
