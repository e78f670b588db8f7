#!/usr/bin/env python3
"""Hold the top's placed DEF and flow settings to its floorplan and scan targets."""

import argparse
import fnmatch
import math
import os
import re
import struct
import sys
import tomllib
import zlib

import numpy

import spare_cells

# Orientations as DEF names them
ORIENTATION_NAMES = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}
LANE_PLACES = {0: ("west", "north", "R0"), 1: ("west", "south", "MX"),
               2: ("east", "north", "MY"), 3: ("east", "south", "R180")}
SOUTH_PORTS = ("gp_", "pix_")
NORTH_PORTS = ("pose_", "ring_", "scan_", "clk", "rst_n", "test_mode")
WEST_PORTS = ("cam_rst_n",)
# The requirements' limits: outline ratio, channels between lanes and the spine
ASPECT = (4.0, 5.0)
LANE_CHANNEL_MAX = 40.0
SPINE_MIN = 300.0
PHY_CENTER_TOLERANCE = 3.36
MAX_FANOUT = 8
# Signal layers as the router's grid counts them: direction and track pitch in um
ROUTING_LAYERS = {"Metal2": ("V", 0.48), "Metal3": ("H", 0.42), "Metal4": ("V", 0.48), "Metal5": ("H", 0.42)}


def read_settings(path):
    """The plain settings of a setup.tcl; a braced value may run over several lines."""
    settings = {}
    text = open(path).read()
    for match in re.finditer(r"^set (\w+) (\{[^}]*\}|.*)$", text, re.M):
        value = match.group(2).strip()
        lookup = re.fullmatch(r"\[flow::env \w+ (\S+)\]", value)
        settings[match.group(1)] = lookup.group(1) if lookup else " ".join(value.strip("{}").split())
    return settings


def read_lefs(paths):
    masters = {}
    name = None
    obstruction = False
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "blocked": {}}
            elif name and words[0] == "END" and words[1:2] == [name]:
                name = None
                obstruction = False
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = words[1]
            elif name and words[0] == "OBS":
                obstruction = True
            elif name and obstruction and words[0] == "LAYER":
                layer = words[1]
            elif name and obstruction and words[0] == "RECT":
                x0, y0, x1, y1 = (float(word) for word in words[1:5])
                blocked = masters[name]["blocked"]
                blocked[layer] = blocked.get(layer, 0.0) + (x1 - x0) * (y1 - y0)
    return masters


def statements(lines):
    words = []
    for line in lines:
        words.extend(line.split())
        if words and words[-1] == ";":
            yield words
            words = []


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "shapes": []}
    sections = {}
    current = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if current is None:
            if words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                current = words[0]
                sections[current] = []
            continue
        if words[:2] == ["END", current]:
            current = None
            continue
        sections[current].append(line)

    for words in statements(sections.get("COMPONENTS", [])):
        name = words[1].replace("\\", "")
        component = {"master": words[2], "status": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM"):
                component.update(status=word, x=int(words[index + 2]), y=int(words[index + 3]),
                                 orient=words[index + 5])
        design["components"][name] = component

    for words in statements(sections.get("PINS", [])):
        name = words[1].replace("\\", "")
        pin = {"net": words[4].replace("\\", ""), "use": "SIGNAL", "ports": []}
        shape = None
        for index, word in enumerate(words):
            if word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                shape = (words[index + 1], [int(words[index + k]) for k in (3, 4, 7, 8)])
            elif word in ("PLACED", "FIXED", "FIRM") and shape:
                x, y = int(words[index + 2]), int(words[index + 3])
                layer, (x1, y1, x2, y2) = shape
                pin["ports"].append((layer, (x + x1, y + y1, x + x2, y + y2)))
                shape = None
        design["pins"][name] = pin

    for words in statements(sections.get("NETS", [])):
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1].replace("\\", ""), words[index + 2]))
            index += 4
        design["nets"][words[1].replace("\\", "")] = connections

    for words in statements(sections.get("SPECIALNETS", [])):
        net = words[1]
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW") and words[index + 3:index + 6] == ["+", "SHAPE", "STRIPE"]:
                layer, width = words[index + 1], int(words[index + 2])
                points = words[index + 6:index + 14]
                if width == 0 or points[0] != "(" or points[4] != "(":
                    continue
                x1, y1 = int(points[1]), int(points[2])
                x2 = x1 if points[5] == "*" else int(points[5])
                y2 = y1 if points[6] == "*" else int(points[6])
                half = width // 2
                if y1 == y2:
                    box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                else:
                    box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                design["shapes"].append((net, layer, box))
    return design


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def result(self, name, problems, detail):
        print(f"{'FAIL' if problems else 'PASS'} {name}: {detail}")
        for problem in problems[:10]:
            print(f"     {problem}")
        if len(problems) > 10:
            print(f"     and {len(problems) - 10} more")
        self.failed += bool(problems)
        self.passed += not problems


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def placed_box(component, masters, dbu):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + round(width * dbu), component["y"] + round(height * dbu))


