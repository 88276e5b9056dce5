#!/usr/bin/env python3
# Power on the workload by unit and kind

import argparse
import csv
import json
import re
import sys
from collections import defaultdict

import layout_pictures as layout

# Units by the instance name of their module, in the order of the data flow
MODULES = ["u_srs_rx", "u_zc_gen", "u_despread", "u_res_store", "u_cov_engine", "u_cov_store", "u_factor",
           "u_est_rx", "u_wht_tx", "u_ctrl", "u_regs", "u_reg_bridge", "u_core_reset_sync", "u_cfg_reset_sync"]
KINDS = ["macro", "clock", "sequential", "combinational"]
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
GATE = re.compile(r"^ICG")


def fail(message):
    print(f"power units: FAIL: {message}")
    sys.exit(1)


def progress(message):
    print(f"power units: {message}", flush=True)


# Read each instance's power in watts
def read_instances(path):
    try:
        rows = list(csv.DictReader(open(path), delimiter="\t"))
    except OSError as error:
        fail(f"can't read {path}: {error}")
    if not rows or "total_w" not in rows[0]:
        fail(f"{path} has no total_w column")
    power = {}
    for row in rows:
        try:
            power[row["instance"]] = (row["cell"], float(row["internal_w"]), float(row["switching_w"]),
                                      float(row["leakage_w"]), float(row["total_w"]))
        except (KeyError, ValueError):
            fail(f"{path}: unreadable row {row}")
    return power


# Read the sign-off figures that the sums must meet
def read_figures(path):
    try:
        figures = json.load(open(path))["figures"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"can't read the figures of {path}: {error}")
    wanted = ["power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw"]
    missing = [name for name in wanted if name not in figures]
    if missing:
        fail(f"{path} lacks {', '.join(missing)}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--signoff", required=True, help="the sign-off run's folder")
    parser.add_argument("--title", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--max-fanout", type=int, default=32)
    parser.add_argument("--tolerance", type=float, default=0.002, help="relative, against the sign-off figures")
    arguments = parser.parse_args()

    progress(f"reading {arguments.signoff}")
    power = read_instances(f"{arguments.signoff}/power/instances.tsv")
    figures = read_figures(f"{arguments.signoff}/report.json")
    progress(f"reading {arguments.def_file}")
    cells = layout.read_lefs(arguments.lef)
    design = layout.read_def(arguments.def_file)

    # Name units by module, then spread them over the unnamed cells by connection
    layout.UNITS = [(module, module, "#000000", [module]) for module in MODULES]
    clock_nets, clock_buffers = layout.trace_clocks(design, cells, ["clk", "cfg_clk"])
    units, by_name, rounds, logic = layout.assign_units(design, cells, clock_nets, clock_buffers,
                                                       arguments.max_fanout)
    progress(f"{by_name} cells named by unit, the rest assigned by connection in {rounds} rounds")

    # Sort each instance by unit and kind; the layout escapes brackets and dollars in names
    units = {name.replace("\\", ""): unit for name, unit in units.items()}
    placed = {name.replace("\\", "") for name in design["components"]}
    table = defaultdict(float)
    macros = {}
    unplaced = [name for name, entry in power.items() if entry[4] > 0 and name not in placed]
    if unplaced:
        fail(f"{len(unplaced)} instances with power are not in the layout, such as {unplaced[0]}")
    for name, (cell, internal, switching, leakage, total) in power.items():
        if cells[cell]["block"]:
            kind = "macro"
            macros[name] = (cell, internal, switching, leakage, total)
        elif name in clock_buffers or GATE.match(cell):
            kind = "clock"
        elif SEQUENTIAL.match(cell):
            kind = "sequential"
        else:
            kind = "combinational"
        unit = units.get(name, "other")
        if unit == "clock":
            unit = "clock tree"
        elif unit == "physical":
            unit = "other"
        if name.startswith("spare_"):
            unit = "spares"
        table[(unit, kind)] += total * 1e3
        table[("all", kind)] += total * 1e3

    # Compare the sums with the sign-off figures; the macros' full-rate figures come on top
    added = figures["macro_power_mw"] - table[("all", "macro")]
    checks = [("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
              ("combinational", "combinational_power_mw")]
    for kind, figure in checks:
        if abs(table[("all", kind)] - figures[figure]) > arguments.tolerance * figures[figure] + 1e-6:
            fail(f"{kind} sums to {table[('all', kind)]:.3f} mW, sign-off gives {figure} {figures[figure]:.3f} mW")
    total = sum(table[("all", kind)] for kind in KINDS) + added
    if abs(total - figures["power_mw"]) > arguments.tolerance * figures["power_mw"]:
        fail(f"the instances sum to {total:.3f} mW, sign-off gives power_mw {figures['power_mw']:.3f} mW")

    # Write the table
    rows = [unit for unit in MODULES + ["clock tree", "spares", "other"] if any(table[(unit, kind)] for kind in KINDS)]
    lines = [arguments.title, "",
             f"power on the workload {figures['power_mw']:.2f} mW over {figures.get('workload_ns', 0):.0f} ns "
             f"(sign-off power_mw); the macros' full-rate figures add {added:.2f} mW", "",
             f"{'unit':18s}" + "".join(f"{kind:>15s}" for kind in KINDS) + f"{'total':>10s}"]
    for unit in rows + ["all"]:
        values = [table[(unit, kind)] for kind in KINDS]
        lines.append(f"{unit:18s}" + "".join(f"{value:15.3f}" for value in values) + f"{sum(values):10.3f}")
    lines += ["", f"{'macro':34s}{'cell':22s}{'internal':>10s}{'switching':>10s}{'leakage':>10s}{'total':>10s}"]
    for name in sorted(macros):
        cell, internal, switching, leakage, total_w = macros[name]
        lines.append(f"{name:34s}{cell:22s}{internal * 1e3:10.3f}{switching * 1e3:10.3f}{leakage * 1e3:10.3f}"
                     f"{total_w * 1e3:10.3f}")
    lines += ["", f"kinds: {', '.join(f'{figure} {figures[figure]:.3f}' for _, figure in checks)}, "
              f"macro_power_mw {figures['macro_power_mw']:.3f} mW"]
    open(arguments.output, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    progress(f"PASS: table in {arguments.output}")


if __name__ == "__main__":
    main()
