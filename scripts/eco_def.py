#!/usr/bin/env python3
"""DEF edits around the metal-only ECO's routing.

scratch: every routed signal net of the patched DEF becomes a special net whose
wiring is the same metal, so that the router treats it as fixed and routes only
the nets left without wires. Regular wires end half their width past each
point, special ones flush with it, so the paths are lengthened by that much.
A patch (RECT) becomes a special rectangle.

splice: the routed nets of the scratch session replace the same nets of the
patched DEF, and everything else stays byte for byte. The components must be
those of the start DEF, since the ECO adds, removes and moves no cell.
"""

import argparse
import re
import sys

GRID = 5  # the kit's manufacturing grid, in DEF units of 1 nm
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


def sections(text):
    """Start and end of the NETS and SPECIALNETS sections, by line."""
    lines = text.split("\n")
    found = {}
    for index, line in enumerate(lines):
        for name in ("NETS", "SPECIALNETS", "COMPONENTS"):
            if re.match(rf"{name} \d+ ;", line):
                found[name] = [index, None]
            elif line.startswith(f"END {name}"):
                found[name][1] = index
    return lines, found


def net_blocks(lines, start, end):
    """Each net's text in a section, by name, in order."""
    blocks, order, current = {}, [], None
    for line in lines[start + 1:end]:
        if line.startswith("    - "):
            current = line.split()[1].replace("\\", "")
            if current in blocks:
                sys.exit(f"eco def: net {current} appears twice")
            blocks[current] = [line]
            order.append(current)
        elif current is None:
            sys.exit(f"eco def: text before the first net: {line!r}")
        else:
            blocks[current].append(line)
    return blocks, order


def layer_widths(lef_path):
    widths, layer, kind = {}, None, None
    for line in open(lef_path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "LAYER" and len(fields) == 2:
            layer, kind = fields[1], None
        elif fields[0] == "TYPE" and layer:
            kind = fields[1]
        elif fields[0] == "WIDTH" and layer and kind == "ROUTING" and layer not in widths:
            widths[layer] = float(fields[1])
        elif fields[0] == "END" and len(fields) == 2 and fields[1] == layer:
            layer = None
    return widths


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def special_rects(layer, box, others):
    """A patch as special rectangles. The DEF reader needs an even width or height,
    so a patch odd in both is drawn as two that overlap, one grid step shorter. A
    patch of one grid step square is grown by a step into the net's own metal on
    the same layer, which leaves their union as it was."""
    x1, y1, x2, y2 = box
    if (x2 - x1) % 2 == 0 or (y2 - y1) % 2 == 0:
        boxes = [box]
    elif x2 - x1 > GRID:
        boxes = [(x1, y1, x2 - GRID, y2), (x1 + GRID, y1, x2, y2)]
    elif y2 - y1 > GRID:
        boxes = [(x1, y1, x2, y2 - GRID), (x1, y1 + GRID, x2, y2)]
    else:
        strips = [(x1 - GRID, y1, x1, y2), (x2, y1, x2 + GRID, y2), (x1, y1 - GRID, x2, y1), (x1, y2, x2, y2 + GRID)]
        for strip in strips:
            if any(contains(other, strip) for other in others if other != box):
                boxes = [(min(x1, strip[0]), min(y1, strip[1]), max(x2, strip[2]), max(y2, strip[3]))]
                break
        else:
            sys.exit(f"eco def: a patch on {layer} at {box} is one grid step square and touches none of its net's metal")
    return [f"+ RECT {layer} ( {a} {b} ) ( {c} {d} )" for a, b, c, d in boxes]


def special_wiring(block_text, widths, dbu):
    """Special wiring of one regular net's ROUTED statement."""
    match = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\s", block_text)
    wiring = block_text[match.start():].rstrip().rstrip(";")
    elements = re.split(r"\s(?:NEW)\s", " " + wiring[match.end() - match.start():])
    paths, rects, patches, metal = [], [], [], []
    for element in elements:
        tokens = element.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens.pop(0)
        width = round(widths[layer] * dbu)
        half = width // 2
        points, position, last = [], 0, None
        while position < len(tokens):
            token = tokens[position]
            if token in ("TAPER", "VIRTUAL"):
                position += 1
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                position += 2
            elif token == "(":
                close = tokens.index(")", position)
                values = tokens[position + 1:close]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if len(values) > 2:
                    sys.exit(f"eco def: a wire point with an extension is not handled: {element!r}")
                last = (x, y)
                points.append(last)
                position = close + 1
            elif token == "RECT":
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[position + 2:position + 6])
                patches.append((layer, (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)))
                position += 7
            else:
                paths.append(f"{layer} 0 ( {last[0]} {last[1]} ) {token}")
                position += 1
        for start, end in zip(points, points[1:]):
            (x1, y1), (x2, y2) = sorted([start, end])
            if y1 == y2:
                paths.append(f"{layer} {width} ( {x1 - half} {y1} ) ( {x2 + half} {y2} )")
                metal.append((layer, (x1 - half, y1 - half, x2 + half, y2 + half)))
            elif x1 == x2:
                paths.append(f"{layer} {width} ( {x1} {y1 - half} ) ( {x2} {y2 + half} )")
                metal.append((layer, (x1 - half, y1 - half, x2 + half, y2 + half)))
            else:
                sys.exit(f"eco def: a diagonal wire is not handled: {element!r}")
    for layer, box in patches:
        rects.extend(special_rects(layer, box, [other for name, other in patches + metal if name == layer]))
    if not paths and not rects:
        return None
    return "\n".join([f"      {rect}" for rect in rects] + (["      + ROUTED " + "\n      NEW ".join(paths)] if paths else []))


