#!/usr/bin/env python3
"""Trace the scan chains of a routed netlist and count the flops on each."""

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;:.=#]")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
DECLARATIONS = ("input", "output", "inout", "wire")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
PASS_CELL = re.compile(r"sg13g2_(buf|dlygate\w+|inv)_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_\w*lgcp_\d+$")
CLOCK_MUX = re.compile(r"sg13g2_mux2_\d+$")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = {}
        self.assigns = []


def constant_bits(text):
    size, value = text.split("'")
    base = value[0].lower() if value[0].lower() != "s" else value[1].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    width = int(size)
    if base == "b":
        bits = digits.rjust(width, "0")
    else:
        bits = format(int(digits, {"d": 10, "h": 16, "o": 8}[base]), "b").rjust(width, "0")
    return [f"1'b{bit}" for bit in bits[-width:]]


class Parser:
    """Structural Verilog as the router writes it: declarations, assigns and cell instances."""

    def __init__(self, text):
        self.tokens = TOKEN.findall(COMMENT.sub(" ", text))
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise SyntaxError(f"expected {expected!r} at token {self.position}, found {token!r}")
        self.position += 1
        return token

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def module(self):
        module = Module(self.take())
        self.take("(")
        while self.peek() != ")":
            token = self.take()
            if token != ",":
                module.ports.append(token)
        self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in DECLARATIONS:
                bounds = self.range()
                while True:
                    name = self.take()
                    module.width[name] = bounds
                    if token != "wire":
                        module.direction[name] = token
                    if self.take() == ";":
                        break
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            else:
                self.instance(module, token)

    def instance(self, module, master):
        if self.peek() == "#":
            raise SyntaxError(f"parameters on an instance of {master}")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.take() == ",":
                continue
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances[name] = (master, pins)

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{token}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{token}[{high}]"]
        bounds = module.width.get(token)
        if bounds:
            high, low = bounds
            step = -1 if high >= low else 1
            return [f"{token}[{index}]" for index in range(high, low + step, step)]
        return [token]


def cell_pins(paths):
    """Pin directions of the kit's cells and macros, read from their Verilog models."""
    directions = {}
    for path in paths:
        text = COMMENT.sub(" ", open(path).read())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S):
            pins = {}
            for declaration in re.finditer(r"\b(input|output|inout)\b(?:\s+wire)?\s*(\[[^\]]*\])?\s*([^;]*);",
                                           match.group(3)):
                for pin in declaration.group(3).split(","):
                    pins[pin.strip()] = declaration.group(1)
            directions[match.group(1)] = pins
    return directions


class Netlist:
    """Connections of one module, with assigns merged into single nets."""

    def __init__(self, module, modules, cells):
        self.module = module
        self.alias = {}
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.join(target, source)
        self.loads = defaultdict(list)
        self.driver = {}
        for name, (master, pins) in module.instances.items():
            directions = modules[master].direction if master in modules else cells.get(master, {})
            for pin, bits in pins.items():
                pin_direction = directions.get(pin)
                width = len(bits)
                for offset, bit in enumerate(bits):
                    pin_bit = pin if width == 1 else f"{pin}[{width - 1 - offset}]"
                    net = self.net(bit)
                    if pin_direction == "output":
                        self.driver[net] = (name, pin_bit)
                    else:
                        self.loads[net].append((name, pin_bit))
        self.outputs = defaultdict(list)
        for port, direction in module.direction.items():
            for bit in self.port_bits(port):
                if direction == "output":
                    self.outputs[self.net(bit)].append(bit)

    def port_bits(self, port):
        bounds = self.module.width.get(port)
        if not bounds:
            return [port]
        high, low = bounds
        step = -1 if high >= low else 1
        return [f"{port}[{index}]" for index in range(high, low + step, step)]

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.alias[first] = second

    def net(self, bit):
        return self.find(bit)

    def pin_net(self, instance, pin_bit):
        master, pins = self.module.instances[instance]
        name, _, index = pin_bit.partition("[")
        bits = pins.get(name, [])
        if not bits:
            return None
        if index:
            bits_index = len(bits) - 1 - int(index.rstrip("]"))
            return self.net(bits[bits_index])
        return self.net(bits[0])


def single_output(netlist, instance):
    master, pins = netlist.module.instances[instance]
    for pin in ("X", "Y", "GCLK"):
        if pin in pins:
            return pin
    return None


