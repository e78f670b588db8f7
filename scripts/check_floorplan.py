#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import sys
import tomllib

import spare_cells

# The outline is sized from the netlist and the growth that placement's repair was seen
# to add, so the placed design lies within a narrow band around the target.
UTILIZATION_BELOW = 1.0
UTILIZATION_ABOVE = 0.5


def read_settings(path):
    """The scalar and list settings of a setup.tcl, with env lookups resolved."""
    text = open(path).read()
    settings = {}
    position = 0
    pattern = re.compile(r"^set (\w+) ", re.M)
    while True:
        match = pattern.search(text, position)
        if not match:
            break
        start = match.end()
        if text[start] == "{":
            depth = 0
            for end in range(start, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            value = text[start + 1:end]
            position = end + 1
        else:
            end = text.find("\n", start)
            value = text[start:end].strip()
            position = end
        lookup = re.fullmatch(r"\[flow::env (\w+)(?: (\S+))?\]", value)
        if lookup:
            value = os.environ.get(lookup.group(1)) or lookup.group(2) or ""
        settings[match.group(1)] = value
    return settings


def pairs(value):
    words = value.split()
    return list(zip(words[0::2], words[1::2]))


def groups(value):
    """{name {patterns}} pairs of a Tcl dict written one entry a line."""
    return [(name, patterns.split()) for name, patterns in re.findall(r"(\w+)\s*\{([^}]*)\}", value)]


def read_lefs(paths):
    masters, layers = {}, []
    for path in paths:
        name = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "outputs": set()}
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                masters[name]["outputs"].add(pin)
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS":
                masters[name]["class"] = words[1]
            elif not name and words[0] == "LAYER" and len(words) == 2:
                layers.append(words[1])
    return masters, layers


def loads_of(design, masters):
    """The input pins on each net, leaving out drivers and ports."""
    found = {}
    for net, connections in design["nets"].items():
        found[net] = [(instance, pin) for instance, pin in connections if instance != "PIN"
                      and pin not in masters[design["components"][instance]["master"]]["outputs"]]
    return found


TURNS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
         "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}


def place_shape(shape, x, y, orient):
    a, b, c, d = TURNS[orient]
    corners = [(a * px + b * py + x, c * px + d * py + y) for px in shape[0::2] for py in shape[1::2]]
    return (min(p[0] for p in corners), min(p[1] for p in corners),
            max(p[0] for p in corners), max(p[1] for p in corners))


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "wires": {}}
    section = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW":
                design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[9]), int(words[11])))
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        statement.extend(words)
        if statement[-1] != ";":
            continue
        parse_statement(design, section, statement)
        statement = []
    return design


def parse_statement(design, section, words):
    name = unescape(words[1])
    if section == "COMPONENTS":
        component = {"master": words[2], "status": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                component.update(status=word, x=int(words[index + 2]), y=int(words[index + 3]),
                                 orient=words[index + 5])
        design["components"][name] = component
    elif section == "PINS":
        pin = {"net": None, "use": "SIGNAL", "layers": [], "x": None, "y": None, "box": None}
        shape = None
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = unescape(words[index + 1])
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                pin["layers"].append(words[index + 1])
                shape = [int(words[index + k]) for k in (3, 4, 7, 8)]
            elif word in ("PLACED", "FIXED") and pin["x"] is None:
                pin.update(x=int(words[index + 2]), y=int(words[index + 3]))
                if shape:
                    pin["box"] = place_shape(shape, pin["x"], pin["y"], words[index + 5])
        design["pins"][name] = pin
    else:
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((unescape(words[index + 1]), words[index + 2]))
            index += 4
        design["nets"][name] = connections
        layers = {words[index + 1] for index, word in enumerate(words)
                  if word in ("ROUTED", "NEW") and index + 1 < len(words)}
        if layers:
            design["wires"][name] = layers


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def result(self, name, problems, detail):
        if problems:
            self.failed += 1
            print(f"FAIL {name}: {detail}")
            for problem in problems[:10]:
                print(f"     {problem}")
            if len(problems) > 10:
                print(f"     and {len(problems) - 10} more")
        else:
            self.passed += 1
            print(f"PASS {name}: {detail}")


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box(component, masters, dbu):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + round(width * dbu), component["y"] + round(height * dbu))


def row_height(design, masters):
    return max((masters[c["master"]]["size"][1] for c in design["components"].values()
                if masters[c["master"]]["class"] == "CORE"), default=0.0)


