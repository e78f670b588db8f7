#!/usr/bin/env python3
"""Static drop and DC current density of the top's analog supply straps, from the PHY's pins to their feed pins."""

import argparse
import re
import sys
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
from phy_views import FIGURES  # noqa: E402

STEP_UM = 1.0


def read_tech(path):
    """Sheet resistance and DC current limit (mA per um of width) of each routing layer."""
    layers = {}
    name = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            name = words[1]
            layers.setdefault(name, {})
        elif name and words[0] == "TYPE":
            layers[name]["type"] = words[1]
        elif name and words[:2] == ["RESISTANCE", "RPERSQ"]:
            layers[name]["ohms_square"] = float(words[2])
        elif name and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
            layers[name]["ma_um"] = float(words[2])
        elif name and words[0] == "END" and words[1:2] == [name]:
            name = None
    return layers


def read_supply(path, net):
    """The net's special wires and pins in a DEF, as (layer, box) in um, and the design's PHY placements."""
    text = open(path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    wires, pins, vias = [], [], []
    special = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    for entry in special.split(";"):
        words = entry.split()
        if words[:2] != ["-", net]:
            continue
        for match in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+)(?: \+ SHAPE \S+)? \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)( \S+)?",
                                 entry):
            layer, width = match.group(1), int(match.group(2))
            x0, y0 = int(match.group(3)), int(match.group(4))
            x1 = x0 if match.group(5) == "*" else int(match.group(5))
            y1 = y0 if match.group(6) == "*" else int(match.group(6))
            if match.group(7) and match.group(7).strip() not in ("", "+"):
                vias.append(match.group(7).strip())
            half = width // 2
            if y0 == y1:
                box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            else:
                box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            wires.append((layer, tuple(value / dbu for value in box)))
        if re.search(r"\( -?\d+ -?\d+ \) [A-Za-z]\w*\s*(NEW|$)", entry):
            vias.append("via")
    pin_section = text[text.index("\nPINS"):text.index("\nEND PINS")]
    for entry in pin_section.split(";"):
        if not re.match(rf"\s*- {re.escape(net)} ", entry):
            continue
        for match in re.finditer(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)",
                                 entry):
            x, y = int(match.group(6)), int(match.group(7))
            box = tuple(int(match.group(index)) for index in range(2, 6))
            pins.append((match.group(1), ((x + box[0]) / dbu, (y + box[1]) / dbu, (x + box[2]) / dbu, (y + box[3]) / dbu)))
    phys = []
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for match in re.finditer(rf"- (\S+) {FIGURES['macro']} \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components):
        phys.append((match.group(1), int(match.group(2)) / dbu, int(match.group(3)) / dbu, match.group(4)))
    return wires, pins, vias, phys


def read_phy_pins(path, net):
    """The PHY abstract's pin shapes of a supply net, in um from the macro's origin."""
    text = open(path).read()
    body = re.search(rf"PIN {net}\n(.*?)END {net}", text, re.S)
    if not body:
        sys.exit(f"ir_vdda: the PHY abstract has no pin {net}")
    shapes = []
    layer = None
    for line in body.group(1).splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            shapes.append((layer, tuple(float(word) for word in words[1:5])))
    return shapes


def overlap(a, b):
    return max(a[0], b[0]) < min(a[2], b[2]) and max(a[1], b[1]) < min(a[3], b[3])


def solve(net, wires, pins, loads, layers, volts, milliamps):
    """Nodes every STEP_UM along each strap. Sources hold the supply at the feed pins, and each PHY pin
    draws its share of the current at the node of its strap farthest from the feed. Returns the worst
    drop in volts and, for each strap, its current density in mA per um of width."""
    nodes, chains = [], []
    for layer, box in wires:
        along_x = box[2] - box[0] >= box[3] - box[1]
        start, end = (box[0], box[2]) if along_x else (box[1], box[3])
        count = max(2, int(round((end - start) / STEP_UM)) + 1)
        positions = numpy.linspace(start, end, count)
        first = len(nodes)
        for position in positions:
            point = (position, (box[1] + box[3]) / 2) if along_x else ((box[0] + box[2]) / 2, position)
            nodes.append((layer, point))
        width = (box[3] - box[1]) if along_x else (box[2] - box[0])
        chains.append((layer, box, first, count, (end - start) / (count - 1), width))

    def inside(point, box):
        return box[0] - 1e-6 <= point[0] <= box[2] + 1e-6 and box[1] - 1e-6 <= point[1] <= box[3] + 1e-6

    size = len(nodes)
    conductance = numpy.zeros((size, size))
    edges = []
    for layer, box, first, count, step, width in chains:
        ohms = layers[layer]["ohms_square"] * step / width
        for index in range(first, first + count - 1):
            edges.append((index, index + 1, 1.0 / ohms, layer, width))
    # Straps of one layer that overlap join where they meet.
    for a, (layer_a, box_a, first_a, count_a, _, _) in enumerate(chains):
        for layer_b, box_b, first_b, count_b, _, _ in chains[a + 1:]:
            if layer_a != layer_b or not overlap(box_a, box_b):
                continue
            meet = ((max(box_a[0], box_b[0]) + min(box_a[2], box_b[2])) / 2,
                    (max(box_a[1], box_b[1]) + min(box_a[3], box_b[3])) / 2)
            near_a = min(range(first_a, first_a + count_a), key=lambda i: abs(nodes[i][1][0] - meet[0]) + abs(nodes[i][1][1] - meet[1]))
            near_b = min(range(first_b, first_b + count_b), key=lambda i: abs(nodes[i][1][0] - meet[0]) + abs(nodes[i][1][1] - meet[1]))
            edges.append((near_a, near_b, 1e6, layer_a, None))
    for a, b, g, _, _ in edges:
        conductance[a, a] += g
        conductance[b, b] += g
        conductance[a, b] -= g
        conductance[b, a] -= g

    fixed = [index for index, (layer, point) in enumerate(nodes)
             if any(pin_layer == layer and inside(point, box) for pin_layer, box in pins)]
    if not fixed:
        sys.exit(f"ir_vdda: no {net} strap reaches a feed pin")
    current = numpy.zeros(size)
    feed = numpy.mean([nodes[index][1] for index in fixed], axis=0)
    total = sum(length for _, _, length in loads)
    for layer, box, length in loads:
        touching = [index for index, (node_layer, point) in enumerate(nodes) if node_layer == layer and inside(point, box)]
        if not touching:
            sys.exit(f"ir_vdda: a PHY pin of {net} at {box} meets no strap")
        far = max(touching, key=lambda index: abs(nodes[index][1][0] - feed[0]) + abs(nodes[index][1][1] - feed[1]))
        current[far] -= milliamps * 1e-3 * length / total
    free = [index for index in range(size) if index not in set(fixed)]
    voltage = numpy.full(size, volts)
    reduced = conductance[numpy.ix_(free, free)]
    voltage[free] = numpy.linalg.solve(reduced, current[free] - conductance[numpy.ix_(free, fixed)] @ voltage[fixed])
    worst_drop = float(numpy.max(numpy.abs(voltage - volts)))

    density = {}
    for a, b, g, layer, width in edges:
        if width is None:
            continue
        milliamps_here = abs(voltage[a] - voltage[b]) * g * 1e3
        key = (layer, width)
        density[key] = max(density.get(key, 0.0), milliamps_here / width)
    return worst_drop, density


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the top's DEF with its supply wiring")
    parser.add_argument("--tech-lef", required=True, help="the technology LEF, for sheet resistance and DC current limits")
    parser.add_argument("--phy-lef", required=True, help="the PHY's abstract")
    parser.add_argument("--net", action="append", help="supply nets to check (VDDA and VSSA)")
    arguments = parser.parse_args()

    layers = read_tech(arguments.tech_lef)
    volts = FIGURES["supply_volts"]["VDDA"]
    milliamps = FIGURES["supply_current_ma"]["VDDA"]
    share = FIGURES["vdda_drop_pct"]["top_straps"]
    failed = 0
    for net in arguments.net or ["VDDA", "VSSA"]:
        wires, pins, vias, phys = read_supply(arguments.def_file, net)
        problems = []
        if not wires:
            problems.append(f"{net} has no straps")
        if vias:
            problems.append(f"{net} changes layer, which this strap model does not cover")
        if len(phys) != 1 or phys[0][3] != "N":
            problems.append(f"found PHY placements {phys}, not one unturned PHY")
        if problems:
            print(f"FAIL {net}: " + "; ".join(problems))
            failed += 1
            continue
        _, origin_x, origin_y, _ = phys[0]
        loads = []
        for layer, (x0, y0, x1, y1) in read_phy_pins(arguments.phy_lef, net):
            box = (origin_x + x0, origin_y + y0, origin_x + x1, origin_y + y1)
            loads.append((layer, box, max(x1 - x0, y1 - y0)))
        drop, density = solve(net, wires, pins, loads, layers, volts, milliamps)
        drop_pct = 100.0 * drop / volts
        problems = []
        if drop_pct > share:
            problems.append(f"static drop {1e3 * drop:.3f} mV is {drop_pct:.3f}% of {volts} V, over the top's {share}%")
        worst = {}
        for (layer, width), value in density.items():
            limit = layers[layer].get("ma_um")
            if limit is None:
                problems.append(f"{layer} has no DC current limit in the technology LEF")
                continue
            if value > limit:
                problems.append(f"a {width:g} um {layer} strap carries {value:.3f} mA/um, over the limit of {limit:g}")
            if value / limit >= worst.get("ratio", -1):
                worst = {"ratio": value / limit, "text": f"{value:.4f} mA/um on {width:g} um {layer} (limit {limit:g})"}
        print(f"{'FAIL' if problems else 'PASS'} {net}: {milliamps:g} mA over {len(wires)} straps from {len(pins)} feed pins; "
              f"drop {1e3 * drop:.3f} mV = {drop_pct:.4f}% (top's share {share}%); densest {worst.get('text', 'none')}")
        for problem in problems:
            print(f"     {problem}")
        failed += bool(problems)
    print(f"{len(arguments.net or ['VDDA', 'VSSA']) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
