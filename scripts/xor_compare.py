#!/usr/bin/env python3
# Compare two timing views of the XOR2 and XNOR2 inputs

import argparse
import sys


def read_table(path, key_columns, keep_worst=False):
    rows = {}
    with open(path) as table:
        header = None
        for line in table:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                continue
            if len(fields) != len(header):
                raise ValueError(f"{path}: line with {len(fields)} fields, expected {len(header)}: {line!r}")
            row = dict(zip(header, fields))
            key = tuple(row[column] for column in key_columns)
            if key in rows:
                # An endpoint can end paths of two groups, such as a clock and a bound crossing.
                if not keep_worst:
                    raise ValueError(f"{path}: {key} appears twice")
                if float(row["slack_ps"]) >= float(rows[key]["slack_ps"]):
                    continue
            rows[key] = row
    if not rows:
        raise ValueError(f"{path}: no rows")
    return rows


def slack(row):
    text = row["slack_ps"]
    return float(text) if text else None


def summary(name, values, margin):
    timed = [value for value in values if value is not None]
    worst = min(timed) if timed else float("nan")
    negative = sum(value < 0 for value in timed)
    thin = sum(value < margin for value in timed)
    return f"{name}: {len(timed)} timed, worst {worst:.3f} ps, {negative} below 0, {thin} below {margin:g} ps"


def main():
    parser = argparse.ArgumentParser(description="Compare two timing views of the XOR2 and XNOR2 inputs.")
    parser.add_argument("reference", help="output prefix of the reference view (sign-off's reading)")
    parser.add_argument("other", help="output prefix of the view compared with it")
    parser.add_argument("--names", nargs=2, default=["reference", "other"])
    parser.add_argument("--tolerance", type=float, default=0.05, help="ps below which slacks count as equal")
    parser.add_argument("--margin", type=float, default=8.0, help="ps, the slack counted as thin")
    arguments = parser.parse_args()
    first, second = arguments.names
    tolerance = arguments.tolerance

    try:
        pins = [read_table(prefix + ".pins.tsv", ("instance", "pin")) for prefix in (arguments.reference, arguments.other)]
        ends = [read_table(prefix + ".ends.tsv", ("endpoint",), keep_worst=True) for prefix in (arguments.reference, arguments.other)]
    except (OSError, ValueError, KeyError) as error:
        print(f"xor-compare: FAIL: {error}")
        return 1
    if pins[0].keys() != pins[1].keys():
        print(f"xor-compare: FAIL: the views time different pins ({len(pins[0])} and {len(pins[1])})")
        return 1
    if ends[0].keys() != ends[1].keys():
        print(f"xor-compare: FAIL: the views time different endpoints ({len(ends[0])} and {len(ends[1])})")
        return 1

    # Compare the input pins
    print(f"xor-compare: {len(pins[0])} input pins, {second} against {first}")
    for name, table in zip((first, second), pins):
        print("xor-compare:   " + summary(name, [slack(row) for row in table.values()], arguments.margin))
    differences = []
    for key, row in pins[0].items():
        reference, other = slack(row), slack(pins[1][key])
        if (reference is None) != (other is None):
            print(f"xor-compare: FAIL: {'/'.join(key)} is timed in one view only")
            return 1
        if reference is not None and abs(other - reference) > tolerance:
            differences.append((other - reference, key, reference, other, row["cell"]))
    differences.sort(reverse=True)
    print(f"xor-compare:   {len(differences)} pins differ by more than {tolerance} ps")
    for pin in ("A", "B"):
        shifts = [entry[0] for entry in differences if entry[1][1] == pin]
        if shifts:
            print(f"xor-compare:   pin {pin}: {len(shifts)} differ, {second} higher by {min(shifts):.3f} to {max(shifts):.3f} ps")
    for shift, key, reference, other, cell in differences[:10]:
        print(f"xor-compare:     {'/'.join(key):12s} {cell:22s} {first} {reference:8.3f} {second} {other:8.3f} ({shift:+.3f})")

    # Compare the endpoints
    print(f"xor-compare: {len(ends[0])} endpoints")
    for name, table in zip((first, second), ends):
        print("xor-compare:   " + summary(name, [slack(row) for row in table.values()], arguments.margin))
    moved = sorted(((slack(ends[1][key]) - slack(row), key[0], slack(row), slack(ends[1][key]))
                    for key, row in ends[0].items() if abs(slack(ends[1][key]) - slack(row)) > tolerance), reverse=True)
    # Ports take their budgets from a helper that differs between timers, so count them apart
    for kind, keep in (("register and macro pins", lambda name: "/" in name), ("ports", lambda name: "/" not in name)):
        shifts = [entry[0] for entry in moved if keep(entry[1])]
        if shifts:
            print(f"xor-compare:   {kind}: {len(shifts)} differ by more than {tolerance} ps, "
                  f"{second} higher by {min(shifts):.3f} to {max(shifts):.3f} ps")
        else:
            print(f"xor-compare:   {kind}: none differ by more than {tolerance} ps")
    for shift, endpoint, reference, other in moved[:10]:
        print(f"xor-compare:     {endpoint:60s} {first} {reference:8.3f} {second} {other:8.3f} ({shift:+.3f})")
    print("xor-compare: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