def um(value, design):
    return value / design["dbu"]


def check_outline(checker, design, settings):
    die = design["die"]
    width, height = um(die[2] - die[0], design), um(die[3] - die[1], design)
    ratio = width / height
    problems = []
    if not ASPECT[0] <= ratio <= ASPECT[1]:
        problems.append(f"aspect {ratio:.2f}:1 is outside {ASPECT[0]:.0f}:1 to {ASPECT[1]:.0f}:1")
    checker.result("outline", problems, f"die {width:.2f} x {height:.2f} um, {ratio:.2f}:1")


def check_macros(checker, design, masters, settings):
    components = design["components"]
    boxes = {}
    problems = []
    for name, component in components.items():
        if masters.get(component["master"], {}).get("class") != "BLOCK":
            continue
        if component["status"] not in ("FIXED", "FIRM"):
            problems.append(f"{name} is {component['status']}, not fixed")
            continue
        boxes[name] = placed_box(component, masters, design["dbu"])
        die = design["die"]
        box = boxes[name]
        if not (die[0] <= box[0] and box[2] <= die[2] and die[1] <= box[1] and box[3] <= die[3]):
            problems.append(f"{name} leaves the die")
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if overlaps(boxes[first], boxes[second]):
                problems.append(f"{first} overlaps {second}")

    # Lanes
    lanes = {}
    for name, component in components.items():
        match = re.fullmatch(r"u_lane(\d)", name)
        if component["master"] == "rect_lane" and match and name in boxes:
            lanes[int(match.group(1))] = name
    if sorted(lanes) != [0, 1, 2, 3]:
        problems.append(f"lanes found: {sorted(lanes)}, not 0 to 3")
    else:
        middle_x = (design["die"][0] + design["die"][2]) / 2
        middle_y = (design["die"][1] + design["die"][3]) / 2
        for lane, name in lanes.items():
            column, row, orient = LANE_PLACES[lane]
            box = boxes[name]
            if components[name]["orient"] != ORIENTATION_NAMES[orient]:
                problems.append(f"{name} is {components[name]['orient']}, not {orient} ({ORIENTATION_NAMES[orient]})")
            if (column == "west") != (box[2] < middle_x) or (row == "north") != (box[1] > middle_y):
                problems.append(f"{name} is not in the {row}-{column} quarter")
        for upper, lower in ((0, 1), (2, 3)):
            channel = um(boxes[lanes[upper]][1] - boxes[lanes[lower]][3], design)
            if not 0 < channel <= LANE_CHANNEL_MAX:
                problems.append(f"channel between lanes {upper} and {lower} is {channel:.2f} um, "
                                f"not above 0 and at most {LANE_CHANNEL_MAX:.0f}")

    # Line cache SRAMs: facing pairs, two columns, spine between them
    sram = settings["line_cache_sram"]
    pairs = {}
    for name, component in components.items():
        if component["master"] == sram and name in boxes:
            pairs.setdefault(re.sub(r"u_(even|odd)", "", name), []).append(name)
    columns = set()
    for key, banks in sorted(pairs.items()):
        if len(banks) != 2:
            problems.append(f"row group {key} has {len(banks)} banks")
            continue
        lower, upper = sorted(banks, key=lambda bank: boxes[bank][1])
        if boxes[lower][0] != boxes[upper][0]:
            problems.append(f"the banks of {key} are not stacked")
        if components[lower]["orient"] != "FS" or components[upper]["orient"] != "N":
            problems.append(f"the banks of {key} are {components[lower]['orient']} and "
                            f"{components[upper]['orient']}, not FS under N: their pins do not face")
        channel = um(boxes[upper][1] - boxes[lower][3], design)
        if abs(channel - float(settings["pair_channel"])) > 0.01:
            problems.append(f"the pair channel of {key} is {channel:.2f} um, not {settings['pair_channel']}")
        columns.add((boxes[lower][0], boxes[lower][2]))
    if len(pairs) != 4 or len(columns) != 2:
        problems.append(f"{len(pairs)} row groups in {len(columns)} columns, not 4 in 2")
    spine = 0.0
    if len(columns) == 2:
        west, east = sorted(columns)
        spine = um(east[0] - west[1], design)
        if spine < SPINE_MIN:
            problems.append(f"the spine is {spine:.2f} um, under {SPINE_MIN:.0f}")
        if lanes and sorted(lanes) == [0, 1, 2, 3]:
            if not boxes[lanes[0]][2] <= west[0] and east[1] <= boxes[lanes[2]][0]:
                problems.append("the SRAM columns are not between the west and east lanes")

    # PHY against the west edge, centered on the channel between lanes 0 and 1
    phys = [name for name, component in components.items() if component["master"] == "cam_phy"]
    if len(phys) != 1:
        problems.append(f"{len(phys)} PHY instances, not 1")
    elif phys[0] in boxes:
        phy = boxes[phys[0]]
        if phy[0] != design["die"][0]:
            problems.append(f"the PHY stands {um(phy[0] - design['die'][0], design):.2f} um off the west edge")
        if components[phys[0]]["orient"] != "N":
            problems.append(f"the PHY is {components[phys[0]]['orient']}, not R0")
        grid = round(float(settings["phy_pin_grid"]) * design["dbu"])
        if phy[1] % grid:
            problems.append(f"the PHY's origin y {um(phy[1], design):.3f} um is off its {settings['phy_pin_grid']} um pin grid")
        if sorted(lanes) == [0, 1, 2, 3]:
            channel_middle = (boxes[lanes[0]][1] + boxes[lanes[1]][3]) / 2
            offset = um((phy[1] + phy[3]) / 2 - channel_middle, design)
            if abs(offset) > PHY_CENTER_TOLERANCE:
                problems.append(f"the PHY's center lies {offset:.2f} um from the lane channel's")
    checker.result("macros", problems,
                   f"{len(lanes)} lanes, {len(pairs)} SRAM pairs in {len(columns)} columns, "
                   f"spine {spine:.2f} um, PHY at the west edge")
    return boxes


