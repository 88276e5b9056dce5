#!/usr/bin/env python3
# Scan chain tracer

import argparse
import math
import re
import sys
from collections import defaultdict

CHAINS = 8
CHAIN_CLOCK = ["clk"] * 7 + ["cfg_clk"]
CELL_SUFFIX = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PASS_CELLS = re.compile(r"^(BUF|HB|CKBUF)\w*$")
INVERT_CELLS = re.compile(r"^(INV|CKINV)\w*$")
TOKEN = re.compile(r"\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|\S")


def fail(message):
    print(f"scan chains: FAIL: {message}")
    sys.exit(1)


# Read the module's ports and cell instances
def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"can't read {path}: {error}")
    text = re.sub(r"//[^\n]*", "", text)
    tokens = TOKEN.findall(text)
    inputs, outputs, cells = set(), set(), []
    position = 0

    def net_name(index):
        name = tokens[index]
        if name.startswith("\\"):
            name = name[1:]
        if index + 3 < len(tokens) and tokens[index + 1] == "[" and tokens[index + 3] == "]":
            return f"{name}[{tokens[index + 2]}]", index + 4
        return name, index + 1

    while position < len(tokens):
        word = tokens[position]
        if word in ("input", "output", "wire"):
            end = tokens.index(";", position)
            words = tokens[position + 1:end]
            if words and words[0] == "[":
                high, low = int(words[1]), int(words[3])
                names = [w for w in words[5:] if w != ","]
                expanded = [f"{n}[{b}]" for n in names for b in range(min(high, low), max(high, low) + 1)]
            else:
                expanded = [w for w in words if w != ","]
            if word == "input":
                inputs.update(expanded)
            elif word == "output":
                outputs.update(expanded)
            position = end + 1
        elif word == "assign":
            fail("the netlist has an assign statement, which the tracer does not follow")
        elif word in ("module", "endmodule"):
            position = tokens.index(";", position) + 1 if word == "module" else position + 1
        elif re.match(r"^[A-Za-z_]\w*$", word) and position + 2 < len(tokens) and tokens[position + 2] == "(":
            master = word
            name = tokens[position + 1].lstrip("\\")
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    fail(f"unparsed pin list of {name} near '{tokens[position]}'")
                pin = tokens[position + 1]
                position += 3
                if tokens[position] == ")":
                    net = None
                elif tokens[position] == "{":
                    depth = 0
                    while True:
                        if tokens[position] == "{":
                            depth += 1
                        elif tokens[position] == "}":
                            depth -= 1
                            if depth == 0:
                                break
                        position += 1
                    net = None
                    position += 1
                elif "'" in tokens[position]:
                    net = tokens[position]
                    position += 1
                else:
                    net, position = net_name(position)
                if tokens[position] != ")":
                    fail(f"unparsed connection of {name}.{pin}")
                position += 1
                pins[pin] = net
            if tokens[position + 1] != ";":
                fail(f"unparsed end of {name}")
            position += 2
            cells.append((master, name, pins))
        else:
            fail(f"unparsed netlist text near '{word}'")
    return inputs, outputs, cells


def base_name(master):
    match = CELL_SUFFIX.match(master)
    return match.group(1) if match else master


def is_spare(name):
    """Spare flops of the ECO's array are tied and on no chain"""
    return name.lstrip("\\").startswith("spare_")


