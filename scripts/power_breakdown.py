#!/usr/bin/env python3
"""Break a level's sign-off power table down by cell group, module, flop clocking and clock tree."""
import argparse
import collections
import os
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
FLOP = re.compile(r"sg13g2_(s?df|dl[hl])")
GATE = re.compile(r"sg13g2_s?lgcp")
BUFFER = re.compile(r"sg13g2_(buf|inv|dlygate)")
MUX = re.compile(r"sg13g2_mux2")
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna)")
SPARE = re.compile(r"spare_\d+_")
LAYOUT_NAME = re.compile(r"(clkbuf|rebuffer|fanout|input|output|hold|load_slew|max_cap|max_length|clone|split)")
FILLER = "filler, decap and antenna"
ESTIMATE = "typical corner, workload activity, estimate from the sign-off's power check"


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def read_lines(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        return handle.read().splitlines()


def read_power(path):
    lines = read_lines(path)
    if lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path}: unexpected header {lines[0]!r}")
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            power[fields[0]] = (fields[1], float(fields[5]) * 1e3)
        except (IndexError, ValueError):
            fail(f"{path}:{number}: cannot read {line!r}")
    return power


def read_parts(path):
    """Internal, switching and leakage power of each instance, in mW."""
    parts = {}
    for line in read_lines(path)[1:]:
        fields = line.split("\t")
        parts[fields[0]] = {key: float(value) * 1e3 for key, value in
                            zip(("internal", "switching", "leakage"), fields[2:5])}
    return parts


def read_activity(path):
    # Only the set lines are data, the loop at the end applies them
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for number, line in enumerate(read_lines(path), 1):
        if not line.startswith("set "):
            continue
        match = pattern.match(line)
        if not match:
            fail(f"{path}:{number}: cannot read {line!r}")
        activity[re.sub(r"\\(.)", r"\1", match.group(1))] = float(match.group(2))
    return activity


def net_list(text):
    text = text.strip()
    if text.startswith("{"):
        text = text[1:-1]
    return [name.strip().lstrip("\\") for name in text.split(",") if name.strip()]


def read_netlist(path, level):
    text = re.sub(r"//.*", "", "\n".join(read_lines(path)))
    module = re.search(rf"^module {level} \(.*?\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        fail(f"{path} has no module {level}")
    ports = {}
    instances = {}
    statement = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)")
    for item in module.group(1).split(";"):
        words = item.split()
        if not words or words[0] == "wire":
            continue
        if words[0] in ("input", "output", "inout"):
            bits = re.match(r"\[(\d+):(\d+)\]", words[1])
            if bits:
                low, high = sorted((int(bits.group(1)), int(bits.group(2))))
                for bit in range(low, high + 1):
                    ports[f"{words[2]}[{bit}]"] = words[0]
            else:
                ports[words[1]] = words[0]
            continue
        match = statement.match(item)
        if not match:
            fail(f"{path}: cannot read the statement {item.strip()[:80]!r}")
        body = match.group(3)
        pins = {pin: net_list(nets) for pin, nets in connection.findall(body)}
        if connection.sub("", body).replace(",", "").strip():
            fail(f"{path}: cannot read the connections of {match.group(2)}")
        instances[match.group(2).lstrip("\\")] = (match.group(1), pins)
    return ports, instances


def module_of(name, level, rtl):
    if SPARE.match(name):
        return "spare cells"
    # Generate scopes (g_*) are no modules, so the key runs on to the instance inside
    parts = re.split(r"\.(?![^\[]*\])", name)
    if len(parts) == 1:
        register = re.sub(r"(\[\d+\])?\$_.*", "", name)
        if not re.search(rf"\b(logic|reg)\b[^;=]*\b{re.escape(register)}\b", rtl):
            fail(f"no register {register} declared in the RTL of {level}, so the flop {name} has no module")
        return level
    key = []
    for part in parts[:-1]:
        key.append(re.sub(r"\[\d+\]", "[*]", part))
        if not part.startswith("g_"):
            break
    return ".".join(key)