def check_sram_edges(checker, design, settings, boxes):
    """Where the settings give sram_edge_open, every gcell that a line cache SRAM's edge cuts keeps at least
    that much of its width open beside the SRAM."""
    if "sram_edge_open" not in settings:
        return
    gcell = round(float(settings["route_gcell"]) * design["dbu"])
    needed = round(float(settings["sram_edge_open"]) * design["dbu"])
    problems = []
    narrowest = gcell
    for name, component in sorted(design["components"].items()):
        if component["master"] != settings["line_cache_sram"] or name not in boxes:
            continue
        x0, y0, x1, y1 = boxes[name]
        edges = (("west", x0 - design["die"][0], True), ("east", x1 - design["die"][0], False),
                 ("south", y0 - design["die"][1], True), ("north", y1 - design["die"][1], False))
        for side, edge, sram_after in edges:
            offset = edge % gcell
            room = gcell if offset == 0 else (offset if sram_after else gcell - offset)
            narrowest = min(narrowest, room)
            if room < needed:
                problems.append(f"the {side} edge of {name} leaves its gcell {um(room, design):.2f} um, "
                                f"under {settings['sram_edge_open']} um")
    checker.result("sram_edges", problems,
                   f"every line cache SRAM edge leaves its {settings['route_gcell']} um gcell "
                   f"{um(narrowest, design):.2f} um or more (target {settings['sram_edge_open']} um)")


def check_keepouts(checker, design, masters, settings, boxes):
    keepout = round(float(settings["phy_keepout"]) * design["dbu"])
    zones = {}
    for name, box in boxes.items():
        if design["components"][name]["master"] == "cam_phy":
            zones[name] = (box[0] - keepout, box[1] - keepout, box[2] + keepout, box[3] + keepout)
        else:
            zones[name] = box
    problems = []
    cells = 0
    fills = 0
    cell_area = 0.0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            problems.append(f"{name} has no view of {component['master']}")
            continue
        if master["class"] == "BLOCK":
            continue
        if component["status"] is None:
            problems.append(f"{name} is not placed")
            continue
        box = placed_box(component, masters, design["dbu"])
        if "_fill_" in component["master"] or "_decap_" in component["master"]:
            fills += 1
        else:
            cells += 1
            cell_area += master["size"][0] * master["size"][1]
        for zone_name, zone in zones.items():
            if overlaps(box, zone):
                problems.append(f"{name} lies in the keep-out of {zone_name}")
    die = design["die"]
    free = um(die[2] - die[0], design) * um(die[3] - die[1], design)
    for name, zone in zones.items():
        free -= um(zone[2] - zone[0], design) * um(zone[3] - zone[1], design)
    density = cell_area / free
    # The placer's density holds for a placement. Fill marks a routed design,
    # whose tree and repairs have added cells since.
    if not fills and density > float(settings["place_density"]):
        problems.append(f"cells fill {100 * density:.1f}% of the free core, over the placer's "
                        f"{100 * float(settings['place_density']):.0f}%")
    checker.result("keepouts", problems,
                   f"{cells} cells against the macros and the {settings['phy_keepout']} um keep-out of the PHY; "
                   f"they fill {100 * density:.1f}% of the free core" + (f", besides {fills} fill cells" if fills else ""))


