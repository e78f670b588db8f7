"""Spare cell clusters of a placed DEF, held to the level's spare settings."""

import math
import re

SPARE = re.compile(r"^spare_(\d+)_(\w+)$")
CLOCK_BUFFERS = ("_buf_", "_inv_")
CLOCK_GATES = ("lgcp",)
# A cluster is laid out in two rows of about 25 um; a cell further than this
# from its cluster's center has been moved away from it.
CLUSTER_EXTENT = 40.0


def read_pins(paths):
    """Class and input and output pins of each LEF macro."""
    masters = {}
    name = pin = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "inputs": set(), "outputs": set(), "supplies": set()}
            elif name and words[0] == "END" and words[1:2] == [name]:
                name = None
            elif name and words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                kind = {"INPUT": "inputs", "OUTPUT": "outputs"}.get(words[1])
                if kind:
                    masters[name][kind].add(pin)
            elif name and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                masters[name]["supplies"].add(pin)
    for master in masters.values():
        master["inputs"] -= master["supplies"]
        master["outputs"] -= master["supplies"]
    return masters


def center(component, sizes, dbu):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"] / dbu + width / 2.0, component["y"] / dbu + height / 2.0)


def channels(design, sizes, dbu, widest):
    """Gaps of at most `widest` um between two macros of one kind that face each other, or between a macro
    and the die's edge."""
    blocks = {}
    for component in design["components"].values():
        if component.get("status") and component["master"] in sizes and component.get("block"):
            width, height = sizes[component["master"]]
            if component["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = component["x"] / dbu, component["y"] / dbu
            blocks.setdefault(component["master"], []).append((x, y, x + width, y + height))
    # A gap of exactly widest um can come out a hair over it in floating point
    widest += 0.001
    found = []
    for boxes in blocks.values():
        for a in boxes:
            for b in boxes:
                if a is b:
                    continue
                if 0 < b[1] - a[3] <= widest and min(a[2], b[2]) > max(a[0], b[0]):
                    found.append((max(a[0], b[0]), a[3], min(a[2], b[2]), b[1]))
                if 0 < b[0] - a[2] <= widest and min(a[3], b[3]) > max(a[1], b[1]):
                    found.append((a[2], max(a[1], b[1]), b[0], min(a[3], b[3])))
    die = [value / dbu for value in design["die"]]
    for boxes in blocks.values():
        for x0, y0, x1, y1 in boxes:
            if 0 < y0 - die[1] <= widest:
                found.append((x0, die[1], x1, y0))
            if 0 < die[3] - y1 <= widest:
                found.append((x0, y1, x1, die[3]))
            if 0 < x0 - die[0] <= widest:
                found.append((die[0], y0, x0, y1))
            if 0 < die[2] - x1 <= widest:
                found.append((x1, y0, die[2], y1))
    return found


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def check(checker, design, lefs, settings, sizes):
    """Count, mix, distance, ties, loads and clocks of the spare clusters."""
    pins = read_pins(lefs)
    dbu = design["dbu"]
    mix = dict(zip(settings["spare_mix"].split()[0::2], settings["spare_mix"].split()[1::2]))
    tie_low, tie_high = settings["spare_tie_low"], settings["spare_tie_high"]
    fanout = int(settings["spare_tie_fanout"])
    share_low, share_high = (float(word) for word in settings["spare_share"].split())
    distance = float(settings["spare_distance"])
    register_distance = float(settings["spare_register_distance"])
    register_reach = float(settings.get("spare_register_reach", 0.0))
    channel_distance = float(settings.get("spare_channel_distance", distance))
    clock_port = settings.get("spare_clock", "clk")

    for component in design["components"].values():
        component["block"] = pins.get(component["master"], {}).get("class", "").startswith("BLOCK")
    connections = {}
    drivers = {}
    for net, members in design["nets"].items():
        for instance, pin in members:
            connections.setdefault(instance, {})[pin] = net
            if instance != "PIN" and pin in pins[design["components"][instance]["master"]]["outputs"]:
                drivers[net] = (instance, pin)
    port_nets = {pin["net"]: name for name, pin in design["pins"].items() if pin.get("net")}

    clusters = {}
    function = []
    for name, component in design["components"].items():
        match = SPARE.match(name)
        if match:
            clusters.setdefault(int(match.group(1)), {})[match.group(2)] = name
        elif (component.get("status") and not component["block"]
              and not pins[component["master"]]["class"].endswith("SPACER")):
            function.append(name)

    # Count and mix; a cluster may leave out the register
    registers = {role for role, master in mix.items() if "CLK" in pins[master]["inputs"]}
    problems = []
    complete = {}
    spare_count = 0
    for index, roles in sorted(clusters.items()):
        spare_count += len(roles)
        wrong = [f"{role} is missing" for role in mix if role not in roles and role not in registers]
        wrong += [f"{role} is a {design['components'][roles[role]]['master']}, not a {master}"
                  for role, master in mix.items() if role in roles and design["components"][roles[role]]["master"] != master]
        ties = [role for role in roles if role not in mix]
        for role in ties:
            master = design["components"][roles[role]]["master"]
            if not ((role.startswith("tie_low_") and master == tie_low) or (role == "tie_high" and master == tie_high)):
                wrong.append(f"{role} ({master}) is not in the mix")
        if ("tie_high" in roles) != any(role in roles for role in registers):
            wrong.append("a tie_high goes with a register and only with one")
        if wrong:
            problems.append(f"cluster {index}: " + ", ".join(wrong))
        else:
            complete[index] = roles
    share = 100.0 * spare_count / max(1, len(function))
    if not clusters:
        problems.append("no spare cells")
    elif not share_low <= share <= share_high:
        problems.append(f"{spare_count} spare cells are {share:.2f}% of {len(function)} function cells, "
                        f"outside {share_low}% to {share_high}%")
    with_register = sorted(index for index, roles in complete.items() if any(role in roles for role in registers))
    checker.result("spare_cells", problems,
                   f"{len(clusters)} clusters, {len(complete)} complete, {len(with_register)} of them with a register, "
                   f"{spare_count} cells, {share:.2f}% of {len(function)} function cells")

    # Clusters stay together, out of the channels between macros
    problems = []
    centers = {}
    gaps = channels(design, sizes, dbu, float(settings.get("spare_channel_gap", 40.0)))
    # Where the level sets a keep-out at the ends of the channels between two macros,
    # no cluster stands there
    mouth_keepout = float(settings.get("spare_mouth_keepout", 0.0))
    mouths = []
    die = [value / dbu for value in design["die"]]
    between = [gap for gap in gaps if not (gap[0] == die[0] or gap[1] == die[1] or gap[2] == die[2] or gap[3] == die[3])]
    for x0, y0, x1, y1 in between if mouth_keepout else []:
        grow = mouth_keepout
        if x1 - x0 >= y1 - y0:
            mouths += [(x0 - grow, y0 - grow, x0, y1 + grow), (x1, y0 - grow, x1 + grow, y1 + grow)]
        else:
            mouths += [(x0 - grow, y0 - grow, x1 + grow, y0), (x0 - grow, y1, x1 + grow, y1 + grow)]
    for index, roles in sorted(clusters.items()):
        points = [center(design["components"][name], sizes, dbu) for name in roles.values()]
        middle = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        far = max(abs(p[0] - middle[0]) + abs(p[1] - middle[1]) for p in points)
        if far > CLUSTER_EXTENT:
            problems.append(f"cluster {index} spreads {far:.0f} um from its center")
        elif index in complete:
            centers[index] = middle
        if any(inside(middle, gap) for gap in gaps):
            problems.append(f"cluster {index} lies in a channel at ({middle[0]:.0f}, {middle[1]:.0f})")
        elif any(inside(middle, mouth) for mouth in mouths):
            problems.append(f"cluster {index} lies within {mouth_keepout:.0f} um of a channel's end "
                            f"at ({middle[0]:.0f}, {middle[1]:.0f})")
    register_centers = [centers[index] for index in with_register if index in centers]
    worst = worst_channel = worst_register = 0.0
    worst_cell = worst_channel_cell = worst_register_cell = None
    in_channels = 0
    for name in function:
        point = center(design["components"][name], sizes, dbu)
        reach = min((abs(point[0] - c[0]) + abs(point[1] - c[1]) for c in centers.values()), default=math.inf)
        if any(inside(point, gap) for gap in gaps):
            in_channels += 1
            if reach > worst_channel:
                worst_channel, worst_channel_cell = reach, name
            continue
        if reach > worst:
            worst, worst_cell = reach, name
        reach = min((abs(point[0] - c[0]) + abs(point[1] - c[1]) for c in register_centers), default=math.inf)
        if reach > worst_register:
            worst_register, worst_register_cell = reach, name
    if worst > distance:
        problems.append(f"{worst_cell} is {worst:.0f} um from the nearest complete cluster, over {distance:.0f} um")
    if worst_register > register_distance:
        problems.append(f"{worst_register_cell} is {worst_register:.0f} um from the nearest spare register, "
                        f"over {register_distance:.0f} um")
    if worst_channel > channel_distance:
        problems.append(f"{worst_channel_cell} in a channel is {worst_channel:.0f} um from the nearest complete "
                        f"cluster, over {channel_distance:.0f} um")
    detail = (f"every function cell within {worst:.1f} um of a complete cluster (target {distance:.0f} um) and "
              f"{worst_register:.1f} um of a spare register (target {register_distance:.0f} um)")
    if in_channels:
        detail += (f", the {in_channels} in channels within {worst_channel:.0f} um "
                   f"(target {channel_distance:.0f} um)")
    checker.result("spare_distance", problems, detail)

    # Inputs tied within the cluster, outputs unloaded
    problems = []
    tied = 0
    for index, roles in sorted(clusters.items()):
        own = set(roles.values())
        for role, name in sorted(roles.items()):
            master = design["components"][name]["master"]
            attached = connections.get(name, {})
            for pin in sorted(pins[master]["outputs"]):
                net = attached.get(pin)
                if role.startswith("tie_"):
                    loads = [m for m in design["nets"].get(net, []) if m != (name, pin)]
                    if not loads:
                        problems.append(f"{name}/{pin} ties nothing")
                    elif len(loads) > fanout:
                        problems.append(f"{name}/{pin} ties {len(loads)} pins, over {fanout}")
                    elif any(member not in own for member, _ in loads):
                        problems.append(f"{name}/{pin} ties a pin outside cluster {index}")
                elif net and len(design["nets"].get(net, [])) > 1:
                    problems.append(f"{name}/{pin} drives net {net}")
            if role.startswith("tie_"):
                continue
            for pin in sorted(pins[master]["inputs"]):
                net = attached.get(pin)
                if pin == "CLK":
                    continue
                driver = drivers.get(net)
                wanted = tie_high if pin == "RESET_B" else tie_low
                if net is None or driver is None:
                    problems.append(f"{name}/{pin} is open")
                elif driver[0] not in own or design["components"][driver[0]]["master"] != wanted:
                    problems.append(f"{name}/{pin} is driven by {driver[0]}, not by a {wanted} of cluster {index}")
                else:
                    tied += 1
    checker.result("spare_ties", problems, f"{tied} spare inputs tied within their clusters, no spare output loaded")

    # Registers on the core clock, out of the chains
    problems = []
    flops = 0
    for index, roles in sorted(clusters.items()):
        for role, name in sorted(roles.items()):
            attached = connections.get(name, {})
            if "CLK" not in pins[design["components"][name]["master"]]["inputs"]:
                continue
            flops += 1
            if "SCD" in attached or "SCE" in attached:
                problems.append(f"{name} has a scan input")
            net = attached.get("CLK")
            path = []
            while net is not None and net not in port_nets:
                driver = drivers.get(net)
                if driver is None:
                    break
                master = design["components"][driver[0]]["master"]
                path.append(master)
                net = connections[driver[0]].get("A") if any(kind in master for kind in CLOCK_BUFFERS) else None
            if port_nets.get(net) != clock_port:
                problems.append(f"{name}/CLK does not reach port {clock_port} through buffers alone "
                                f"({' '.join(path) or 'open'})")
            elif any(gate in master for master in path for gate in CLOCK_GATES):
                problems.append(f"{name}/CLK is behind a clock gate")
    if not flops:
        problems.append("no spare register")
    detail = f"{flops} spare registers on {clock_port} ahead of every clock gate, none on a scan chain"

    # Registers beside a sink already on the clock, where the level asks for it
    if register_reach > 0:
        clock_net = next((net for net, port in port_nets.items() if port == clock_port), None)
        sinks = [center(design["components"][instance], sizes, dbu) for instance, _ in design["nets"].get(clock_net, [])
                 if instance != "PIN" and not SPARE.match(instance)]
        farthest = 0.0
        for index in with_register:
            middle = centers.get(index)
            if middle is None:
                continue
            reach = min((abs(middle[0] - x) + abs(middle[1] - y) for x, y in sinks), default=math.inf)
            farthest = max(farthest, reach)
            if reach > register_reach + CLUSTER_EXTENT / 2:
                problems.append(f"cluster {index} holds a register {reach:.0f} um from the nearest sink on "
                                f"{clock_port}, over {register_reach:.0f} um")
        detail += f", each within {farthest:.0f} um of a sink on {clock_port} (reach {register_reach:.0f} um)"
    checker.result("spare_registers", problems, detail)