def check_utilization(checker, design, masters, settings):
    dbu = design["dbu"]
    core = None
    for x, y, count, _, step in design["rows"]:
        row = (x, y, x + count * step, y)
        core = row if core is None else (min(core[0], row[0]), min(core[1], row[1]),
                                         max(core[2], row[2]), max(core[3], row[3]))
    core = (core[0], core[1], core[2], core[3] + round(row_height(design, masters) * dbu))
    cells = macros = 0.0
    for component in design["components"].values():
        width, height = masters[component["master"]]["size"]
        if masters[component["master"]]["class"] == "BLOCK":
            macros += width * height
            placed = box(component, masters, dbu)
            core = (min(core[0], placed[0]), min(core[1], placed[1]), max(core[2], placed[2]), max(core[3], placed[3]))
        else:
            cells += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    utilization = 100.0 * (cells + macros) / core_area
    target = float(settings["utilization"])
    problems = []
    if utilization > target + UTILIZATION_ABOVE:
        problems.append(f"{utilization:.1f}% is over the target of {target:.0f}%: the outline is too small")
    if utilization < target - UTILIZATION_BELOW:
        problems.append(f"{utilization:.1f}% is under {target - UTILIZATION_BELOW:.0f}%: the outline is too large")
    die = design["die"]
    height = (die[3] - die[1]) / dbu
    if abs(height - float(settings["die_height"])) > 0.005:
        problems.append(f"die height {height:.3f} um, not {settings['die_height']}")
    checker.result("utilization", problems,
                   f"{utilization:.1f}% of a {core_area:.0f} um2 core (target {target:.0f}%), "
                   f"die {(die[2] - die[0]) / dbu:.2f} x {height:.2f} um")


def check_macros(checker, design, masters, settings):
    dbu = design["dbu"]
    master = settings["sram_master"]
    srams = {name: c for name, c in design["components"].items() if c["master"] == master}
    problems = []
    if len(srams) != 2:
        problems.append(f"{len(srams)} instances of {master}, not 2")
    die = design["die"]
    boxes = {}
    for name, component in srams.items():
        if component["status"] not in ("FIXED", "FIRM"):
            problems.append(f"{name} is {component['status']}, not fixed")
            continue
        if component["orient"] != "N":
            problems.append(f"{name} is turned {component['orient']}; R0 faces its pins into the lane")
        placed = box(component, masters, dbu)
        boxes[name] = placed
        if not (die[0] <= placed[0] and placed[2] <= die[2] and die[1] <= placed[1] and placed[3] <= die[3]):
            problems.append(f"{name} leaves the die")
        reach = float(settings["core_margin"]) + 2 * row_height(design, masters)
        if die[3] - placed[3] > round(reach * dbu):
            problems.append(f"{name} stands {(die[3] - placed[3]) / dbu:.2f} um below the north edge")
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if overlaps(boxes[first], boxes[second]):
                problems.append(f"{first} overlaps {second}")
    if len({placed[1] for placed in boxes.values()}) > 1:
        problems.append("the SRAMs do not stand side by side")
    checker.result("macros", problems, f"{len(srams)} x {master}, R0, along the north edge")
    return boxes


def check_keepouts(checker, design, masters, settings, boxes):
    dbu = design["dbu"]
    halo = round(float(settings["sram_halo"]) * dbu)
    zones = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in boxes.values()]
    problems = []
    for name, component in design["components"].items():
        if masters[component["master"]]["class"] == "BLOCK" or component["status"] is None:
            continue
        placed = box(component, masters, dbu)
        if any(overlaps(placed, zone) for zone in zones):
            problems.append(f"{name} lies in an SRAM's keep-out")
    for x, y, count, _, step in design["rows"]:
        row = (x, y, x + count * step, y + 1)
        if any(overlaps(row, zone) for zone in zones):
            problems.append(f"a row at ({x / dbu:.2f}, {y / dbu:.2f}) runs into an SRAM's keep-out")
    checker.result("keepouts", problems, f"{settings['sram_halo']} um around each SRAM free of cells and rows")