def check_fences(checker, design, settings, boxes):
    """The cells that the floorplan fences in stay in the west column and the lane channel."""
    die = design["die"]
    west_end = die[0] + round(float(settings["phy_column"]) * design["dbu"])
    lanes = {name: box for name, box in boxes.items() if design["components"][name]["master"] == "rect_lane"}
    channel = None
    if {"u_lane0", "u_lane1"} <= set(lanes):
        channel = (lanes["u_lane1"][0], lanes["u_lane1"][3], lanes["u_lane1"][2], lanes["u_lane0"][1])
    problems = []
    counts = {"west column": 0, "channel": 0}
    for name, component in design["components"].items():
        if component["status"] != "PLACED":
            continue
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in settings["west_column_cells"].split()):
            counts["west column"] += 1
            if component["x"] >= west_end:
                problems.append(f"{name} at x {um(component['x'], design):.2f} um is east of the west column")
        elif any(fnmatch.fnmatchcase(name, pattern) for pattern in settings["channel_cells"].split()):
            counts["channel"] += 1
            if channel and not (channel[0] <= component["x"] < channel[2] and channel[1] <= component["y"] < channel[3]):
                problems.append(f"{name} at ({um(component['x'], design):.2f}, {um(component['y'], design):.2f}) "
                                "is outside the channel between lanes 0 and 1")
    if not counts["west column"] or not counts["channel"]:
        problems.append(f"fenced cells found: {counts}")

    # Each lane's reset stage beside the lane's pin edge, which faces the spine
    reach = round((float(settings["reset_stage_gap"]) + float(settings["reset_stage_box"]) + 10.0) * design["dbu"])
    stages = {}
    for name, component in design["components"].items():
        match = re.match(r"g_lane_reset\\?\[(\d)\\?\]\.u_stage\.held_n", name)
        if match:
            stages[f"u_lane{match.group(1)}"] = component
    for lane, box in sorted(lanes.items()):
        stage = stages.get(lane)
        if stage is None:
            problems.append(f"{lane} has no reset stage")
            continue
        west_lane = box[0] < (die[0] + die[2]) / 2
        distance = stage["x"] - box[2] if west_lane else box[0] - stage["x"]
        if not (0 <= distance <= reach and box[1] <= stage["y"] <= box[3]):
            problems.append(f"the reset stage of {lane} at ({um(stage['x'], design):.2f}, "
                            f"{um(stage['y'], design):.2f}) um is not beside the lane's pin edge")
    checker.result("fences", problems,
                   f"{counts['west column']} cells in the west column, {counts['channel']} in the lane channel, "
                   f"{len(stages)} lane reset stages beside their lanes")


def check_pins(checker, design, settings, boxes):
    die = design["die"]
    srams = [box for name, box in boxes.items()
             if design["components"][name]["master"] == settings["line_cache_sram"]]
    columns = sorted({(box[0], box[2]) for box in srams})
    spine = (columns[0][1], columns[-1][0]) if len(columns) == 2 else (die[0], die[2])
    west_end = die[0] + round(float(settings["phy_column"]) * design["dbu"])
    problems = []
    counts = {"south": 0, "north": 0, "west": 0}
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["ports"]) != 1:
            problems.append(f"{name} has {len(pin['ports'])} shapes")
            continue
        layer, box = pin["ports"][0]
        x = (box[0] + box[2]) / 2
        if name.startswith(WEST_PORTS):
            side, span = "north", (die[0], west_end)
            counts["west"] += 1
        elif name.startswith(SOUTH_PORTS):
            side, span = "south", spine
            counts["south"] += 1
        elif name.startswith(NORTH_PORTS):
            side, span = "north", spine
            counts["north"] += 1
        else:
            problems.append(f"{name} has no side")
            continue
        edge = die[3] if side == "north" else die[1]
        if edge not in (box[1], box[3]) or not span[0] <= x <= span[1]:
            problems.append(f"{name} at ({um(x, design):.2f}, {um(box[1], design):.2f}) is not on the "
                            f"{side} edge between {um(span[0], design):.2f} and {um(span[1], design):.2f} um")
        if layer not in ("Metal2", "Metal3", "Metal4"):
            problems.append(f"{name} is on {layer}")
    checker.result("pins", problems,
                   f"{counts['south']} south and {counts['north']} north over the spine "
                   f"({um(spine[0], design):.2f} to {um(spine[1], design):.2f} um), "
                   f"{counts['west']} at the north-west end")