def unit_of(name, level, rtl, split):
    """Module of a named instance, one level deeper inside a module instance named in split."""
    module = module_of(name, level, rtl)
    if module in split:
        parts = re.split(r"\.(?![^\[]*\])", name)
        if len(parts) > 2 and parts[1].startswith("u_"):
            return f"{module}.{parts[1]}"
    return module


def attribute(instances, drivers, loads, level, rtl, split=()):
    """Module of every instance: by name, else by the only module among its loads, else among its drivers."""
    owner = {}
    for name, (cell, pins) in instances.items():
        if PHYSICAL.match(cell):
            owner[name] = FILLER
        elif "." in name or FLOP.match(cell):
            owner[name] = unit_of(name, level, rtl, split)
        elif not cell.startswith("sg13g2_"):
            owner[name] = name

    # Fanout first, then fanin for cells that only reach ports or shared cells
    for direction in ("loads", "drivers"):
        changed = True
        while changed:
            changed = False
            for name, (cell, pins) in instances.items():
                if name in owner:
                    continue
                output = {pin for pin in pins if pin in OUTPUT_PINS}
                nets = [net for pin, nets in pins.items() if (pin in output) == (direction == "loads") for net in nets]
                others = [other for net in nets for other in (loads if direction == "loads" else drivers).get(net, ())]
                others = [other for other in others if other != name]
                if any(other not in owner for other in others if other in instances):
                    continue
                modules = {owner[other] for other in others if other in owner} - {"shared", FILLER}
                if len(modules) == 1:
                    owner[name] = modules.pop()
                    changed = True
                elif len(modules) > 1 or direction == "drivers":
                    owner[name] = "shared"
                    changed = True
    for name in instances:
        owner.setdefault(name, "shared")
    return owner


def trace_clocks(roots, instances, ports, loads):
    """Follow each clock root through buffers, gates and muxes to its sinks."""
    sinks = {}
    buffers = {}
    gates = {}
    queue = []
    for root in roots:
        if root in ports:
            queue.append((root, root, 0, None))
            continue
        instance, _, pin = root.partition("/")
        if instance not in instances or pin not in instances[instance][1]:
            fail(f"clock root {root} is neither a port nor an instance pin")
        queue.append((instances[instance][1][pin][0], root, 0, None))
    seen = set()
    muxes = collections.defaultdict(list)
    while queue:
        net, domain, depth, gate = queue.pop(0)
        if net in seen:
            fail(f"clock net {net} is reached twice")
        seen.add(net)
        for name in loads.get(net, ()):
            if name not in instances:
                continue
            cell, pins = instances[name]
            pin = next(pin for pin, nets in pins.items() if net in nets and pin not in OUTPUT_PINS)
            outputs = [nets[0] for pin, nets in pins.items() if pin in OUTPUT_PINS and nets]
            if BUFFER.match(cell):
                buffers[name] = (domain, depth + 1, gate)
                queue.append((outputs[0], domain, depth + 1, gate))
            elif GATE.match(cell) and pin == "CLK":
                gates[name] = (domain, depth, gate)
                queue.append((outputs[0], domain, depth, name))
            elif MUX.match(cell):
                # A clock mux output is traced once, as a root of its own
                if name not in muxes:
                    queue.append((outputs[0], name, 0, None))
                muxes[name].append(domain)
            elif domain != f"{name}/{pin}":
                sinks[(name, pin)] = (domain, depth, gate)
    return buffers, gates, sinks, muxes


def table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {entry:,}" if isinstance(entry, int) else f"     - {entry}" for entry in row[1:])
    return "\n".join(lines) + "\n"