def scratch(args):
    text = open(args.patched).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    if dbu != 1000:
        sys.exit(f"eco def: {dbu} DEF units a micron, where the grid step of {GRID} counts 1000")
    widths = layer_widths(args.tech_lef)
    lines, found = sections(text)
    nets, order = net_blocks(lines, *found["NETS"])
    touched = {name.replace("\\", "") for name in args.touched}
    regular, special = [], []
    for name in order:
        block = "\n".join(nets[name])
        routed = re.search(r"\+ (ROUTED|FIXED|COVER)\s", block)
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block.split("+", 1)[0])
        if name in touched:
            if routed:
                sys.exit(f"eco def: touched net {name} still has wires")
            regular.append(block)
            continue
        if not routed:
            if len(pins) > 1:
                sys.exit(f"eco def: net {name} has {len(pins)} pins and no wires, and is not a touched net")
            regular.append(block)
            continue
        head = block[:routed.start()].rstrip()
        head = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", head)
        special.append(head + "\n" + special_wiring(block, widths, dbu) + " ;")
    missing = touched - set(order)
    if missing:
        sys.exit(f"eco def: touched nets not in the DEF: {sorted(missing)}")

    special_start, special_end = found["SPECIALNETS"]
    old_special = lines[special_start + 1:special_end]
    count = int(lines[special_start].split()[1]) + len(special)
    net_start, net_end = found["NETS"]
    output = (lines[:special_start] + [f"SPECIALNETS {count} ;"] + old_special + special
              + lines[special_end:net_start] + [f"NETS {len(regular)} ;"] + regular + lines[net_end:])
    open(args.output, "w").write("\n".join(output))
    print(f"eco def: {len(special)} nets held as special, {len(regular)} regular, {len(touched)} to route")


def splice(args):
    text = open(args.patched).read()
    lines, found = sections(text)
    nets, order = net_blocks(lines, *found["NETS"])
    routed_lines, routed_found = sections(open(args.routed).read())
    routed, _ = net_blocks(routed_lines, *routed_found["NETS"])
    start_lines, start_found = sections(open(args.start).read())
    start_components = start_lines[start_found["COMPONENTS"][0]:start_found["COMPONENTS"][1] + 1]
    components = lines[found["COMPONENTS"][0]:found["COMPONENTS"][1] + 1]
    if components != start_components:
        changed = [line for line in set(components) ^ set(start_components)]
        sys.exit(f"eco def: the components differ from the start DEF ({len(changed)} lines), "
                 f"and the ECO may add, remove or move no cell: {sorted(changed)[:4]}")
    for name in (name.replace("\\", "") for name in args.touched):
        if name not in routed:
            sys.exit(f"eco def: the scratch session did not write net {name}")
        if not re.search(r"\+ ROUTED\s", "\n".join(routed[name])):
            sys.exit(f"eco def: net {name} has no wires after routing")
        nets[name] = routed[name]
    net_start, net_end = found["NETS"]
    body = [line for name in order for line in nets[name]]
    output = lines[:net_start + 1] + body + lines[net_end:]
    open(args.output, "w").write("\n".join(output))
    print(f"eco def: {len(args.touched)} routed nets spliced into {args.output}; components as in the start DEF")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("scratch")
    first.add_argument("--patched", required=True)
    first.add_argument("--tech-lef", required=True)
    first.add_argument("--touched", nargs="+", required=True)
    first.add_argument("-o", "--output", required=True)
    second = commands.add_parser("splice")
    second.add_argument("--patched", required=True)
    second.add_argument("--routed", required=True)
    second.add_argument("--start", required=True, help="the start DEF, whose components must stay")
    second.add_argument("--touched", nargs="+", required=True)
    second.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    {"scratch": scratch, "splice": splice}[args.command](args)


if __name__ == "__main__":
    main()