def check_supplies(checker, design, config):
    die = design["die"]
    problems = []
    shapes = [(net, box) for net, layer, box in design["shapes"] if layer == "TopMetal2"]
    analog = [(net, box) for net, box in shapes if net in ("VDDA", "VSSA")]
    core = [(net, box) for net, box in shapes if net in ("VDD", "VSS")]
    for net, box in analog:
        for other, other_box in core:
            if overlaps(box, other_box):
                problems.append(f"a {net} strap touches a {other} strap at y {um(box[1], design):.2f} um")
    for name, pin in design["pins"].items():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        for layer, box in pin["ports"]:
            if layer != "TopMetal2":
                problems.append(f"a pin of {name} is on {layer}")
            if name in ("VDDA", "VSSA") and box[0] != die[0]:
                problems.append(f"a pin of {name} is off the west edge")
    sources = config.get("power", {}).get("sources", {})
    for net in ("VDD", "VSS", "VDDA", "VSSA"):
        points = sources.get(net, [])
        sides = set()
        for layer, x, y in points:
            point = (round(x * design["dbu"]), round(y * design["dbu"]))
            on_wire = any(shape_net == net and shape_layer == layer
                          and box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]
                          for shape_net, shape_layer, box in design["shapes"])
            if not on_wire:
                problems.append(f"source of {net} at ({x}, {y}) on {layer} lies on no wire of {net}")
            sides.add("west" if point[0] < (die[0] + die[2]) / 2 else "east")
        wanted = {"west", "east"} if net in ("VDD", "VSS") else {"west"}
        if sides != wanted:
            problems.append(f"{net} is fed at {' and '.join(sorted(sides)) or 'no'} edge, not {' and '.join(sorted(wanted))}")
    checker.result("supplies", problems,
                   f"{len(analog)} VDDA/VSSA straps apart from VDD/VSS; sources "
                   + ", ".join(f"{net} {len(sources.get(net, []))}" for net in ("VDD", "VSS", "VDDA", "VSSA")))


def check_layers(checker, settings, config):
    routing = config.get("routing", {})
    order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    low, high = settings["signal_layers"].split("-")
    problems = []
    if order.index(high) > order.index(routing.get("top_layer", "Metal5")):
        problems.append(f"signal routing reaches {high}, above {routing.get('top_layer')}")
    checker.result("layers", problems, f"signals on {low} to {high}, limit {routing.get('top_layer')}")