def trace(netlist_path):
    inputs, outputs, cells = read_netlist(netlist_path)
    if not cells:
        fail(f"{netlist_path} holds no cells")
    loads = defaultdict(list)
    driver = {}
    for index, (master, name, pins) in enumerate(cells):
        base = base_name(master)
        for pin, net in pins.items():
            if net is None:
                continue
            if pin in ("Y", "QN", "Q", "GCLK", "CON", "SN"):
                driver[net] = (index, pin)
            else:
                loads[net].append((index, pin))
        if base.startswith("SDF") and not is_spare(name) and not all(p in pins for p in ("SI", "SE", "CLK", "QN")):
            fail(f"scan flop {name} lacks one of SI, SE, CLK, QN")

    # Follow a net back through buffers, inverters and gates to a port
    def source_port(net, through):
        for _ in range(64):
            if net in inputs:
                return net
            if net not in driver:
                return None
            master, _, pins = cells[driver[net][0]]
            pin = next((p for p in through if p in pins), None)
            if pin is None:
                return None
            net = pins[pin]
        return None

    # Find the scan inputs and scan output that a net reaches through buffers and inverters
    def reached(net):
        found, seen, queue = [], {net}, [(net, 0)]
        while queue:
            current, parity = queue.pop()
            if current in outputs and current.startswith("scan_out["):
                found.append(("port", current, parity))
            for index, pin in loads[current]:
                master, name, pins = cells[index]
                base = base_name(master)
                if base.startswith("SDF") and pin == "SI":
                    found.append(("flop", index, parity))
                elif pin == "A" and (PASS_CELLS.match(base) or INVERT_CELLS.match(base)):
                    after = pins.get("Y")
                    if after is not None and after not in seen:
                        seen.add(after)
                        queue.append((after, parity ^ bool(INVERT_CELLS.match(base))))
        return found

    chains = []
    on_chain = set()
    for chain in range(CHAINS):
        port = f"scan_in[{chain}]"
        out_port = f"scan_out[{chain}]"
        if port not in inputs or out_port not in outputs:
            fail(f"the netlist lacks {port} or {out_port}")
        net, parity, flops, time = port, 0, [], 0.25
        while True:
            found = reached(net)
            if len(found) != 1:
                where = flops[-1][0] if flops else port
                if not found:
                    fail(f"chain {chain} is broken after {where}: nothing reaches a scan input or {out_port}")
                names = [cells[f[1]][1] if f[0] == "flop" else f[1] for f in found]
                fail(f"chain {chain} forks after {where} into {', '.join(names)}")
            kind, target, inversions = found[0]
            parity ^= inversions
            if kind == "port":
                if target != out_port:
                    fail(f"chain {chain} ends at {target}, not {out_port}")
                break
            if target in on_chain:
                fail(f"chain {chain} meets {cells[target][1]} a second time")
            on_chain.add(target)
            master, name, pins = cells[target]
            clock = source_port(pins["CLK"], ("CLK", "A"))
            if clock != CHAIN_CLOCK[chain]:
                fail(f"{name} on chain {chain} is clocked from {clock}, not {CHAIN_CLOCK[chain]}")
            enable = source_port(pins["SE"], ("A",))
            if enable != "scan_en":
                fail(f"{name} on chain {chain} takes SE from {enable}, not scan_en")

            # Time each capture in clock cycles, inputs changing a quarter cycle after the rising edge
            falling = base_name(master).startswith("SDFL")
            time = (math.floor(time - 0.5) + 1.5) if falling else (math.floor(time) + 1)
            parity ^= 1
            flops.append((name, master))
            net = pins["QN"]
        delay = math.floor(time - 0.25) + 1
        chains.append({"chain": chain, "clock": CHAIN_CLOCK[chain], "flops": flops,
                       "invert": parity, "delay": delay})
        print(f"scan chains: chain {chain} on {CHAIN_CLOCK[chain]}: {len(flops)} flops, "
              f"{'inverting' if parity else 'not inverting'}, {delay} cycles from scan_in to scan_out")

    scan_flops = sum(1 for master, name, _ in cells if base_name(master).startswith("SDF") and not is_spare(name))
    if scan_flops != len(on_chain):
        fail(f"{scan_flops - len(on_chain)} of {scan_flops} scan flops are on no chain")
    return chains, cells


# Compare the traced lengths with the stitching's own report
def check_report(chains, report_path):
    try:
        text = open(report_path).read()
    except OSError as error:
        fail(f"can't read {report_path}: {error}")
    match = re.search(r"scan stitch: chains of ([\d ]+) flops", text)
    if not match:
        fail(f"{report_path} has no line on the stitched chains")
    reported = [int(n) for n in match.group(1).split()]
    traced = [len(c["flops"]) for c in chains]
    if reported != traced:
        fail(f"traced lengths {traced} differ from the stitched {reported}")
    print(f"scan chains: lengths agree with the stitching report ({sum(traced)} flops)")


# Write a model for each threshold-voltage flavour that the kit models only as RVT
def write_flavours(cells, model_paths, path):
    ports = {}
    for model in model_paths:
        try:
            text = open(model).read()
        except OSError as error:
            fail(f"can't read {model}: {error}")
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\);(.*?)^endmodule", text, re.S | re.M):
            directions = {}
            for line in re.finditer(r"^\s*(input|output)\s+([^;]+);", match.group(3), re.M):
                for port in line.group(2).split(","):
                    directions[port.strip()] = line.group(1)
            ports[match.group(1)] = [(p.strip(), directions.get(p.strip(), "input")) for p in match.group(2).split(",")]
    masters = sorted({m for m, _, _ in cells if CELL_SUFFIX.match(m) and not m.endswith("_R")})
    with open(path, "w") as out:
        out.write("// Generated by scripts/scan_chains.py: other flavours mapped onto the RVT models\n")
        for master in masters:
            base = base_name(master)
            if base not in ports:
                fail(f"no RVT model of {master}")
            names = [p for p, _ in ports[base]]
            out.write(f"module {master} ({', '.join(names)});\n")
            for port, direction in ports[base]:
                out.write(f"  {direction} {port};\n")
            connections = ", ".join(f".{p}({p})" for p in names)
            out.write(f"  {base}_ASAP7_75t_R rvt ({connections});\nendmodule\n")
    print(f"scan chains: {len(masters)} other-flavour cells mapped onto RVT models in {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--report", help="log holding the stitching's chain lengths")
    parser.add_argument("--models", nargs="*", default=[], help="kit cell models, RVT")
    parser.add_argument("--flavours", help="write the flavour models here")
    parser.add_argument("--plusargs", help="write the bench's plusargs here")
    parser.add_argument("--list", help="write each chain's flops here")
    arguments = parser.parse_args()

    print(f"scan chains: tracing {arguments.netlist}")
    chains, cells = trace(arguments.netlist)
    if arguments.report:
        check_report(chains, arguments.report)
    if arguments.flavours:
        write_flavours(cells, arguments.models, arguments.flavours)
    if arguments.plusargs:
        with open(arguments.plusargs, "w") as out:
            for chain in chains:
                out.write(f"+delay{chain['chain']}={chain['delay']} +invert{chain['chain']}={chain['invert']}\n")
    if arguments.list:
        with open(arguments.list, "w") as out:
            for chain in chains:
                for position, (name, master) in enumerate(chain["flops"]):
                    out.write(f"{chain['chain']} {position} {master} {name}\n")
    print("scan chains: PASS")


if __name__ == "__main__":
    main()
