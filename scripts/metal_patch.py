#!/usr/bin/env python3
"""Metal-only ECO patch on spare cells"""

import argparse
import gzip
import random
import re
import sys

from eco_cones import Netlist, SEQUENTIAL, read_directions

sys.setrecursionlimit(1000000)

# Spare kinds and the masters that the spare array places
SPARE_MASTERS = {
    "nand": "NAND2x1_ASAP7_75t_L",
    "nor": "NOR2x1_ASAP7_75t_L",
    "inverter": "INVx2_ASAP7_75t_L",
    "buffer": "BUFx4_ASAP7_75t_L",
    "aoi": "AOI22x1_ASAP7_75t_L",
    "oai": "OAI21x1_ASAP7_75t_L",
    "xor": "XOR2x1_ASAP7_75t_L",
}
TIE_KINDS = ("low", "high")


def fail(message):
    print(f"metal-patch: FAIL: {message}")
    sys.exit(1)


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def register_name(instance):
    return re.sub(r"\$_\w+$", "", instance.lstrip("\\").strip())


class Sources:
    """Register states, ports and address values shared by the netlists that are compared"""

    def __init__(self, width, seed, address_register, fixed_ports):
        self.width = width
        self.mask = (1 << width) - 1
        self.random = random.Random(seed)
        self.states = {}
        self.address_register = address_register
        self.fixed_ports = fixed_ports
        self.step = width // 256

    def state(self, register):
        if register not in self.states:
            match = re.match(re.escape(self.address_register) + r"\[(\d+)\]$", register)
            if match:
                bit = int(match.group(1))
                value = 0
                for vector in range(self.width):
                    if (vector // self.step >> bit) & 1:
                        value |= 1 << vector
                self.states[register] = value
            elif register in self.fixed_ports:
                self.states[register] = self.mask if self.fixed_ports[register] else 0
            else:
                self.states[register] = self.random.getrandbits(self.width)
        return self.states[register]


class Simulator:
    """Bit-parallel simulation of a gate-level netlist over register states and ports"""

    def __init__(self, netlist, functions, sources, directions):
        self.netlist = netlist
        self.directions = directions
        self.functions = functions
        self.sources = sources
        self.values = {}
        self.compiled = {}

    def value(self, net):
        if net in self.values:
            return self.values[net]
        mask = self.sources.mask
        driver = self.netlist.driver.get(net)
        if net == "1'b0" or driver is None:
            result = 0
        elif net == "1'b1":
            result = mask
        elif driver[0] == "port":
            result = self.sources.state("port:" + driver[1])
        else:
            instance, pin = driver
            master, pins = self.netlist.cells[instance]
            if master.startswith("fake"):
                result = self.sources.state(register_name(instance) + "/" + pin)
            elif SEQUENTIAL.match(master):
                state = self.sources.state(register_name(instance))
                result = mask ^ state if pin == "QN" else state
            elif master.startswith("TIEHI"):
                result = mask
            elif master.startswith("TIELO"):
                result = 0
            else:
                function = self.functions[master][pin]
                key = (master, pin)
                if key not in self.compiled:
                    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
                    self.compiled[key] = compile(text, key[0], "eval")
                inputs = {}
                for other, other_net in pins.items():
                    if other != pin and re.search(r"\b%s\b" % other, function):
                        inputs[other] = self.value(other_net)
                result = eval(self.compiled[key], {}, inputs) & mask
        self.values[net] = result
        return result

    def sinks(self, inserted):
        """Every register input and every output port, by name"""
        points = {}
        for instance, (master, pins) in self.netlist.cells.items():
            if not SEQUENTIAL.match(master) or master.startswith("ICG"):
                continue
            name = register_name(instance)
            for pin, net in pins.items():
                if pin in ("CLK", "QN", "Q", "SE", "SI"):
                    continue
                if self.directions[master].get(pin) == "INPUT":
                    points[f"{name}/{pin}"] = self.value(net)
        for port, direction in self.netlist.ports.items():
            if direction == "output" and not re.fullmatch(inserted, port):
                points["port:" + port] = self.value(port)
        return points


def add_bus_pins(netlist, directions):
    """The netlist reader takes single-bit pins only: add the macros' bus pins, most significant bit first"""
    text = re.sub(r"/\*.*?\*/", " ", open(netlist.path).read(), flags=re.S)
    for statement in text.split(";"):
        if "{" not in statement:
            continue
        match = re.match(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match or match.group(2) not in netlist.cells:
            continue
        master, pins = netlist.cells[match.group(2)]
        for pin, bits in re.findall(r"\.(\w+)\s*\(\s*\{([^}]*)\}\s*\)", match.group(3)):
            nets = [bit.strip() for bit in bits.split(",")]
            for index, net in enumerate(reversed(nets)):
                name = f"{pin}[{index}]"
                direction = directions[master].get(name)
                if direction is None:
                    fail(f"{netlist.path}: {master} has no pin {name}")
                pins[name] = net
                if direction == "OUTPUT":
                    netlist.driver[net] = (match.group(2), name)
                else:
                    netlist.loads.setdefault(net, []).append((match.group(2), name))


def read_patch(path):
    """Edits: gate NAME KIND PIN=NET...; move INSTANCE PIN NET; tie INSTANCE PIN LEVEL"""
    edits = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "gate" and len(words) >= 4 and words[2] in SPARE_MASTERS:
                pins = dict(word.split("=", 1) for word in words[3:])
                edits.append(("gate", words[1], words[2], pins))
            elif words[0] == "move" and len(words) == 4:
                edits.append(("move", words[1], words[2], words[3]))
            elif words[0] == "buffer" and len(words) in (3, 4):
                kept = words[3].split("=", 1)[1].split(",") if len(words) == 4 and words[3].startswith("keep=") else []
                if len(words) == 4 and not kept:
                    fail(f"{path}:{number}: can't read: {line.strip()}")
                edits.append(("gate", words[1], "buffer", {"A": words[2]}))
                edits.append(("split", words[2], words[1], [tuple(pin.split("/")) for pin in kept]))
            elif words[0] == "tie" and len(words) == 4 and words[3] in TIE_KINDS:
                edits.append(("tie", words[1], words[2], words[3]))
            else:
                fail(f"{path}:{number}: can't read: {line.strip()}")
    return edits


def apply_patch(netlist, edits, directions):
    """Apply the edits to the netlist's connectivity, as the layout session will"""
    new_nets = {edit[1] for edit in edits if edit[0] == "gate"}
    for kind, *fields in edits:
        if kind == "gate":
            name, spare_kind, pins = fields
            master = SPARE_MASTERS[spare_kind]
            for pin, net in pins.items():
                if pin not in directions[master]:
                    fail(f"gate {name}: {master} has no pin {pin}")
                if net not in netlist.driver and net not in new_nets:
                    fail(f"gate {name}: net {net} has no driver in the database netlist")
            outputs = [pin for pin, direction in directions[master].items() if direction == "OUTPUT"]
            inputs = [pin for pin, direction in directions[master].items() if direction == "INPUT"]
            if sorted(pins) != sorted(inputs):
                fail(f"gate {name}: {master} needs inputs {inputs}, the patch gives {sorted(pins)}")
            instance = "patch:" + name
            netlist.cells[instance] = (master, dict(pins, **{outputs[0]: name}))
            netlist.driver[name] = (instance, outputs[0])
            for pin, net in pins.items():
                netlist.loads.setdefault(net, []).append((instance, pin))
        elif kind == "split":
            net, target, kept = fields
            buffer_input = ("patch:" + target, "A")
            moving = [load for load in netlist.loads.get(net, []) if load != buffer_input and load not in kept]
            missing = [pin for pin in kept if pin not in netlist.loads.get(net, [])]
            if missing or not moving:
                fail(f"buffer {target}: kept pins {missing} are not loads of {net}, or no load is left to move")
            for instance, pin in moving:
                netlist.cells[instance][1][pin] = target
                netlist.loads.setdefault(target, []).append((instance, pin))
            netlist.loads[net] = [load for load in netlist.loads[net] if load not in moving]
        else:
            instance, pin, target = fields
            if instance not in netlist.cells:
                fail(f"{kind} {instance}: no such cell in the database netlist")
            master, pins = netlist.cells[instance]
            if pin not in pins or directions[master].get(pin) != "INPUT":
                fail(f"{kind} {instance}/{pin}: no such input")
            old = pins[pin]
            netlist.loads[old] = [load for load in netlist.loads.get(old, []) if load != (instance, pin)]
            net = ("1'b0" if target == "low" else "1'b1") if kind == "tie" else target
            if kind == "move" and net not in new_nets and net not in netlist.driver:
                fail(f"move {instance}/{pin}: net {net} is neither new nor driven")
            pins[pin] = net
            netlist.loads.setdefault(net, []).append((instance, pin))


def compare(base, new, functions, directions, rounds, width, address_register, fixed_ports, inserted):
    """Signatures of every register input and output port that both netlists have"""
    differing = {}
    compared = 0
    for round_number in range(rounds):
        sources = Sources(width, round_number + 1, address_register, fixed_ports)
        base_points = Simulator(base, functions, sources, directions).sinks(inserted)
        new_points = Simulator(new, functions, sources, directions).sinks(inserted)
        common = sorted(set(base_points) & set(new_points))
        compared = len(common)
        for point in common:
            if base_points[point] != new_points[point]:
                differing.setdefault(point, 0)
                differing[point] += bin(base_points[point] ^ new_points[point]).count("1")
    return compared, differing


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--expect", nargs="+", required=True, help="register patterns that the change may alter")
    parser.add_argument("--inserted-port", default=r"scan_out\[\d+\]", help="outputs that the layout added")
    parser.add_argument("--address", default="u_reg_bridge.acc_addr")
    parser.add_argument("--rounds", type=int, default=6)
    parser.add_argument("--width", type=int, default=8192)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    # Read the netlists and the cells' functions
    directions = read_directions(args.lef)
    functions = read_functions(args.liberty)
    print(f"metal-patch: {len(functions)} cell functions from {len(args.liberty)} Liberty files")
    base = Netlist(args.base, directions)
    new = Netlist(args.new, directions)
    add_bus_pins(base, directions)
    add_bus_pins(new, directions)
    print(f"metal-patch: {len(base.cells)} cells in {args.base}, {len(new.cells)} in {args.new}")
    edits = read_patch(args.patch)
    fixed_ports = {"port:scan_en": 0, "port:scan_mode": 0}
    expected = [re.compile(pattern.replace("[", r"\[").replace("]", r"\]").replace("*", ".*") + "$")
                for pattern in args.expect]

    # Compare before the patch: only the registers of the change may differ
    report = []
    compared, before = compare(base, new, functions, directions, args.rounds, args.width, args.address, fixed_ports, args.inserted_port)
    unexpected = [point for point in before if not any(p.match(point.split("/")[0]) for p in expected)]
    with open(args.report, "w") as handle:
        handle.write("\n".join(sorted(before)) + "\n")
    report.append(f"before the patch: {compared} register inputs and outputs compared, {len(before)} differ")
    for point in sorted(before):
        report.append(f"  differs before: {point} ({before[point]} vectors)")
    print(f"metal-patch: before the patch {len(before)} of {compared} points differ from the changed RTL")
    if not before:
        fail("the database netlist already equals the changed RTL, so the comparison would show nothing")
    if unexpected:
        fail(f"{len(unexpected)} points outside the change differ before the patch, first {unexpected[:5]}")

    # Apply the patch and compare again
    apply_patch(base, edits, directions)
    compared, after = compare(base, new, functions, directions, args.rounds, args.width, args.address, fixed_ports, args.inserted_port)
    report.append(f"after the patch: {compared} compared, {len(after)} differ")
    for point in sorted(after):
        report.append(f"  differs after: {point} ({after[point]} vectors)")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    if after:
        fail(f"{len(after)} points differ after the patch, first {sorted(after)[:5]}; see {args.report}")
    gates = [edit for edit in edits if edit[0] == "gate"]
    moves = [edit for edit in edits if edit[0] in ("move", "tie")]
    print(f"metal-patch: after the patch all {compared} points equal the changed RTL over "
          f"{args.rounds} x {args.width} vectors ({len(gates)} spare gates, {len(moves)} pins moved)")

    # Write the edits for the layout session
    with open(args.tcl, "w") as handle:
        handle.write(f"# Generated by scripts/metal_patch.py from {args.patch}; do not edit\n")
        for kind, *fields in edits:
            if kind == "gate":
                name, spare_kind, pins = fields
                pairs = [f"{pin} {net}" for pin, net in sorted(pins.items())]
                handle.write(f"lappend metal_gates [list {name} {spare_kind} {tcl_list(pairs)}]\n")
            elif kind == "split":
                net, target, kept = fields
                pins = " ".join(f"{{{instance}/{pin}}}" for instance, pin in kept)
                handle.write(f"lappend metal_splits [list {net} {target} {tcl_list([pins]) if pins else '{}'}]\n")
            else:
                instance, pin, target = fields
                handle.write(f"lappend metal_moves [list {kind} {{{instance}}} {pin} {target}]\n")
    print(f"metal-patch: wrote {args.tcl}")


if __name__ == "__main__":
    main()