def check_chains(checker, design, settings):
    components = design["components"]
    twins = settings["scan_twins"].split()
    scan_masters = set(twins[1::2])
    flops = {name for name, c in components.items() if c["master"] in scan_masters}
    pins = {}
    readers = {}
    for net, connections in design["nets"].items():
        readers[net] = connections
        for instance, pin in connections:
            pins.setdefault(instance, {})[pin] = net
    port_nets = {pin["net"]: name for name, pin in design["pins"].items()}

    def master(instance):
        return components.get(instance, {}).get("master", "")

    def through_buffers(net, depth=0, inverted=False):
        """Pins that a net reaches through buffers and inverter pairs, as repair leaves them."""
        found = []
        for instance, pin in readers.get(net, []):
            if ("_buf_" in master(instance) or "_dlygate" in master(instance)) and pin == "A" and depth < 32:
                found.extend(through_buffers(pins[instance]["X"], depth + 1, inverted))
            elif "_inv_" in master(instance) and pin == "A" and depth < 32:
                found.extend(through_buffers(pins[instance]["Y"], depth + 1, not inverted))
            elif not inverted:
                found.append((instance, pin))
        if net in port_nets and not inverted:
            found.append(("PIN", port_nets[net]))
        return found

    def driver(net):
        for instance, pin in readers.get(net, []):
            if instance != "PIN" and pin in ("X", "Y", "Q", "GCLK"):
                return instance, pin
        return None, None

    def clock_root(flop):
        """The source of a flop's clock and how many inverters lie on the way."""
        net = pins[flop].get("CLK")
        inversions = 0
        for _ in range(32):
            if net in port_nets:
                return port_nets[net], inversions
            instance, pin = driver(net)
            if instance is None:
                return net, inversions
            kind = master(instance)
            if kind in ("cam_phy",):
                return f"{instance}/{pin}", inversions
            if "_inv_" in kind:
                inversions += 1
                net = pins[instance]["A"]
            elif "_buf_" in kind:
                net = pins[instance]["A"]
            elif "gcp" in kind:
                net = pins[instance]["CLK"]
            elif "_mux2_" in kind:
                return f"{instance}/mux", inversions
            else:
                return f"{instance}/{pin}", inversions
        return net, inversions

    problems = []
    domain = {}
    for flop in flops:
        root, inversions = clock_root(flop)
        if root.endswith("/mux"):
            domain[flop] = "capture_fall" if inversions % 2 else "capture_rise"
        elif root == "ring_clk":
            domain[flop] = "ring"
        elif root == "clk":
            domain[flop] = "core"
        else:
            domain[flop] = "other"
            problems.append(f"{flop} is clocked from {root}")

    seen = set()
    chains = {}
    for chain in (8, 9, 10, 11):
        net = design["pins"].get(f"scan_in[{chain}]", {}).get("net")
        order = []
        while net is not None:
            reached = through_buffers(net)
            following = [instance for instance, pin in reached if instance in flops and pin == "SCD"]
            if ("PIN", f"scan_out[{chain}]") in reached and not following:
                break
            if len(following) != 1:
                problems.append(f"chain {chain} breaks after {len(order)} flops")
                break
            flop = following[0]
            if flop in seen:
                problems.append(f"chain {chain} meets {flop} a second time")
                break
            seen.add(flop)
            order.append(flop)
            net = pins[flop].get("Q")
        chains[chain] = order
        if order:
            last = order[-1]
            data = [(i, p) for i, p in through_buffers(pins[last]["Q"]) if i in flops and p == "D"]
            others = [(i, p) for i, p in through_buffers(pins[last]["Q"])
                      if (i, p) not in data and p != "SCD" and i != "PIN"]
            if len(data) == 1 and not others:
                problems.append(f"chain {chain} ends on {last}, which feeds only {data[0][0]}: "
                                "a synchronizer's first stage")
    missing = flops - seen
    if missing:
        problems.append(f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")

    wanted = {8: ("capture_fall", "capture_rise"), 9: ("ring",), 10: ("core",), 11: ("core",)}
    for chain, order in chains.items():
        kinds = [domain[flop] for flop in order]
        strangers = [flop for flop, kind in zip(order, kinds) if kind not in wanted[chain]]
        if strangers:
            problems.append(f"chain {chain} holds {len(strangers)} flops of other domains, such as {strangers[0]}")
        if chain == 8 and "capture_rise" in kinds and "capture_fall" in kinds[kinds.index("capture_rise"):]:
            problems.append("chain 8 has a falling-edge flop after a rising one")

    # Lane chains pass through: lane n holds chains 2n and 2n + 1.
    for lane in range(4):
        for bit in range(2):
            chain = 2 * lane + bit
            head = design["pins"].get(f"scan_in[{chain}]", {}).get("net")
            if (f"u_lane{lane}", f"scan_in[{bit}]") not in through_buffers(head):
                problems.append(f"scan_in[{chain}] does not reach u_lane{lane}/scan_in[{bit}]")
            tail = pins.get(f"u_lane{lane}", {}).get(f"scan_out[{bit}]")
            if ("PIN", f"scan_out[{chain}]") not in through_buffers(tail):
                problems.append(f"u_lane{lane}/scan_out[{bit}] does not reach scan_out[{chain}]")

    # Scan enable as a buffer tree
    enable = design["pins"].get("scan_en", {}).get("net")
    loads = [connection for connection in readers.get(enable, []) if connection[0] != "PIN"]
    if len(loads) > MAX_FANOUT:
        problems.append(f"scan_en drives {len(loads)} pins directly, not a buffer tree")
    checker.result("chains", problems,
                   ", ".join(f"chain {chain} {len(order)} flops" for chain, order in chains.items())
                   + f"; lane chains 0 to 7 pass through; scan_en drives {len(loads)} pins")


def read_congestion(path):
    """Gcells over capacity in the router's congestion report, as (direction, capacity, usage, box in um)."""
    pattern = re.compile(r"violation type: (\w+) congestion\n.*?\n\tcomment: capacity:(\d+) usage:(\d+)"
                         r" congestion:\d+\n\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    found = []
    for match in pattern.finditer(open(path).read()):
        found.append((match.group(1)[0], int(match.group(2)), int(match.group(3)),
                      tuple(float(match.group(index)) for index in range(4, 8))))
    return found


def read_route_total(path):
    """Gcells over capacity in the router's last congestion table of a route log, by its Total row.

    The router writes its congestion report only when some gcell is over capacity, so the log's own
    table is what says that none is. A log without that table fails.
    """
    pattern = re.compile(r"GRT-0096\] Final congestion report:\n(?:.*\n){1,12}?Total +\d+ +\d+ +[\d.]+% +"
                         r"(\d+) +/ +(\d+) +/ +(\d+)")
    matches = list(pattern.finditer(open(path).read()))
    if not matches:
        raise SystemExit(f"check_top_floorplan: no final congestion table with a Total row in {path}")
    return int(matches[-1].group(3))


def read_route_tightest(path):
    """The router's tightest area in its last global route of a route log, as it words it."""
    found = re.findall(r"GRT-9011\] Tightest area (.*)$", open(path).read(), re.M)
    if not found:
        raise SystemExit(f"check_top_floorplan: no tightest area of the global route in {path}")
    return found[-1].split(";")[0]


def read_segments(path):
    """Wires of the global routes, in database units: (layer, x0, y0, x1, y1) between gcell centers."""
    wires = []
    for line in open(path):
        words = line.split()
        if len(words) == 6 and words[2] == words[5] and words[2] in ROUTING_LAYERS:
            wires.append((words[2], int(words[0]), int(words[1]), int(words[3]), int(words[4])))
    return wires


def route_usage(design, masters, settings, wires):
    """Wires through each gcell against its free tracks, along x and along y.

    The gcell is read off the routes, whose ends lie on gcell centers. Tracks are taken off for the
    router's layer adjustments, for macros that obstruct a layer over most of their area, and for
    supply straps along a layer's direction.
    """
    die = design["die"]
    lengths = {}
    for _, x0, y0, x1, y1 in wires:
        length = abs(x1 - x0) + abs(y1 - y0)
        if length:
            lengths[length] = lengths.get(length, 0) + 1
    gcell = min(length for length, count in lengths.items() if count >= 0.01 * len(wires))
    columns = math.ceil((die[2] - die[0]) / gcell)
    rows = math.ceil((die[3] - die[1]) / gcell)
    demand = {"H": numpy.zeros((rows, columns)), "V": numpy.zeros((rows, columns))}
    for layer, x0, y0, x1, y1 in wires:
        first_column, last_column = sorted(((x0 - die[0]) // gcell, (x1 - die[0]) // gcell))
        first_row, last_row = sorted(((y0 - die[1]) // gcell, (y1 - die[1]) // gcell))
        direction = "H" if y0 == y1 else "V"
        demand[direction][first_row:last_row + 1, first_column:last_column + 1] += 1

    adjustments = {layer: float(settings[f"adjust_{layer.lower()}"]) for layer in ROUTING_LAYERS}
    um_gcell = gcell / design["dbu"]
    capacity = {"H": numpy.zeros((rows, columns)), "V": numpy.zeros((rows, columns))}
    for layer, (direction, pitch) in ROUTING_LAYERS.items():
        tracks = numpy.full((rows, columns), um_gcell / pitch)
        for name, component in design["components"].items():
            master = masters.get(component["master"], {})
            width, height = master.get("size", (0, 0))
            if master.get("class") != "BLOCK" or master["blocked"].get(layer, 0.0) < 0.5 * width * height:
                continue
            box = placed_box(component, masters, design["dbu"])
            tracks[(box[1] - die[1]) // gcell:-(-(box[3] - die[1]) // gcell),
                   (box[0] - die[0]) // gcell:-(-(box[2] - die[0]) // gcell)] = 0
        for _, shape_layer, box in design["shapes"]:
            along_x = box[2] - box[0] > box[3] - box[1]
            if shape_layer != layer or along_x != (direction == "H"):
                continue
            width = (box[3] - box[1]) if along_x else (box[2] - box[0])
            cut = (width / design["dbu"] + pitch) / pitch
            tracks[(box[1] - die[1]) // gcell:-(-(box[3] - die[1]) // gcell),
                   (box[0] - die[0]) // gcell:-(-(box[2] - die[0]) // gcell)] -= cut
        capacity[direction] += numpy.clip(tracks, 0, None) * (1.0 - adjustments[layer])
    return gcell, demand, capacity


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                   + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def draw_congestion(path, design, masters, gcell, demand, capacity, over):
    """Each gcell coloured by its fuller direction: blue when empty, through green and yellow to red
    when full; magenta where the router counts it over capacity. Macros are outlined in white."""
    with numpy.errstate(divide="ignore", invalid="ignore"):
        share = numpy.fmax(*(numpy.where(capacity[d] > 0, demand[d] / capacity[d], numpy.where(demand[d] > 0, 1.0, 0.0))
                             for d in ("H", "V")))
    share = numpy.clip(numpy.nan_to_num(share), 0.0, 1.0)
    stops = numpy.array([[20, 20, 90], [0, 150, 255], [0, 200, 80], [250, 230, 0], [255, 120, 0], [220, 0, 0]])
    position = share * (len(stops) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(stops) - 2)
    fraction = (position - low)[..., None]
    image = stops[low] * (1 - fraction) + stops[low + 1] * fraction
    die = design["die"]
    for _, _, _, box in over:
        column = int((box[0] * design["dbu"] - die[0]) // gcell)
        row = int((box[1] * design["dbu"] - die[1]) // gcell)
        if 0 <= row < image.shape[0] and 0 <= column < image.shape[1]:
            image[row, column] = (255, 0, 255)
    scale = 2
    image = numpy.repeat(numpy.repeat(image, scale, axis=0), scale, axis=1)
    for name, component in design["components"].items():
        if masters.get(component["master"], {}).get("class") != "BLOCK":
            continue
        box = placed_box(component, masters, design["dbu"])
        x0, x1 = ((value - die[0]) * scale // gcell for value in (box[0], box[2]))
        y0, y1 = ((value - die[1]) * scale // gcell for value in (box[1], box[3]))
        x1, y1 = min(x1, image.shape[1] - 1), min(y1, image.shape[0] - 1)
        image[y0:y1 + 1, [x0, x1]] = 255
        image[[y0, y1], x0:x1 + 1] = 255
    write_png(path, image[::-1])


def check_route(checker, design, masters, settings, report, route_log, segments, picture):
    """DR-2: the global route leaves no gcell over capacity."""
    total = read_route_total(route_log)
    if os.path.exists(report):
        over = read_congestion(report)
    elif total == 0:
        over = []
    else:
        raise SystemExit(f"check_top_floorplan: {route_log} counts {total} gcells over capacity and {report} is missing")
    gcell, demand, capacity = route_usage(design, masters, settings, read_segments(segments))
    draw_congestion(picture, design, masters, gcell, demand, capacity, over)
    with numpy.errstate(divide="ignore", invalid="ignore"):
        shares = {d: numpy.where(capacity[d] > 0, demand[d] / capacity[d], 0.0) for d in ("H", "V")}
    full = {d: int((shares[d] > 0.9).sum()) for d in ("H", "V")}
    tightest = read_route_tightest(route_log)
    problems = [f"{direction} gcell at ({box[0]:.1f}, {box[1]:.1f}) um carries {usage} wires on {capacity_left} tracks"
                for direction, capacity_left, usage, box in sorted(over, key=lambda item: item[1] - item[2])]
    if (total == 0) != (not over):
        problems.append(f"the router's final table counts {total} overflows, its report lists {len(over)} gcells")
    checker.result("route", problems,
                   f"{len(over)} gcells over capacity by the router's report, {total} overflows in its final table; "
                   f"gcell {gcell / design['dbu']:.1f} um, "
                   f"{full['H']} along x and {full['V']} along y over 90% of their free tracks by the map, "
                   f"the router's tightest area {tightest}; "
                   f"map in {picture}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF of the top")
    parser.add_argument("--settings", action="append", required=True,
                        help="the top's setup.tcl, then any file of settings over it")
    parser.add_argument("--config", required=True, help="the top's sign-off configuration")
    parser.add_argument("--limits", required=True, help="the top's locked limits")
    parser.add_argument("--lef", action="append", required=True, help="a LEF of the views, repeated")
    parser.add_argument("--congestion", help="the router's congestion report of a global route of this DEF")
    parser.add_argument("--route-log", help="the log of the route stage, with the router's final congestion table")
    parser.add_argument("--segments", help="the global routes as the router writes them")
    parser.add_argument("--map", help="PNG file for the congestion map")
    arguments = parser.parse_args()

    settings = {}
    for path in arguments.settings:
        settings.update(read_settings(path))
    masters = read_lefs(arguments.lef)
    design = read_def(arguments.def_file)
    with open(arguments.config, "rb") as file:
        config = tomllib.load(file)
    with open(arguments.limits, "rb") as file:
        limits = tomllib.load(file)

    checker = Checker()
    check_outline(checker, design, settings)
    boxes = check_macros(checker, design, masters, settings)
    check_sram_edges(checker, design, settings, boxes)
    check_keepouts(checker, design, masters, settings, boxes)
    check_fences(checker, design, settings, boxes)
    check_pins(checker, design, settings, boxes)
    check_supplies(checker, design, config)
    check_layers(checker, settings, limits)
    check_chains(checker, design, settings)
    spare_cells.check(checker, design, arguments.lef, settings, {name: master["size"] for name, master in masters.items()})
    if arguments.congestion:
        if not arguments.route_log or not arguments.segments:
            raise SystemExit("check_top_floorplan: --congestion needs --route-log and --segments")
        check_route(checker, design, masters, settings, arguments.congestion, arguments.route_log, arguments.segments,
                    arguments.map)
    print(f"{checker.passed} passed, {checker.failed} failed")
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())
