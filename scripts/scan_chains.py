#!/usr/bin/env python3
"""Trace the scan chains of a flat gate-level netlist from scan_in to scan_out."""

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+|\S")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(?:SL|L)$")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1"}
BUFFERS = re.compile(r"^(BUF|HB)")
INVERTERS = re.compile(r"^(INV|CKINV)")
CLOCK_GATES = re.compile(r"^ICG")
CLOCKS = ("clk_core", "clk_reg")
MAX_LINES = 20


class Netlist:
    def __init__(self):
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.assigns = []


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read_models(paths):
    """Output and input pin names of every cell and macro model."""
    outputs = {}
    inputs = {}
    for path in paths:
        text = strip_comments(open(path).read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            name, body = match.groups()
            pins = {"input": set(), "output": set(), "inout": set()}
            direction = None
            for token in re.findall(r"\[[^\]]*\]|\w+|[;()]", body):
                if token in pins:
                    direction = token
                elif token in (";", ")"):
                    direction = None
                elif direction and token not in KEYWORDS and not token.startswith("["):
                    pins[direction].add(token)
            outputs[name] = pins["output"]
            inputs[name] = pins["input"] | pins["inout"]
    return outputs, inputs


def expand_ports(tokens, start):
    """Bit names of one port declaration, which ends at the next semicolon."""
    index = start
    width = None
    names = []
    while tokens[index] != ";":
        token = tokens[index]
        if token == "[":
            msb, lsb = int(tokens[index + 1]), int(tokens[index + 3])
            width = (msb, lsb)
            index += 5
            continue
        if token not in KEYWORDS and token != ",":
            names.append(token)
        index += 1
    bits = []
    for name in names:
        if width is None:
            bits.append(name)
        else:
            step = 1 if width[1] >= width[0] else -1
            bits.extend(f"{name}[{bit}]" for bit in range(width[0], width[1] + step, step))
    return bits, index


def read_netlist(path):
    tokens = TOKEN.findall(strip_comments(open(path).read()))
    netlist = Netlist()
    index = 0
    modules = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "module":
            modules += 1
            while tokens[index] != ";":
                index += 1
        elif token in ("input", "output", "inout"):
            bits, index = expand_ports(tokens, index + 1)
            (netlist.outputs if token == "output" else netlist.inputs).extend(bits)
        elif token in ("wire", "reg", "logic"):
            while tokens[index] != ";":
                index += 1
        elif token == "assign":
            if tokens[index + 2] != "=" or tokens[index + 4] != ";":
                raise SystemExit(f"unparsed assign near '{' '.join(tokens[index:index + 8])}'")
            netlist.assigns.append((tokens[index + 1], tokens[index + 3]))
            index += 4
        elif token == "endmodule":
            pass
        else:
            cell, name = token, tokens[index + 1]
            if tokens[index + 2] != "(":
                raise SystemExit(f"unparsed statement near '{' '.join(tokens[index:index + 8])}'")
            index += 3
            pins = {}
            while tokens[index] != ")":
                if tokens[index] == ",":
                    index += 1
                    continue
                if tokens[index] != ".":
                    raise SystemExit(f"{name}: unparsed connection near '{' '.join(tokens[index:index + 6])}'")
                pin = tokens[index + 1]
                index += 3
                nets = []
                depth = 0
                while depth > 0 or tokens[index] != ")":
                    if tokens[index] == "{":
                        depth += 1
                    elif tokens[index] == "}":
                        depth -= 1
                    elif tokens[index] != ",":
                        nets.append(tokens[index])
                    index += 1
                pins[pin] = nets
                index += 1
            netlist.instances[name] = (cell, pins)
            index += 1
            if tokens[index] != ";":
                raise SystemExit(f"{name}: missing semicolon")
        index += 1
    if modules != 1:
        raise SystemExit(f"expected one flat module, found {modules}")
    return netlist


class Connectivity:
    """Net drivers after merging the names that assign statements join."""

    def __init__(self, netlist, model_outputs, model_inputs):
        self.parent = {}
        for left, right in netlist.assigns:
            left, right = self.find(left), self.find(right)
            if left != right:
                self.parent[left] = right
        self.drivers = defaultdict(list)
        for bit in netlist.inputs:
            self.drivers[self.find(bit)].append(("port", bit))
        for name, (cell, pins) in netlist.instances.items():
            model = VT_SUFFIX.sub("_ASAP7_75t_R", cell)
            if model not in model_outputs:
                raise SystemExit(f"no model for cell {cell} ({name})")
            for pin, nets in pins.items():
                if pin in model_outputs[model]:
                    for net in nets:
                        self.drivers[self.find(net)].append(("pin", name, pin))
                elif pin not in model_inputs[model]:
                    raise SystemExit(f"{name}: {cell} has no pin {pin}")
        self.instances = netlist.instances

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def source(self, net):
        """What drives a net through buffers and inverters, with the count of inverters."""
        inversions = 0
        seen = set()
        while net not in seen:
            seen.add(net)
            if re.match(r"\d+'", net):
                return ("constant", net), inversions
            drivers = self.drivers.get(self.find(net), [])
            if not drivers:
                return ("undriven", net), inversions
            if len(drivers) > 1:
                names = ", ".join("/".join(driver[1:]) for driver in drivers)
                return ("contention", f"{len(drivers)} drivers ({names})"), inversions
            driver = drivers[0]
            if driver[0] == "port":
                return driver, inversions
            _, name, pin = driver
            cell, pins = self.instances[name]
            if BUFFERS.match(cell) or INVERTERS.match(cell):
                inversions += 1 if INVERTERS.match(cell) else 0
                net = single(pins.get("A"), name, "A")
            else:
                return ("pin", name, pin, cell), inversions
        return ("loop", net), inversions

    def clock(self, net):
        """Clock port behind a clock pin, through buffers, inverters and clock gates."""
        inversions = 0
        seen = set()
        while net not in seen:
            seen.add(net)
            (kind, *what), count = self.source(net)
            inversions += count
            if kind == "port":
                return what[0], inversions
            if kind == "pin" and CLOCK_GATES.match(what[2]):
                net = single(self.instances[what[0]][1].get("CLK"), what[0], "CLK")
                continue
            return describe((kind, *what)), inversions
        return f"a loop at {net}", inversions


def single(nets, name, pin):
    if not nets or len(nets) != 1:
        raise SystemExit(f"{name}: pin {pin} is not connected to one net")
    return nets[0]


def describe(source):
    kind = source[0]
    if kind == "port":
        return f"port {source[1]}"
    if kind == "pin":
        return f"{source[1]}/{source[2]} ({source[3]})"
    if kind == "constant":
        return source[1]
    if kind == "contention":
        return source[1]
    if kind == "undriven":
        return f"nothing (net {source[1]})"
    return f"a buffer loop at {source[1]}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True, help="Verilog models of every cell and macro")
    parser.add_argument("--table", help="write one line per chain: index, length, parity, clock")
    parser.add_argument("--members", help="write one line per flop: chain, position, instance")
    args = parser.parse_args()

    model_outputs, model_inputs = read_models(args.models)
    netlist = read_netlist(args.netlist)
    nets = Connectivity(netlist, model_outputs, model_inputs)
    errors = []

    scan_in = sorted((bit for bit in netlist.inputs if bit.startswith("scan_in[")), key=lambda bit: int(bit[8:-1]))
    scan_out = [bit for bit in netlist.outputs if bit.startswith("scan_out[")]
    chains = len(scan_in)
    if not chains or len(scan_out) != chains:
        raise SystemExit(f"found {chains} scan_in and {len(scan_out)} scan_out ports")

    flops = sorted(name for name, (cell, pins) in netlist.instances.items()
                   if "SI" in model_inputs[VT_SUFFIX.sub("_ASAP7_75t_R", cell)])
    flop_set = set(flops)

    # what drives each scan input, and the clock and scan enable of each flop
    heads = defaultdict(list)
    successors = defaultdict(list)
    link_inversions = {}
    domain = {}
    for flop in flops:
        cell, pins = netlist.instances[flop]
        source, inversions = nets.source(single(pins.get("SI"), flop, "SI"))
        link_inversions[flop] = inversions
        if source[0] == "port" and source[1] in scan_in:
            heads[source[1]].append(flop)
        elif source[0] == "pin" and source[2] == "QN" and source[1] in flop_set:
            successors[source[1]].append(flop)
        else:
            errors.append(f"SI of {flop} is driven by {describe(source)}")
        clock, inversions = nets.clock(single(pins.get("CLK"), flop, "CLK"))
        if clock not in CLOCKS:
            errors.append(f"clock of {flop} traces to {clock}")
        elif inversions % 2:
            errors.append(f"clock of {flop} is an inverted {clock}")
        domain[flop] = clock
        enable, inversions = nets.source(single(pins.get("SE"), flop, "SE"))
        if enable != ("port", "scan_en") or inversions % 2:
            errors.append(f"SE of {flop} is driven by {describe(enable)}{' inverted' if inversions % 2 else ''}")

    # walk each chain from its scan_in port
    owner = {}
    results = []
    for index in range(chains):
        port_in = f"scan_in[{index}]"
        end, end_inversions = nets.source(f"scan_out[{index}]")
        last = end[1] if end[0] == "pin" and end[2] == "QN" and end[1] in domain else None
        if last is None:
            errors.append(f"scan_out[{index}] is driven by {describe(end)}")
        if len(heads[port_in]) != 1:
            errors.append(f"chain {index}: {port_in} reaches {len(heads[port_in])} scan inputs")
            results.append(None)
            continue
        members = []
        flop = heads[port_in][0]
        parity = 0
        while True:
            if flop in owner:
                errors.append(f"{flop} is in chain {owner[flop]} and chain {index}")
                break
            owner[flop] = index
            members.append(flop)
            parity += link_inversions[flop] + 1
            following = successors[flop]
            if len(following) > 1:
                errors.append(f"chain {index}: QN of {flop} feeds {len(following)} scan inputs ({', '.join(following[:4])})")
                break
            if flop == last:
                if following:
                    errors.append(f"chain {index}: continues past scan_out[{index}] into {following[0]}")
                break
            if not following:
                errors.append(f"chain {index} is broken after position {len(members) - 1}: QN of {flop} "
                     f"reaches no scan input and not scan_out[{index}]")
                break
            flop = following[0]
        parity = (parity + end_inversions) % 2
        clocks = sorted({domain[member] for member in members})
        if len(clocks) != 1:
            counts = ", ".join(f"{clock} {sum(domain[m] == clock for m in members)}" for clock in clocks)
            errors.append(f"chain {index} mixes clock domains ({counts})")
        results.append((len(members), parity, clocks[0] if len(clocks) == 1 else "mixed", members))

    unchained = [flop for flop in flops if flop not in owner]
    if unchained:
        errors.append(f"{len(unchained)} scan flops are on no chain, among them {', '.join(unchained[:4])}")

    # report
    print(f"{'chain':>5} {'length':>6} {'parity':>6}  {'clock':<8}  first, last")
    for index, result in enumerate(results):
        if result is None:
            print(f"{index:>5} {'-':>6} {'-':>6}  {'-':<8}")
            continue
        length, parity, clock, members = result
        print(f"{index:>5} {length:>6} {parity:>6}  {clock:<8}  {members[0]}, {members[-1]}")
    print(f"scan flops {len(flops)}, on chains {len(owner)}")

    if args.table and not errors:
        with open(args.table, "w") as table:
            for index, (length, parity, clock, _) in enumerate(results):
                table.write(f"{index} {length} {parity} {clock}\n")
    if args.members:
        with open(args.members, "w") as listing:
            for index, result in enumerate(results):
                for position, flop in enumerate(result[3] if result else []):
                    listing.write(f"{index} {position} {flop}\n")

    for message in errors[:MAX_LINES]:
        print(f"SCAN-CHAINS FAIL {message}")
    if len(errors) > MAX_LINES:
        print(f"SCAN-CHAINS FAIL and {len(errors) - MAX_LINES} more")
    if errors:
        return 1
    print("SCAN-CHAINS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