def mw(value):
    return f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="module of the level, e.g. rect_lane")
    parser.add_argument("--power", required=True, help="instances.tsv of the sign-off's power check")
    parser.add_argument("--netlist", required=True, help="final netlist of the level")
    parser.add_argument("--activity", required=True, help="activity.tcl of the sign-off")
    parser.add_argument("--rtl", required=True, help="RTL directory, for registers without a hierarchy prefix")
    parser.add_argument("--clock", action="append", help="clock root, a port or INSTANCE/PIN (default clk)")
    parser.add_argument("--block", action="append", default=[],
                        help="CELL=TABLE, the power table of a hardened block counted at its own run")
    parser.add_argument("--registers", type=int, default=25, help="register groups listed, the rest summed")
    parser.add_argument("--split", action="append", default=[],
                        help="module instance whose own instances get a row each, with the flops that toggle")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    roots = args.clock or ["clk"]

    power = read_power(args.power)
    activity = read_activity(args.activity)
    ports, instances = read_netlist(args.netlist, args.level)
    rtl = "\n".join(read_lines(os.path.join(args.rtl, f"{args.level}.sv")))
    if set(power) != set(instances):
        missing = sorted(set(power) ^ set(instances))
        fail(f"{len(missing)} instances are in only one of the power table and the netlist: {missing[:5]}")
    for name, (cell, _) in instances.items():
        if power[name][0] != cell:
            fail(f"{name} is a {cell} in the netlist and a {power[name][0]} in the power table")

    # Net connections
    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for port, direction in ports.items():
        (drivers if direction == "input" else loads)[port].append(port)
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                output = pin in OUTPUT_PINS or not cell.startswith("sg13g2_")
                (drivers if output else loads)[net].append(name)
                if not cell.startswith("sg13g2_"):
                    loads[net].append(name)

    buffers, gates, sinks, muxes = trace_clocks(roots, instances, ports, loads)
    owner = attribute(instances, drivers, loads, args.level, rtl)
    flops = {name for name, (cell, _) in instances.items() if FLOP.match(cell)}
    clocking = {}
    for name in flops:
        if (name, "CLK") not in sinks:
            fail(f"the clock pin of {name} is not reached from the clock roots {', '.join(roots)}")
        clocking[name] = sinks[(name, "CLK")]
    clock_rate = activity.get(roots[0], 0) / 2
    if clock_rate <= 0:
        fail(f"the activity has no toggle rate for {roots[0]}")
    out = [f"Power breakdown of {args.level}\n" + "-" * (19 + len(args.level)) + "\n"]

    # Cell groups
    groups = collections.OrderedDict((label, [0, 0.0]) for label in (
        "sequential (flops)", "clock gates", "clock network buffers and inverters",
        "combinational and data-path buffers"))
    for name, (cell, _) in instances.items():
        if FLOP.match(cell):
            label = "sequential (flops)"
        elif GATE.match(cell):
            label = "clock gates"
        elif name in buffers:
            label = "clock network buffers and inverters"
        elif PHYSICAL.match(cell):
            label = FILLER
        elif not cell.startswith("sg13g2_"):
            label = f"macros: {cell}"
        else:
            label = "combinational and data-path buffers"
        groups.setdefault(label, [0, 0.0])
        groups[label][0] += 1
        groups[label][1] += power[name][1]
    table_total = sum(entry[1] for entry in power.values())
    total = table_total
    grouped = sum(entry[1] for entry in groups.values())
    if abs(grouped - total) > 1e-3 * total:
        fail(f"the groups add up to {grouped:.4f} mW, the table to {total:.4f} mW")
    rows = [[label, count, mw(value), f"{100 * value / total:.1f}"] for label, (count, value) in groups.items()]
    rows.append(["total of the table", len(power), mw(total), "100.0"])
    notes = []
    for block in args.block:
        cell, _, path = block.partition("=")
        count = sum(1 for name, (kind, _) in instances.items() if kind == cell)
        if not count or not path:
            fail(f"--block {block}: give CELL=TABLE for a cell of the netlist")
        each = sum(entry[1] for entry in read_power(path).values())
        total += count * each
        notes.append(f"The table gives the {count} instances of {cell} no power of their own, so each is "
                     f"counted at {mw(each)} mW, the total of its own level's table ({path}).")
        rows.append([f"{count} x {cell} at its own run", count, mw(count * each), ""])
    if args.block:
        rows.append(["total with the blocks", "", mw(total), ""])
    out.append(table(f"Power by group, mW ({ESTIMATE})", ["Group", "Cells", "Power", "Share, %"], rows,
                     [50, 12, 14, 12]))
    out.extend(note + "\n" for note in notes)
    if args.block:
        out.append("In the module table below, the rows of these instances hold only the cells of this level that "
                   "serve them alone.\n")

    # Spare cells
    spares = sorted(name for name in instances if SPARE.match(name))
    if spares:
        parts = read_parts(args.power)
        spare_flops = [name for name in spares if name in flops]
        spare_others = [name for name in spares if name not in flops]
        shared_clock = 0.0
        for name in spare_flops:
            net = instances[name][1]["CLK"][0]
            source = drivers[net][0]
            if source not in parts:
                fail(f"the clock net {net} of {name} is driven by {source}, which has no power of its own")
            shared_clock += parts[source]["switching"] / len(loads[net])
        def uw(value):
            return f"{value * 1e3:.2f}"
        rows = [
            ["gates, ties and diodes: leakage", len(spare_others),
             uw(sum(parts[name]["leakage"] for name in spare_others))],
            ["gates, ties and diodes: internal and switching", "",
             uw(sum(parts[name]["internal"] + parts[name]["switching"] for name in spare_others))],
            ["registers: internal power of their clock pins", len(spare_flops),
             uw(sum(parts[name]["internal"] for name in spare_flops))],
            ["registers: leakage", "", uw(sum(parts[name]["leakage"] for name in spare_flops))],
            ["registers: their share of the leaf clock nets' switching, by pin count", "", uw(shared_clock)],
        ]
        spare_total = sum(power[name][1] for name in spares) + shared_clock
        rows.append(["total", len(spares), uw(spare_total), f"{100 * spare_total / table_total:.2f}"])
        out.append(table(f"Spare cells, uW ({ESTIMATE})", ["Item", "Cells", "Power", "Share, %"], rows,
                         [66, 8, 12, 10]))
        out.append("The spare registers hold their reset value, and their outputs have no net, so their power is "
                   "that of their clock pins and leakage. Their clock's share also counts in the clock tree "
                   "buffers' rows below.\n")

    # Module instances
    def toggles(name):
        if SPARE.match(name):
            return False
        key = f"{name}.Q"
        if key not in activity:
            fail(f"the activity has no toggle rate for {key}")
        return activity[key] > 0

    modules = collections.defaultdict(lambda: [0, 0, 0, 0.0])
    for name, module in owner.items():
        modules[module][0] += 1
        if name in flops:
            modules[module][1] += 1
            modules[module][2] += toggles(name)
        modules[module][3] += power[name][1]
    rows = [[f"``{module}``" if module not in ("shared", FILLER) else module,
             count, flop_count, active, mw(value), f"{100 * value / table_total:.1f}"]
            for module, (count, flop_count, active, value) in sorted(modules.items(), key=lambda item: -item[1][3])]
    rows = [row if row[0] != "shared" else ["unattributed (layout buffers, shared logic)"] + row[1:] for row in rows]
    out.append(table(f"Power by module instance, mW ({ESTIMATE})", ["Module", "Cells", "Flops", "Flops that toggle",
                                                                    "Power", "Share, %"], rows,
                     [44, 10, 10, 14, 12, 10]))
    out.append("A flop that toggles changed its output at least once in the activity's span; a module with none "
               "that do stood still there.\n")
    for split in args.split:
        if split not in modules:
            fail(f"--split {split}: no module instance of that name in {args.level}")
        unit_owner = attribute(instances, drivers, loads, args.level, rtl, {split})
        units = collections.defaultdict(lambda: [0, 0, 0, 0.0])
        for name, module in owner.items():
            if module != split:
                continue
            unit = unit_owner[name]
            unit = unit[len(split) + 1:] if unit.startswith(split + ".") else "(shared by its units, or its own)"
            units[unit][0] += 1
            if name in flops:
                units[unit][1] += 1
                units[unit][2] += toggles(name)
            units[unit][3] += power[name][1]
        rows = [[f"``{split}.{unit}``" if unit.startswith("u_") else unit, count, flop_count, active,
                 mw(value), f"{100 * value / table_total:.1f}"]
                for unit, (count, flop_count, active, value) in sorted(units.items(), key=lambda item: -item[1][3])]
        out.append(table(f"Power of the units of ``{split}``, mW ({ESTIMATE})",
                         ["Unit", "Cells", "Flops", "Flops that toggle", "Power", "Share, %"], rows,
                         [40, 10, 10, 14, 14, 12]))
        out.append(f"Cells without a unit's name are placed as in the module table, by "
                   f"the only unit among the cells they drive, or else among those that drive them; those that "
                   f"serve several units, or ``{split}`` itself, have a row of their own.\n")

    shared = [name for name, module in owner.items() if module == "shared"]
    kinds = collections.Counter("clock buffers" if name in buffers else "layout buffers" if LAYOUT_NAME.match(name)
                                else "synthesized cells" for name in shared)
    out.append(f"Cells without a hierarchy prefix are placed by the only module among the cells they drive, or "
               f"else among those that drive them. {len(shared):,} cells drive or are driven by several modules or "
               f"only ports, and stay unattributed: " +
               ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())) + ".\n")

    # Flops by clocking
    rows = []
    summary = collections.defaultdict(lambda: [0, 0.0, 0, 0.0, 0])
    for name in flops:
        entry = summary[owner[name]]
        gated = clocking[name][2] is not None
        entry[2 * gated] += 1
        entry[2 * gated + 1] += power[name][1]
    for name in gates:
        summary[owner[name]][4] += 1
    totals = [sum(entry[index] for entry in summary.values()) for index in range(5)]
    for module, entry in sorted(summary.items(), key=lambda item: -item[1][1]):
        rows.append([f"``{module}``", entry[0] + entry[2], entry[0], mw(entry[1]), entry[2], mw(entry[3]), entry[4]])
    rows.append(["total", totals[0] + totals[2], totals[0], mw(totals[1]), totals[2], mw(totals[3]), totals[4]])
    out.append(table(f"Flops clocked in every cycle and behind a clock gate, mW ({ESTIMATE})",
                     ["Module", "Flops", "Every cycle", "Power", "Gated", "Power", "Gates"], rows,
                     [40, 10, 10, 10, 10, 10, 10]))

    # Gates open in most cycles
    def share(pin):
        if pin not in activity:
            fail(f"the activity has no toggle rate for {pin}")
        return activity[pin] / 2 / clock_rate
    busy = [name for name in flops if share(f"{name}.CLK") > 0.5]
    out.append(f"A flop counts as clocked in every cycle when no clock gate stands between it and the root, "
               f"in any clock domain. By the activity, {len(busy):,} flops see an edge in more than half of the "
               f"cycles of {roots[0]} ({mw(sum(power[name][1] for name in busy))} mW).\n")
    rows = []
    for gate in sorted(gates, key=lambda name: -share(f"{name}.GCLK")):
        if share(f"{gate}.GCLK") <= 0.5:
            break
        behind = [name for name in flops if clocking[name][2] == gate]
        rows.append([f"``{gate}``", f"{100 * share(f'{gate}.GCLK'):.1f}", len(behind),
                     mw(sum(power[name][1] for name in behind))])
    if rows:
        out.append(table(f"Clock gates open in more than half of the cycles of {roots[0]}, mW ({ESTIMATE})",
                         ["Gate", "Open, % of cycles", "Flops", "Power"], rows, [50, 14, 12, 14]))

    # Ungated registers
    registers = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name in flops:
        if clocking[name][2] is not None or SPARE.match(name):
            continue
        key = f"{name}.Q"
        if key not in activity:
            fail(f"the activity has no toggle rate for {key}")
        register = re.sub(r"(\[\d+\])?\$_.*", "", name)
        registers[register][0] += 1
        registers[register][1] += power[name][1]
        registers[register][2] += activity[key] / clock_rate
    ranked = sorted(registers.items(), key=lambda item: -item[1][1])
    rows = [[f"``{register}``", count, mw(value), f"{toggles / count:.3f}"]
            for register, (count, value, toggles) in ranked[:args.registers]]
    rest = ranked[args.registers:]
    if rest:
        count = sum(entry[0] for _, entry in rest)
        rows.append([f"{len(rest)} other registers", count, mw(sum(entry[1] for _, entry in rest)),
                     f"{sum(entry[2] for _, entry in rest) / count:.3f}"])
    out.append(table(f"Registers clocked in every cycle, mW ({ESTIMATE}), with the mean toggle rate of their "
                     f"Q pins per cycle of {roots[0]} ({clock_rate / 1e6:.1f} MHz)",
                     ["Register", "Flops", "Power", "Toggles per cycle"], rows, [50, 12, 14, 16]))

    # Clock tree
    domains = list(dict.fromkeys([entry[0] for entry in buffers.values()] +
                                 [entry[0] for entry in sinks.values()]))
    labels = ["buffers above the gates", "power above the gates", "clock gates", "power of the gates",
              "buffers below the gates", "power below the gates", "flops clocked in every cycle",
              "their power", "gated flops", "their power", "other clock pins",
              "buffer levels, root to the deepest sink"]
    columns = []
    for domain in domains:
        above = [name for name, entry in buffers.items() if entry[0] == domain and entry[2] is None]
        below = [name for name, entry in buffers.items() if entry[0] == domain and entry[2] is not None]
        inside = [name for name, entry in gates.items() if entry[0] == domain]
        clocked = [name for name, entry in clocking.items() if entry[0] == domain]
        others = [key for key, entry in sinks.items() if entry[0] == domain and key[0] not in flops]
        depth = max([entry[1] for entry in buffers.values() if entry[0] == domain] + [0])
        ungated = [name for name in clocked if clocking[name][2] is None]
        gated = [name for name in clocked if clocking[name][2] is not None]
        columns.append([len(above), mw(sum(power[name][1] for name in above)), len(inside),
                        mw(sum(power[name][1] for name in inside)), len(below),
                        mw(sum(power[name][1] for name in below)), len(ungated),
                        mw(sum(power[name][1] for name in ungated)), len(gated),
                        mw(sum(power[name][1] for name in gated)), len(others), depth])
    rows = [[label] + [column[index] for column in columns] for index, label in enumerate(labels)]
    out.append(table(f"Clock tree by root, mW ({ESTIMATE})", ["Item"] + [f"``{domain}``" for domain in domains],
                     rows))
    for mux, inputs in muxes.items():
        out.append(f"``{mux}`` is a clock mux, so its output is traced as a root of its own. Its inputs come "
                   f"from " + " and ".join(f"``{domain}``" for domain in inputs) + ".\n")
    pins = collections.defaultdict(list)
    for (name, pin), (domain, depth, _) in sinks.items():
        if name not in flops:
            pins[(instances[name][0], pin, domain)].append(depth)
    if pins:
        out.append("Other clock pins: " + ", ".join(
            f"{len(depths)} x {cell} {pin} on ``{domain}`` after {min(depths)} to {max(depths)} buffer levels"
            for (cell, pin, domain), depths in sorted(pins.items())) + ".\n")

    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"power_breakdown: {args.level} {mw(table_total)} mW in the table, {len(flops)} flops, "
          f"{len(gates)} gates, {len(buffers)} clock buffers, written to {args.out}")


if __name__ == "__main__":
    main()
