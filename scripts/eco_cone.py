#!/usr/bin/env python3
"""Map the changed registers' new input cones onto spare cells.

Each changed register's data input is traced back through the resynthesized
netlist to register outputs, ports and constants. Its truth table over those
leaves is then matched by the smallest circuit of spare cell functions, one
gate or two, whose inputs are leaves, the cluster's tie-low net or the first
gate's output. The plan names leaves by the register or port that drives them,
which the routed database keeps, and is read by the ECO stage.
"""

import argparse
import itertools
import re
import sys

import scan_chains

MAX_LEAVES = 6
MAX_CONE = 24
FLOP = re.compile(r"sg13g2_s?df\w+$")
INVERTED_OUTPUT = {"sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_inv_1", "sg13g2_a22oi_1", "sg13g2_o21ai_1",
                   "sg13g2_xnor2_1"}


# Liberty functions
def liberty_functions(path, wanted):
    """Output pin and function of each wanted cell, from the Liberty text."""
    text = open(path).read()
    found = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        if name not in wanted:
            continue
        depth, position = 1, match.end()
        while depth:
            character = text[position]
            depth += {"{": 1, "}": -1}.get(character, 0)
            position += 1
        body = text[match.end():position]
        inputs = []
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            head = body[pin.end():pin.end() + 4000]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", head).group(1)
            if direction == "input":
                inputs.append(pin.group(1))
            else:
                function = re.search(r"function\s*:\s*\"([^\"]+)\"", head)
                if function:
                    found[name] = (pin.group(1), function.group(1), inputs)
        if name in found:
            found[name] = (found[name][0], found[name][1], sorted(set(inputs)))
    return found