def check_pins(checker, design, settings):
    dbu = design["dbu"]
    die = design["die"]
    layers = settings["pin_layers"].split()
    order = groups(settings["pin_groups"])
    problems = []
    spans = []
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    grouped = set()
    for group, patterns in order:
        members = [name for name in signal_pins if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        grouped.update(members)
        ys = [signal_pins[name]["y"] for name in members if signal_pins[name]["y"] is not None]
        if ys:
            spans.append((group, min(ys), max(ys)))
    for name in sorted(set(signal_pins) - grouped):
        problems.append(f"{name} is in no pin group")
    for name, pin in sorted(signal_pins.items()):
        if pin["x"] is None:
            problems.append(f"{name} is not placed")
            continue
        if pin["box"] is None or pin["box"][2] != die[2]:
            problems.append(f"{name} at ({pin['x'] / dbu:.2f}, {pin['y'] / dbu:.2f}) is off the east edge")
        if not set(pin["layers"]) <= set(layers):
            problems.append(f"{name} is on {' '.join(pin['layers'])}, not {' or '.join(layers)}")
    for (upper, upper_min, _), (lower, _, lower_max) in zip(spans, spans[1:]):
        if lower_max >= upper_min:
            problems.append(f"group {lower} reaches above group {upper}")
    checker.result("pins", problems,
                   f"{len(signal_pins)} pins on the east edge in {len(spans)} groups, north to south "
                   + " ".join(group for group, _, _ in spans))


def check_layers(checker, design, settings, layers, limits):
    routing = limits.get("routing", {})
    top = routing.get("top_layer")
    supply = routing.get("top_supply_layer")
    problems = []
    low, high = settings["signal_layers"].split("-")
    if layers.index(high) > layers.index(top):
        problems.append(f"signal layers reach {high}, above {top}")
    for name, wires in design["wires"].items():
        above = [layer for layer in wires if layer in layers and layers.index(layer) > layers.index(top)]
        if above:
            problems.append(f"net {name} has wire on {' '.join(above)}")
    if settings["strap_layer"] != supply:
        problems.append(f"supply straps on {settings['strap_layer']}, not {supply}")
    supply_pins = [pin for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")]
    if not supply_pins:
        problems.append("the design has no supply pins")
    for pin in supply_pins:
        if set(pin["layers"]) != {supply}:
            problems.append(f"a supply pin of {pin['net']} is on {' '.join(pin['layers'])}")
    checker.result("layers", problems, f"signals on {low} to {high}, supply pins on {supply}")


def check_chains(checker, design, masters, settings):
    scan_masters = {twin for _, twin in pairs(settings["scan_twins"])}
    flops = {name for name, c in design["components"].items() if c["master"] in scan_masters}
    loads = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            loads.setdefault(instance, {})[pin] = net
    readers = loads_of(design, masters)
    port_of = {pin["net"]: name for name, pin in design["pins"].items() if pin["net"]}

    def follow(net):
        """Flops whose scan input the net reaches, through plain buffers."""
        found = []
        for instance, pin in readers.get(net, []):
            if instance in flops and pin == "SCD":
                found.append(instance)
            master = design["components"].get(instance, {}).get("master", "")
            if "_buf_" in master and pin == "A":
                found.extend(follow(loads[instance]["X"]))
        return found

    def reaches_port(net, port, depth=0):
        if port_of.get(net) == port:
            return True
        for instance, pin in readers.get(net, []):
            master = design["components"].get(instance, {}).get("master", "")
            if "_buf_" in master and pin == "A" and depth < 4 and reaches_port(loads[instance]["X"], port, depth + 1):
                return True
        return False

    chains = int(settings["scan_chains"])
    problems = []
    seen = set()
    lengths = []
    for chain in range(chains):
        scan_in = f"scan_in[{chain}]"
        scan_out = f"scan_out[{chain}]"
        if scan_in not in design["pins"] or scan_out not in design["pins"]:
            problems.append(f"chain {chain} has no ports {scan_in} and {scan_out}")
            continue
        net = design["pins"][scan_in]["net"]
        order = []
        while True:
            following = follow(net)
            if len(following) != 1:
                if not order or not reaches_port(net, scan_out):
                    problems.append(f"chain {chain} breaks after {len(order)} flops "
                                    f"({len(following)} scan inputs on net {net})")
                break
            flop = following[0]
            if flop in seen:
                problems.append(f"chain {chain} meets {flop} twice")
                break
            seen.add(flop)
            order.append(flop)
            net = loads[flop].get("Q")
            if reaches_port(net, scan_out) and not follow(net):
                break
        lengths.append(len(order))
        if order:
            last = order[-1]
            data_loads = [(i, p) for i, p in readers.get(loads[last]["Q"], []) if i in flops and p == "D"]
            other = [(i, p) for i, p in readers.get(loads[last]["Q"], [])
                     if (i, p) not in data_loads and design["components"].get(i, {}).get("master", "").find("_buf_") < 0]
            if data_loads and not other:
                problems.append(f"chain {chain} ends on {last}, which feeds only the next stage of a synchronizer")
    for flop in sorted(flops - seen):
        problems.append(f"{flop} is on no chain")
    # A flop that feeds only another flop's data pin is a synchronizer's first stage, and
    # its output may reach nothing but that flop.
    for flop in sorted(flops):
        targets = readers.get(loads[flop].get("Q"), [])
        data = {i for i, p in targets if i in flops and p == "D"}
        logic = [(i, p) for i, p in targets if not (i in flops and p in ("D", "SCD"))]
        scan = {i for i, p in targets if i in flops and p == "SCD"}
        if len(data) == 1 and not logic and scan and scan != data:
            problems.append(f"{flop} feeds {next(iter(data))} and also the scan input of {next(iter(scan))}")
    if lengths and max(lengths) - min(lengths) > max(2, max(lengths) // 50):
        problems.append(f"chain lengths {lengths} are unbalanced")
    checker.result("chains", problems, f"{chains} chains of {' and '.join(map(str, lengths))} flops, "
                                       f"{len(flops)} scan flops in all")


def check_scan_enable(checker, design, masters, settings):
    """The scan enable reaches every scan flop through a tree of buffers within fanout 8."""
    scan_masters = {twin for _, twin in pairs(settings["scan_twins"])}
    outputs = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance != "PIN" and pin in masters[design["components"][instance]["master"]]["outputs"]:
                outputs[instance] = net
    readers = loads_of(design, masters)
    problems = []
    reached = set()
    widest = 0
    levels = 0
    front = [design["pins"].get(settings["scan_enable"], {}).get("net")]
    while front and levels < 64:
        levels += 1
        following = []
        for net in front:
            loads = readers.get(net, [])
            widest = max(widest, len(loads))
            if len(loads) > 8:
                problems.append(f"net {net} of the scan enable tree drives {len(loads)} pins")
            for instance, pin in loads:
                master = design["components"].get(instance, {}).get("master", "")
                if pin == "SCE" and master in scan_masters:
                    reached.add(instance)
                elif ("_buf_" in master or "_inv_" in master) and pin == "A":
                    following.append(outputs[instance])
        front = following
    missing = {n for n, c in design["components"].items() if c["master"] in scan_masters} - reached
    if missing:
        problems.append(f"{len(missing)} scan flops are not on the enable tree, such as {sorted(missing)[0]}")
    checker.result("scan_enable", problems, f"{settings['scan_enable']} reaches {len(reached)} scan flops "
                                            f"in {levels - 1} levels, fanout at most {widest}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--settings", action="append", required=True,
                        help="the level's setup.tcl, then any file of settings over it")
    parser.add_argument("--limits", help="the level's limits file (default: signoff/DESIGN.limits.toml)")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cells and macros")
    args = parser.parse_args()

    settings = {}
    for path in args.settings:
        settings.update(read_settings(path))
    limits_path = args.limits or f"signoff/{settings['design']}.limits.toml"
    with open(limits_path, "rb") as limits_file:
        limits = tomllib.load(limits_file)
    masters, layers = read_lefs(args.lef)
    design = read_def(args.def_file)
    unknown = {c["master"] for c in design["components"].values()} - set(masters)
    if unknown:
        sys.exit(f"check_floorplan: no LEF for {' '.join(sorted(unknown))}")

    checker = Checker()
    check_utilization(checker, design, masters, settings)
    boxes = check_macros(checker, design, masters, settings)
    check_keepouts(checker, design, masters, settings, boxes)
    check_pins(checker, design, settings)
    check_layers(checker, design, settings, layers, limits)
    check_chains(checker, design, masters, settings)
    check_scan_enable(checker, design, masters, settings)
    spare_cells.check(checker, design, args.lef, settings, {name: master["size"] for name, master in masters.items()})
    print(f"{checker.passed} passed, {checker.failed} failed")
    sys.exit(1 if checker.failed else 0)


if __name__ == "__main__":
    main()