class Tracer:
    def __init__(self, netlist, lane_chains):
        self.netlist = netlist
        self.lane_chains = lane_chains
        self.clock_memo = {}

    def endpoints(self, start):
        """Scan inputs and scan outputs that a net reaches through buffers and inverters."""
        found = []
        seen = {start}
        stack = [(start, 0)]
        while stack:
            net, parity = stack.pop()
            for port in self.netlist.outputs.get(net, []):
                if port.startswith("scan_out["):
                    found.append(("port", port, parity))
            for instance, pin in self.netlist.loads.get(net, []):
                master = self.netlist.module.instances[instance][0]
                if SCAN_FLOP.match(master) and pin == "SCD":
                    found.append(("flop", instance, parity))
                elif master in self.lane_chains and pin.startswith("scan_in["):
                    found.append(("lane", (instance, pin), parity))
                elif PASS_CELL.match(master) and pin == "A":
                    output = single_output(self.netlist, instance)
                    next_net = self.netlist.pin_net(instance, output)
                    if next_net is not None and next_net not in seen:
                        seen.add(next_net)
                        stack.append((next_net, parity ^ ("_inv_" in master)))
        return found

    def clock(self, net):
        """The root of a clock net in test mode, and whether it arrives inverted."""
        if net in self.clock_memo:
            return self.clock_memo[net]
        root, parity = net, 0
        if net in self.netlist.driver:
            instance, pin = self.netlist.driver[net]
            master = self.netlist.module.instances[instance][0]
            source = None
            if PASS_CELL.match(master):
                source = "A"
            elif CLOCK_GATE.match(master):
                source = "CLK"
            elif CLOCK_MUX.match(master):
                select_root, _ = self.clock(self.netlist.pin_net(instance, "S"))
                if select_root == "test_mode":
                    source = "A1"
            if source:
                root, parity = self.clock(self.netlist.pin_net(instance, source))
                parity ^= "_inv_" in master
            else:
                root = f"{instance}/{pin}"
        self.clock_memo[net] = (root, parity)
        return root, parity

    def chain(self, scan_in):
        """Flops from a scan input port to a scan output port, each with its clock."""
        flops = []
        parity = 0
        net = self.netlist.net(scan_in)
        visited = set()
        while True:
            ends = self.endpoints(net)
            if len(ends) != 1:
                after = flops[-1][0] if flops else scan_in
                problem = "reaches no scan input or scan output" if not ends else \
                    "forks to " + ", ".join(str(end[1]) for end in ends[:4])
                return {"flops": flops, "parity": parity, "end": None, "problem": f"{after} {problem}"}
            kind, what, step_parity = ends[0]
            parity ^= step_parity
            if kind == "port":
                return {"flops": flops, "parity": parity, "end": what, "problem": None}
            if kind == "flop":
                if what in visited:
                    return {"flops": flops, "parity": parity, "end": None, "problem": f"loops back to {what}"}
                visited.add(what)
                root, edge = self.clock(self.netlist.pin_net(what, "CLK"))
                flops.append((what, root, edge))
                net = self.netlist.pin_net(what, "Q")
                continue
            instance, pin = what
            master = self.netlist.module.instances[instance][0]
            inner = self.lane_chains[master].get(pin)
            if inner is None or inner["problem"]:
                reason = inner["problem"] if inner else "no chain"
                return {"flops": flops, "parity": parity, "end": None, "problem": f"{instance}/{pin}: {reason}"}
            lane_root, lane_edge = self.clock(self.netlist.pin_net(instance, "clk"))
            for name, root, edge in inner["flops"]:
                flops.append((f"{instance}/{name}", lane_root if root == "clk" else f"{instance}/{root}",
                              edge ^ lane_edge))
            parity ^= inner["parity"]
            net = self.netlist.pin_net(instance, inner["end"])
            if net is None:
                return {"flops": flops, "parity": parity, "end": None,
                        "problem": f"{instance}/{inner['end']} is not connected"}


def trace_module(module, modules, cells, lane_chains):
    netlist = Netlist(module, modules, cells)
    tracer = Tracer(netlist, lane_chains)
    return {port: tracer.chain(port) for port in reversed(netlist.port_bits("scan_in"))}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="routed netlist; the first holds the top")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", action="append", default=[], help="Verilog models of the kit's cells and macros")
    parser.add_argument("--out", required=True, help="table of chains for the testbench")
    args = parser.parse_args()

    modules = {}
    for path in args.netlist:
        modules.update(Parser(open(path).read()).modules())
    if args.top not in modules:
        sys.exit(f"scan: no module {args.top} in {' '.join(args.netlist)}")
    cells = cell_pins(args.cells)

    lane_chains = {}
    for name, module in modules.items():
        if name != args.top and "scan_in" in module.direction:
            lane_chains[name] = trace_module(module, modules, cells, {})
    chains = trace_module(modules[args.top], modules, cells, lane_chains)

    failed = 0
    with open(args.out, "w") as table:
        for port, chain in chains.items():
            index = int(port[len("scan_in["):-1])
            flops = chain["flops"]
            falling = [position for position, flop in enumerate(flops) if flop[2]]
            roots = sorted({flop[1] for flop in flops})
            late_falls = sum(1 for position in falling if position and not flops[position - 1][2])
            if chain["problem"]:
                failed += 1
                print(f"scan: chain {index} is broken: {chain['problem']} after {len(flops)} flops")
                table.write(f"{index} -1\n")
                continue
            end = int(chain["end"][len("scan_out["):-1])
            notes = [f"clock {','.join(roots)}"]
            if falling:
                notes.append(f"{len(falling)} on the falling edge" +
                             (" at its head" if falling[-1] == len(falling) - 1 else
                              f", {late_falls} after a rising one"))
            if chain["parity"]:
                notes.append("inverting")
            if end != index:
                notes.append(f"ends on scan_out[{end}]")
            print(f"scan: chain {index} has {len(flops)} flops in the netlist ({'; '.join(notes)}), "
                  f"from {flops[0][0] if flops else '-'} to {flops[-1][0] if flops else '-'}")
            table.write(f"{index} {len(flops) if end == index else -1}\n")
    # Spare registers stay out of the chains
    chained = {flop[0] for chain in chains.values() for flop in chain["flops"]}
    for name, module in modules.items():
        spares = sorted(instance for instance, (master, _) in module.instances.items()
                        if instance.startswith("spare_") and re.match(r"sg13g2_s?df", master))
        if name != args.top:
            lanes = [instance for instance, (master, _) in modules[args.top].instances.items() if master == name]
            spares = [f"{lane}/{spare}" for lane in lanes for spare in spares]
        joined = sorted(chained & set(spares))
        if joined:
            sys.exit(f"scan: {len(joined)} spare registers are on a chain, such as {joined[0]}")
        elif spares:
            print(f"scan: the {len(spares)} spare registers of {name} lie outside the chains and are not shifted")
    if failed:
        print(f"scan: {failed} of {len(chains)} chains could not be traced in the netlist")


if __name__ == "__main__":
    main()