def evaluate(expression, values):
    """Value of a Liberty function (! * + ^, juxtaposition as AND) for pin values."""
    tokens = re.findall(r"\w+|[!*+^()&|]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return 1 - primary()
        if token == "(":
            value = either()
            take()
            return value
        if token in ("0", "1"):
            return int(token)
        return values[token]

    def product():
        value = primary()
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value &= primary()
        return value

    def exclusive():
        value = product()
        while peek() == "^":
            take()
            value ^= product()
        return value

    def either():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value |= exclusive()
        return value

    return either()


# Cone tracing
def trace_cone(netlist, modules, register, pin):
    """Gates of the cone behind a register pin, and its leaves in order of discovery."""
    start = netlist.pin_net(register, pin)
    if start is None:
        sys.exit(f"eco cone: {register} has no pin {pin} in the resynthesized netlist")
    gates, leaves, order = {}, {}, []

    def visit(net):
        if net in gates or net in leaves:
            return
        if net in ("1'b0", "1'b1"):
            leaves[net] = ("constant", net)
            return
        driver = netlist.driver.get(net)
        if driver is None:
            leaves[net] = ("port", net.lstrip("\\"))
            order.append(net)
            return
        instance, output = driver
        master = netlist.module.instances[instance][0]
        if FLOP.match(master):
            leaves[net] = ("register", instance.lstrip("\\"), output)
            order.append(net)
            return
        gates[net] = (instance, master, output)
        if len(gates) > MAX_CONE:
            sys.exit(f"eco cone: the cone of {register} holds over {MAX_CONE} gates, too many for spare cells")
        for pin_name in netlist.module.instances[instance][1]:
            if pin_name != output:
                visit(netlist.pin_net(instance, pin_name))

    visit(start)
    return start, gates, leaves, order


def cone_table(netlist, start, gates, leaves, order, functions):
    """Truth table of the cone, one bit for each assignment of the leaves."""
    table = []
    for assignment in range(1 << len(order)):
        values = {net: (assignment >> index) & 1 for index, net in enumerate(order)}
        for net, (kind, *rest) in leaves.items():
            if kind == "constant":
                values[net] = int(rest[0][-1])

        def value(net):
            if net in values:
                return values[net]
            instance, master, output = gates[net]
            pins = {pin: value(netlist.pin_net(instance, pin)) for pin in netlist.module.instances[instance][1]
                    if pin != output}
            values[net] = evaluate(functions[master][1], pins)
            return values[net]

        table.append(value(start))
    return table


# Matching
def match(table, count, spares, functions):
    """Smallest spare circuit for a truth table over count leaves.

    An input may take a leaf, the tie-low net (it then stays as it is) or, in a
    second gate, the first gate's output. Fewer gates win, then fewer rewired pins.
    """
    rows = range(1 << count)
    leaf_values = [[(row >> index) & 1 for row in rows] for index in range(count)]
    sources = [(f"leaf{index}", values) for index, values in enumerate(leaf_values)]
    sources.append(("low", [0] * len(rows)))

    def gate_outputs(master, choices):
        pin, function, inputs = functions[master]
        for combination in itertools.product(choices, repeat=len(inputs)):
            output = [evaluate(function, {name: source[1][row] for name, source in zip(inputs, combination)})
                      for row in rows]
            rewired = sum(source[0] != "low" for source in combination)
            yield output, rewired, dict(zip(inputs, (source[0] for source in combination)))

    best = None
    for master in spares:
        for output, rewired, pins in gate_outputs(master, sources):
            if output == table and (best is None or rewired < best[0]):
                best = (rewired, [(master, pins)])
    if best:
        return best[1]
    for first in spares:
        for first_output, first_rewired, first_pins in gate_outputs(first, sources):
            if len(set(first_output)) < 2:
                continue
            second_sources = sources + [("gate0", first_output)]
            for second in spares:
                for output, rewired, pins in gate_outputs(second, second_sources):
                    if output != table or "gate0" not in pins.values():
                        continue
                    total = first_rewired + rewired + 1
                    if best is None or total < best[0]:
                        best = (total, [(first, first_pins), (second, pins)])
    if best is None:
        sys.exit("eco cone: no circuit of two spare gates gives the new function")
    return best[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--changed", required=True, help="REGISTER PIN lines of the unequal registers")
    parser.add_argument("--netlist", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--spare", nargs="+", required=True, help="masters of the spare gates")
    parser.add_argument("--cells", action="append", default=[], help="Verilog models, for pin directions")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    modules = scan_chains.Parser(open(args.netlist).read()).modules()
    cells = scan_chains.cell_pins(args.cells)
    top = [name for name in modules if not any(name == instance[0] for module in modules.values()
                                               for instance in module.instances.values())]
    if len(top) != 1:
        sys.exit(f"eco cone: expected one top module, found {top}")
    netlist = scan_chains.Netlist(modules[top[0]], modules, cells)
    masters = {master for master, _ in netlist.module.instances.values()}
    functions = liberty_functions(args.liberty, set(args.spare) | {m for m in masters if not FLOP.match(m)})
    missing = sorted(set(args.spare) - set(functions))
    if missing:
        sys.exit(f"eco cone: no Liberty function for the spare cells {missing}")

    plan = []
    for line in open(args.changed):
        fields = line.split()
        if not fields:
            continue
        register, pin = fields[0], {"data": "D"}.get(fields[1], fields[1])
        name = "\\" + register if "\\" + register in netlist.module.instances else register
        if name not in netlist.module.instances:
            sys.exit(f"eco cone: {register} is not in the resynthesized netlist")
        start, gates, leaves, order = trace_cone(netlist, modules, name, pin)
        missing = sorted({master for _, master, _ in gates.values()} - set(functions))
        if missing:
            sys.exit(f"eco cone: no Liberty function for {missing}")
        if len(order) > MAX_LEAVES:
            sys.exit(f"eco cone: the cone of {register} has {len(order)} leaves, over {MAX_LEAVES}")
        table = cone_table(netlist, start, gates, leaves, order, functions)
        circuit = match(table, len(order), args.spare, functions)
        print(f"eco cone: {register}/{pin}: {len(gates)} gates over {len(order)} leaves, "
              f"table {''.join(map(str, reversed(table)))}, mapped to "
              + ", ".join(master for master, _ in circuit))
        plan.append((register, pin, [leaves[net] for net in order], circuit))

    with open(args.output, "w") as out:
        out.write("# ECO plan written by scripts/eco_cone.py: target, leaves, then gates in order\n")
        for index, (register, pin, leaves, circuit) in enumerate(plan):
            out.write(f"target {index} {{{register}}} {pin}\n")
            for number, leaf in enumerate(leaves):
                if leaf[0] == "register":
                    out.write(f"leaf {index} leaf{number} register {{{leaf[1]}}} {leaf[2]}\n")
                else:
                    out.write(f"leaf {index} leaf{number} port {{{leaf[1]}}} -\n")
            for number, (master, pins) in enumerate(circuit):
                output = functions[master][0]
                connections = " ".join(f"{pin}={source}" for pin, source in sorted(pins.items()))
                out.write(f"gate {index} gate{number} {master} {output} {connections}\n")


if __name__ == "__main__":
    main()
