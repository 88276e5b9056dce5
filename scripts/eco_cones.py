#!/usr/bin/env python3
"""Functional ECO patch from two gate-level netlists"""

import argparse
import hashlib
import re
import sys

sys.setrecursionlimit(200000)

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF|fakeram|fakeregfile)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
SYMMETRIC = re.compile(r"^(NAND|NOR|AND|OR|XOR|XNOR|MAJ)\d")
GROUPED = re.compile(r"^(AO|OA|AOI|OAI)\d")
TIE = {"TIEHI": "const1", "TIELO": "const0"}


def fail(message):
    print(f"eco-cones: FAIL: {message}")
    sys.exit(1)


def function_of(master):
    """Strip drive strength and flavour: NAND2xp5_ASAP7_75t_R -> NAND2"""
    match = re.match(r"^(.*?)(x\d+(p\d+)?|xp\d+)?_ASAP7_75t_(SL|L|R)$", master)
    return match.group(1) if match else master


def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.cells = {}
        self.ports = {}
        self.driver = {}
        self.loads = {}
        self.read(path, directions)

    def read(self, path, directions):
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"can't read {path}: {error}")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        body = text[text.find(";") + 1:text.rfind("endmodule")]
        if "endmodule" not in text:
            fail(f"{path} has no endmodule")
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output", "inout", "wire"):
                if head != "wire":
                    self.read_port(head, statement)
                continue
            if head == "assign":
                fail(f"{path}: assign statements are not handled: {statement[:80]}")
            match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, flags=re.S)
            if not match:
                fail(f"{path}: can't parse: {statement[:80]}")
            master, name, pins_text = match.groups()
            if master not in directions:
                fail(f"{path}: no LEF view of {master}")
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", pins_text):
                net = net.strip()
                if net:
                    pins[pin] = net
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    fail(f"{path}: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def read_port(self, direction, statement):
        match = re.match(r"^\w+\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, flags=re.S)
        width, top, bottom, names = match.groups()
        for name in names.split(","):
            name = name.strip()
            if width:
                for bit in range(min(int(top), int(bottom)), max(int(top), int(bottom)) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction
            for bit_name in ([f"{name}[{b}]" for b in range(min(int(top), int(bottom)), max(int(top), int(bottom)) + 1)]
                             if width else [name]):
                if direction == "input":
                    self.driver[bit_name] = ("port", bit_name)


class Signatures:
    """Structural signature of each net over register outputs, ports and constants"""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        driver = self.netlist.driver.get(net)
        if net in ("1'b0", "1'b1"):
            signature = "const" + net[-1]
        elif driver is None:
            signature = "undriven"
        elif driver[0] == "port":
            signature = "port:" + driver[1]
        else:
            name, pin = driver
            master, pins = self.netlist.cells[name]
            kind = function_of(master)
            inputs = {p: n for p, n in pins.items() if p != pin and self.is_input(master, p)}
            if SEQUENTIAL.match(master):
                signature = f"reg:{name}:{pin}"
            elif kind in TIE:
                signature = TIE[kind]
            elif BUFFER.match(kind) and len(inputs) == 1:
                signature = self.of(next(iter(inputs.values())))
            elif INVERTER.match(kind) and len(inputs) == 1:
                inner = self.inverted_input(next(iter(inputs.values())))
                if inner is not None:
                    signature = self.of(inner)
                else:
                    signature = self.digest("INV", [self.of(next(iter(inputs.values())))])
            else:
                if SYMMETRIC.match(kind):
                    parts = sorted(self.of(n) for n in inputs.values())
                elif GROUPED.match(kind):
                    groups = {}
                    for p, n in inputs.items():
                        groups.setdefault(p.rstrip("0123456789"), []).append(self.of(n))
                    parts = [g + "=" + ",".join(sorted(s)) for g, s in sorted(groups.items())]
                else:
                    parts = [p + "=" + self.of(n) for p, n in sorted(inputs.items())]
                signature = self.digest(f"{kind}.{pin}", parts)
        self.memo[net] = signature
        return signature

    def inverted_input(self, net):
        """The input of the inverter that drives net, if any: INV(INV(x)) is x"""
        driver = self.netlist.driver.get(net)
        if driver is None or driver[0] == "port":
            return None
        master, pins = self.netlist.cells[driver[0]]
        if not INVERTER.match(function_of(master)):
            return None
        inputs = [n for p, n in pins.items() if p != driver[1]]
        return inputs[0] if len(inputs) == 1 else None

    def is_input(self, master, pin):
        return DIRECTIONS[master].get(pin) == "INPUT"

    @staticmethod
    def digest(head, parts):
        return "g:" + hashlib.sha1((head + "(" + ";".join(parts) + ")").encode()).hexdigest()[:20]


def verilog_name(name):
    return name + " " if name.startswith("\\") else name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--verilog", required=True, help="the database's netlist with the new cones")
    parser.add_argument("--report", required=True)
    parser.add_argument("--inserted-port", nargs="*", default=[],
                        help="output ports that only the layout drives (scan), left out of the comparison")
    parser.add_argument("--endpoints", required=True,
                        help="file of patterns naming the registers whose logic the change touches")
    args = parser.parse_args()

    global DIRECTIONS
    DIRECTIONS = read_directions(args.lef)
    print(f"eco-cones: {len(DIRECTIONS)} cell views read")
    base = Netlist(args.base, DIRECTIONS)
    new = Netlist(args.new, DIRECTIONS)
    print(f"eco-cones: base {len(base.cells)} cells, new {len(new.cells)} cells")
    base_signatures = Signatures(base)
    new_signatures = Signatures(new)

    # Map every base net's signature to one net that carries it
    # A port's signal is taken after its input buffer, so that the port keeps one load.
    carrier = {}
    for net in list(base.driver):
        signature = base_signatures.of(net)
        if signature not in carrier or carrier[signature] in base.ports:
            carrier[signature] = net

    # Compare every endpoint: sequential and macro inputs, and output ports
    endpoints = []
    for name, (master, pins) in new.cells.items():
        if not SEQUENTIAL.match(master):
            continue
        if name not in base.cells:
            fail(f"register or macro {name} of the new netlist is not in the database")
        base_pins = base.cells[name][1]
        for pin, net in sorted(pins.items()):
            if DIRECTIONS[master].get(pin) != "INPUT":
                continue
            endpoints.append((name, pin, net, base_pins.get(pin)))
    for port, direction in new.ports.items():
        if direction == "output" and not any(re.fullmatch(p, port) for p in args.inserted_port):
            endpoints.append(("port", port, port, port))
    # Only the listed registers take new logic; the others are left as they are, and the
    # equivalence proofs of the final netlist show that nothing else changed
    patterns = []
    for line in open(args.endpoints):
        words = line.split("#", 1)[0].split()
        if words:
            patterns.append(words[0])
    if not patterns:
        fail(f"{args.endpoints} names no register")
    matched = {pattern: 0 for pattern in patterns}
    changed = []
    differing = 0
    for name, pin, net, base_net in endpoints:
        new_signature = new_signatures.of(net)
        base_signature = base_signatures.of(base_net) if base_net else None
        plain = name.lstrip("\\").strip()
        listed = [pattern for pattern in patterns if re.fullmatch(pattern, plain)]
        for pattern in listed:
            matched[pattern] += 1
        if new_signature == base_signature:
            continue
        if listed:
            changed.append((name, pin, net))
        else:
            differing += 1
    for pattern, count in matched.items():
        if count == 0:
            fail(f"endpoint pattern {pattern} matches no register")
    print(f"eco-cones: {len(endpoints)} endpoints compared, {len(changed)} listed ones changed, "
          f"{differing} others differ in structure only")

    # Build each changed cone, reusing every base net whose signature matches
    cells = []
    new_nets = {}
    reused = set()

    def realize(net):
        signature = new_signatures.of(net)
        if signature in carrier:
            reused.add(carrier[signature])
            return ("base", carrier[signature])
        if net in new_nets:
            return new_nets[net]
        driver = new.driver.get(net)
        if driver is None or driver[0] == "port":
            fail(f"net {net} of the new netlist has no counterpart in the database")
        name, pin = driver
        master, pins = new.cells[name]
        if SEQUENTIAL.match(master):
            fail(f"register output {name}/{pin} has no counterpart in the database")
        index = len(cells)
        cell_name = f"{args.prefix}_cell_{index}"
        connections = {}
        cells.append((cell_name, master, connections))
        for other_pin, other_net in pins.items():
            if DIRECTIONS[master].get(other_pin) == "OUTPUT":
                connections[other_pin] = ("new", f"{args.prefix}_net_{index}_{other_pin}")
                new_nets[other_net] = connections[other_pin]
        for other_pin, other_net in pins.items():
            if DIRECTIONS[master].get(other_pin) != "OUTPUT":
                connections[other_pin] = realize(other_net)
        return new_nets[net]

    rewires = []
    for name, pin, net in changed:
        rewires.append((name, pin, realize(net)))

    # Write the database's netlist with the new cones, for the router to take on
    try:
        text = open(args.base).read()
    except OSError as error:
        fail(f"can't read {args.base}: {error}")
    for name, pin, (kind, net) in rewires:
        head = re.search(re.escape(name) + r"\s*\(" if name.startswith("\\") else
                         r"\s" + re.escape(name) + r"\s*\(", text)
        if not head:
            fail(f"instance {name} not found in {args.base}")
        close = text.index(";", head.end())
        statement = text[head.end():close]
        replaced, count = re.subn(r"\." + pin + r"\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)",
                                  "." + pin + "(" + verilog_name(net) + ")", statement)
        if count != 1:
            fail(f"pin {pin} of {name} found {count} times")
        text = text[:head.end()] + replaced + text[close:]
    lines = ["  // Cells of the functional change, from scripts/eco_cones.py"]
    for cell_name, master, connections in cells:
        for pin, (kind, net) in sorted(connections.items()):
            if kind == "new" and DIRECTIONS[master].get(pin) == "OUTPUT":
                lines.append(f"  wire {net};")
    for cell_name, master, connections in cells:
        pins = ", ".join(f".{pin}({verilog_name(net)})" for pin, (kind, net) in sorted(connections.items()))
        lines.append(f"  {master} {cell_name} ({pins});")
    end_index = text.rindex("endmodule")
    text = text[:end_index] + "\n".join(lines) + "\n" + text[end_index:]
    with open(args.verilog, "w") as handle:
        handle.write("// Generated by scripts/eco_cones.py from the database's netlist and the new synthesis; do not edit\n")
        handle.write(text)

    with open(args.report, "w") as handle:
        handle.write(f"endpoints compared {len(endpoints)}\n")
        handle.write(f"endpoints changed {len(changed)}\n")
        handle.write(f"endpoints left as they are with another structure {differing}\n")
        handle.write(f"cells added {len(cells)}\n")
        handle.write(f"database nets reused {len(reused)}\n")
        for name, pin, _ in changed:
            handle.write(f"changed {name.lstrip(chr(92)).strip()}/{pin}\n")
        kinds = {}
        for _, master, _ in cells:
            kinds[master] = kinds.get(master, 0) + 1
        for master, count in sorted(kinds.items()):
            handle.write(f"cell {master} {count}\n")
    print(f"eco-cones: {len(cells)} cells to add, {len(reused)} database nets reused, {len(rewires)} pins to rewire")
    print("eco-cones: PASS")


if __name__ == "__main__":
    main()
