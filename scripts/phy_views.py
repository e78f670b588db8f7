#!/usr/bin/env python3
"""Camera PHY abstract (LEF) and timing views (Liberty) from one table of figures."""

import argparse
import difflib
import math
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = "scripts/phy_views.py"

# PHY figures
# Size, supplies and clock-to-output are the analog team's data. Pin places, straps and the
# output load limit are ours.
FIGURES = {
    "macro": "cam_phy",
    "size_um": (300.0, 400.0),
    "keep_out_um": 15.0,
    "obstructed_layers": ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"],

    "supply_layer": "TopMetal2",
    "supply_volts": {"VSS": 0.0, "VDDA": 1.2, "VSSA": 0.0},
    "supply_use": {"VDD": "POWER", "VSS": "GROUND", "VDDA": "POWER", "VSSA": "GROUND"},
    "supply_current_ma": {"VDD": 4.0, "VDDA": 8.0},
    "vdda_drop_pct": {"phy": 1.5, "top_straps": 0.5},
    "strap_order": ["VDD", "VSS", "VDDA", "VSSA"],
    "strap_width_um": 10.0,
    "strap_first_center_um": 10.0,
    "strap_step_um": 24.0,
    "strap_period_um": 100.0,

    "pin_layer": "Metal3",
    "pin_grid_um": 3.36,
    "pin_pitch_um": 6.72,
    "pin_length_um": 1.0,
    "pin_width_um": 0.2,
    "pin_clearance_um": 0.32,
    # One empty slot parts the data pins from the control pins
    "pins_south_to_north": (
        ["rx_frame_valid", "rx_line_valid"]
        + [f"rx_data[{bit}]" for bit in range(8)]
        + ["rx_clk"]
        + [f"rx_data[{bit}]" for bit in range(8, 16)]
        + [None]
        + ["enable"]
        + [f"trim[{bit}]" for bit in range(8)]
    ),
    "outputs": ["rx_clk", "rx_data", "rx_line_valid", "rx_frame_valid"],
    "inputs": ["enable", "trim"],
    "buses": {"rx_data": 16, "trim": 8},

    "clock_pin": "rx_clk",
    "clock_mhz": 25.0,
    "clock_to_out_ns": {"early": 1.0, "late": 4.0},
    "max_load_pf": 0.3,
    "drive_cell": ("sg13g2_buf_4", "X"),
    "input_cell": ("sg13g2_buf_1", "A"),

    "corners": [
        ("slow", 1.08, 125),
        ("typ", 1.20, 25),
        ("fast", 1.32, -40),
    ],
}

KIT_CELLS = "ihp-sg13g2/libs.ref/sg13g2_stdcell"


def corner_name(role, volts, celsius):
    volt_text = f"{volts:.2f}".replace(".", "p")
    temp_text = f"m{-celsius}" if celsius < 0 else f"{celsius}"
    return f"{role}_{volt_text}V_{temp_text}C"


def um(value):
    grid = round(value / 0.005)
    if abs(grid * 0.005 - value) > 1e-6:
        sys.exit(f"phy_views: {value} um is off the 0.005 um manufacturing grid")
    return f"{grid * 0.005:.3f}".rstrip("0").rstrip(".")


def number(value):
    if abs(value) >= 1:
        return f"{value:.6f}".rstrip("0").rstrip(".")
    return f"{value:.6g}"


# Kit figures

def kit_root():
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        sys.exit("phy_views: PDK_ROOT is not set")
    root = Path(pdk_root) / KIT_CELLS
    if not root.is_dir():
        sys.exit(f"phy_views: no standard cells at {root}")
    return root


def liberty_group(text, header):
    begin = text.find(header)
    if begin < 0:
        raise KeyError(header)
    depth = 0
    for position in range(text.index("{", begin), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[begin:position + 1]
    raise KeyError(header)


def first_row(group, table):
    match = re.search(
        table + r" \(\w+\) \{\s*index_1 \(\"[^\"]+\"\);\s*index_2 \(\"([^\"]+)\"\);"
        r"\s*values \( \\\s*\"([^\"]+)\"", group)
    if not match:
        raise KeyError(table)
    return [float(item) for item in match.group(1).split(",")], [float(item) for item in match.group(2).split(",")]


def kit_corner(role, volts, celsius):
    name = corner_name(role, volts, celsius)
    text = (kit_root() / "lib" / f"sg13g2_stdcell_{name}.lib").read_text()
    drive_cell, drive_pin = FIGURES["drive_cell"]
    input_cell, input_pin = FIGURES["input_cell"]

    drive = liberty_group(liberty_group(text, f"cell ({drive_cell})"), f"pin ({drive_pin})")
    timing = liberty_group(drive, "timing ()")
    power = liberty_group(drive, "internal_power ()")
    loads, rise_slew = first_row(timing, "rise_transition")
    _, fall_slew = first_row(timing, "fall_transition")
    _, rise_energy = first_row(power, "rise_power")
    _, fall_energy = first_row(power, "fall_power")

    receiver = liberty_group(liberty_group(text, f"cell ({input_cell})"), f"pin ({input_pin})")
    capacitance = {}
    for kind in ("capacitance", "rise_capacitance", "fall_capacitance"):
        capacitance[kind] = float(re.search(rf"\n\s*{kind} : ([\d.eE+-]+);", receiver).group(1))
    max_transition = float(re.search(r"default_max_transition : ([\d.]+);", text).group(1))

    return {
        "name": name, "role": role, "volts": volts, "celsius": celsius,
        "loads": loads, "rise_slew": rise_slew, "fall_slew": fall_slew,
        "rise_energy": rise_energy, "fall_energy": fall_energy,
        "capacitance": capacitance, "max_transition": max_transition,
    }


def kit_antenna():
    text = (kit_root() / "lef" / "sg13g2_stdcell.lef").read_text()
    drive_cell, drive_pin = FIGURES["drive_cell"]
    input_cell, input_pin = FIGURES["input_cell"]

    def pin_block(cell, pin):
        macro = re.search(rf"^MACRO {cell}\n(.*?)^END {cell}\n", text, re.S | re.M).group(1)
        return re.search(rf"PIN {pin}\n(.*?)END {pin}\n", macro, re.S).group(1)

    diff_area = float(re.search(r"ANTENNADIFFAREA ([\d.]+)", pin_block(drive_cell, drive_pin)).group(1))
    gate_area = float(re.search(r"ANTENNAGATEAREA ([\d.]+)", pin_block(input_cell, input_pin)).group(1))
    return diff_area, gate_area


# Pin and strap places

def pin_places():
    width, height = FIGURES["size_um"]
    grid = FIGURES["pin_grid_um"]
    pitch = FIGURES["pin_pitch_um"]
    slots = FIGURES["pins_south_to_north"]
    span = (len(slots) - 1) * pitch
    first = math.floor((height - span) / 2 / grid) * grid
    places = []
    for index, name in enumerate(slots):
        if name is not None:
            places.append((name, round(first + index * pitch, 3)))
    return places


def strap_places():
    _, height = FIGURES["size_um"]
    half = FIGURES["strap_width_um"] / 2
    straps = {net: [] for net in FIGURES["strap_order"]}
    period = 0.0
    while True:
        placed = False
        for index, net in enumerate(FIGURES["strap_order"]):
            center = period + FIGURES["strap_first_center_um"] + index * FIGURES["strap_step_um"]
            if center + half <= height:
                straps[net].append((center - half, center + half))
                placed = True
        if not placed:
            return straps
        period += FIGURES["strap_period_um"]


def direction_of(pin):
    base = pin.split("[")[0]
    return "OUTPUT" if base in FIGURES["outputs"] else "INPUT"


# LEF

def write_lef():
    width, height = FIGURES["size_um"]
    macro = FIGURES["macro"]
    layer = FIGURES["pin_layer"]
    diff_area, gate_area = kit_antenna()
    drop = FIGURES["vdda_drop_pct"]
    current = FIGURES["supply_current_ma"]
    length = FIGURES["pin_length_um"]
    half_width = FIGURES["pin_width_um"] / 2
    clearance = FIGURES["pin_clearance_um"]
    places = pin_places()

    lines = [
        f"# Generated by {SCRIPT} from its table of figures. Change the table, not this file.",
        "#",
        "# Camera receiver PHY, a black box without GDS. It is placed R0 against the west edge of the top,",
        f"# with its origin on a multiple of {number(FIGURES['pin_grid_um'])} um in y, so that the {layer} pins sit on",
        "# the technology LEF's tracks and on the flow's 0.48 um grid as well.",
        f"# Standard cells must stay {number(FIGURES['keep_out_um'])} um clear of the macro. LEF has no halo for that,",
        "# so the top's floorplan adds the keep-out as a placement blockage.",
        f"# VDDA and VSSA ({number(current['VDDA'])} mA) are fed from their own points and never joined to",
        f"# VDD and VSS ({number(current['VDD'])} mA).",
        f"# Of the 2% static drop allowed on VDDA, {number(drop['phy'])}% is taken inside the PHY and",
        f"# {number(drop['top_straps'])}% is left to the top's straps up to these pins.",
        "",
        "VERSION 5.7 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "",
        f"MACRO {macro}",
        "  CLASS BLOCK ;",
        f"  FOREIGN {macro} 0 0 ;",
        "  ORIGIN 0 0 ;",
        f"  SIZE {um(width)} BY {um(height)} ;",
    ]

    for name, center in places:
        direction = direction_of(name)
        use = "CLOCK" if name == FIGURES["clock_pin"] else "SIGNAL"
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", f"    USE {use} ;"]
        if direction == "OUTPUT":
            lines.append(f"    ANTENNADIFFAREA {number(diff_area)} LAYER {layer} ;")
        else:
            lines += ["    ANTENNAMODEL OXIDE1 ;", f"    ANTENNAGATEAREA {number(gate_area)} LAYER {layer} ;"]
        lines += [
            "    PORT",
            f"      LAYER {layer} ;",
            f"        RECT {um(width - length)} {um(center - half_width)} {um(width)} {um(center + half_width)} ;",
            "    END",
            f"  END {name}",
        ]

    for net, straps in strap_places().items():
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {FIGURES['supply_use'][net]} ;"]
        for bottom, top in straps:
            lines += [
                "    PORT",
                f"      LAYER {FIGURES['supply_layer']} ;",
                f"        RECT 0 {um(bottom)} {um(width)} {um(top)} ;",
                "    END",
            ]
        lines.append(f"  END {net}")

    # Obstructions
    # The pin layer is cut open around each pin, so that the router can reach it from the east.
    lines.append("  OBS")
    for obstructed in FIGURES["obstructed_layers"]:
        lines.append(f"    LAYER {obstructed} ;")
        if obstructed != layer:
            lines.append(f"      RECT 0 0 {um(width)} {um(height)} ;")
            continue
        edge = width - length - clearance
        lines.append(f"      RECT 0 0 {um(edge)} {um(height)} ;")
        bottom = 0.0
        for _, center in sorted(places, key=lambda place: place[1]):
            lines.append(f"      RECT {um(edge)} {um(bottom)} {um(width)} {um(center - half_width - clearance)} ;")
            bottom = center + half_width + clearance
        lines.append(f"      RECT {um(edge)} {um(bottom)} {um(width)} {um(height)} ;")
    lines += ["  END", f"END {macro}", "", "END LIBRARY", ""]
    return "\n".join(lines)


# Liberty

def values(numbers):
    return ", ".join(number(item) for item in numbers)


def scalar(group, value, indent):
    return [f"{indent}{group} (scalar) {{", f'{indent}  values ("{number(value)}");', f"{indent}}}"]


def table(group, template, numbers, indent):
    return [f"{indent}{group} ({template}) {{", f'{indent}  values ("{values(numbers)}");', f"{indent}}}"]


def output_pin(kind, name, corner, indent):
    energy_template = f"{FIGURES['macro']}_energy"
    load_template = f"{FIGURES['macro']}_load"
    lines = [f"{indent}{kind} ({name}) {{"]
    inner = indent + "  "
    if kind == "bus":
        lines.append(f"{inner}bus_type : {name}_bus;")
    lines += [
        f"{inner}direction : output;",
        f"{inner}related_power_pin : VDD;",
        f"{inner}related_ground_pin : VSS;",
        f"{inner}max_capacitance : {number(FIGURES['max_load_pf'])};",
    ]
    if name != FIGURES["clock_pin"]:
        for bound, delay in FIGURES["clock_to_out_ns"].items():
            lines += [
                f"{inner}timing () {{",
                f'{inner}  related_pin : "{FIGURES["clock_pin"]}";',
                f"{inner}  timing_type : rising_edge;",
                f"{inner}  mode (clock_to_out, {bound});",
            ]
            lines += scalar("cell_rise", delay, inner + "  ")
            lines += scalar("cell_fall", delay, inner + "  ")
            lines += table("rise_transition", load_template, corner["rise_slew"], inner + "  ")
            lines += table("fall_transition", load_template, corner["fall_slew"], inner + "  ")
            lines.append(f"{inner}}}")
    lines += [f"{inner}internal_power () {{", f'{inner}  related_pin : "{FIGURES["clock_pin"]}";']
    lines += table("rise_power", energy_template, corner["rise_energy"], inner + "  ")
    lines += table("fall_power", energy_template, corner["fall_energy"], inner + "  ")
    lines += [f"{inner}}}", f"{indent}}}"]
    return lines


def input_pin(kind, name, corner, indent):
    lines = [f"{indent}{kind} ({name}) {{"]
    inner = indent + "  "
    if kind == "bus":
        lines.append(f"{inner}bus_type : {name}_bus;")
    lines += [
        f"{inner}direction : input;",
        f"{inner}related_power_pin : VDD;",
        f"{inner}related_ground_pin : VSS;",
    ]
    for kind_name, value in corner["capacitance"].items():
        lines.append(f"{inner}{kind_name} : {number(value)};")
    lines += [f"{inner}max_transition : {number(corner['max_transition'])};", f"{indent}}}"]
    return lines


def write_liberty(corner):
    macro = FIGURES["macro"]
    width, height = FIGURES["size_um"]
    volts = corner["volts"]
    supply_volts = {"VDD": volts, **FIGURES["supply_volts"]}
    leakage_nw = FIGURES["supply_current_ma"]["VDD"] * volts * 1e6
    library = f"{macro}_{corner['name']}"

    lines = [
        f"/* Generated by {SCRIPT} from its table of figures. Change the table, not this file. */",
        f"/* Camera receiver PHY at {volts:.2f} V and {corner['celsius']} C. Drive and input load are those of",
        f"   {FIGURES['drive_cell'][0]} and {FIGURES['input_cell'][0]} at this corner. */",
        "",
        f"library ({library}) {{",
        "  technology (cmos);",
        "  delay_model : table_lookup;",
        '  time_unit : "1ns";',
        '  voltage_unit : "1V";',
        '  current_unit : "1uA";',
        '  pulling_resistance_unit : "1kohm";',
        '  leakage_power_unit : "1nW";',
        "  capacitive_load_unit (1, pf);",
        "  nom_process : 1;",
        f"  nom_temperature : {corner['celsius']};",
        f"  nom_voltage : {number(volts)};",
    ]
    for net, level in supply_volts.items():
        lines.append(f"  voltage_map ({net}, {number(level)});")
    lines += [
        f"  operating_conditions ({corner['name']}) {{",
        "    process : 1;",
        f"    temperature : {corner['celsius']};",
        f"    voltage : {number(volts)};",
        "  }",
        f"  default_operating_conditions : {corner['name']};",
        "  input_threshold_pct_rise : 50;",
        "  input_threshold_pct_fall : 50;",
        "  output_threshold_pct_rise : 50;",
        "  output_threshold_pct_fall : 50;",
        "  slew_lower_threshold_pct_rise : 20;",
        "  slew_upper_threshold_pct_rise : 80;",
        "  slew_lower_threshold_pct_fall : 20;",
        "  slew_upper_threshold_pct_fall : 80;",
        "  slew_derate_from_library : 1;",
        "  default_max_fanout : 8;",
        "  default_fanout_load : 1;",
        f"  lu_table_template ({macro}_load) {{",
        "    variable_1 : total_output_net_capacitance;",
        f'    index_1 ("{values(corner["loads"])}");',
        "  }",
        f"  power_lut_template ({macro}_energy) {{",
        "    variable_1 : total_output_net_capacitance;",
        f'    index_1 ("{values(corner["loads"])}");',
        "  }",
    ]
    for bus, bits in FIGURES["buses"].items():
        lines += [
            f"  type ({bus}_bus) {{",
            "    base_type : array;",
            "    data_type : bit;",
            f"    bit_width : {bits};",
            f"    bit_from : {bits - 1};",
            "    bit_to : 0;",
            "    downto : true;",
            "  }",
        ]

    lines += [
        "",
        f"  cell ({macro}) {{",
        f"    area : {number(width * height)};",
        "    is_macro_cell : true;",
        "    dont_touch : true;",
        "    dont_use : true;",
        "    /* The current from VDD is a steady bias, so it stands as leakage. Internal power is only",
        "       that of the output drivers. */",
        f"    cell_leakage_power : {number(leakage_nw)};",
        "    leakage_power () {",
        "      related_pg_pin : VDD;",
        f"      value : {number(leakage_nw)};",
        "    }",
        "",
        "    /* Both bounds of the clock-to-output window are arcs of their own. No constraint selects a",
        "       mode, so the timer keeps both and takes the early one for hold and the late one for setup. */",
        "    mode_definition (clock_to_out) {",
        "      mode_value (early) {",
        "      }",
        "      mode_value (late) {",
        "      }",
        "    }",
        "",
    ]
    for net in FIGURES["supply_use"]:
        kind = "primary_power" if FIGURES["supply_use"][net] == "POWER" else "primary_ground"
        lines += [f"    pg_pin ({net}) {{", f"      voltage_name : {net};", f"      pg_type : {kind};", "    }"]

    for name in FIGURES["outputs"]:
        kind = "bus" if name in FIGURES["buses"] else "pin"
        lines += [""] + output_pin(kind, name, corner, "    ")
    for name in FIGURES["inputs"]:
        kind = "bus" if name in FIGURES["buses"] else "pin"
        lines += [""] + input_pin(kind, name, corner, "    ")
    lines += ["  }", "}", ""]
    return "\n".join(lines)


# Simulation model and black box
# Neither is written from the table, so the check holds their ports, and the
# model's clock and output window, to it.

def sv_ports(text):
    ports = {}
    for direction, msb, name in re.findall(r"\b(input|output)\s+logic\s*(?:\[(\d+):0\])?\s*(\w+)", text):
        ports[name] = (direction, int(msb) + 1 if msb else 1)
    return ports


def table_ports():
    ports = {}
    for name in FIGURES["outputs"] + FIGURES["inputs"]:
        direction = "output" if name in FIGURES["outputs"] else "input"
        ports[name] = (direction, FIGURES["buses"].get(name, 1))
    return ports


def model_problems(model, black_box):
    problems = []
    for path in (model, black_box):
        ports = sv_ports(path.read_text())
        if ports != table_ports():
            problems.append(f"{path}: ports {sorted(ports.items())} differ from the table's {sorted(table_ports().items())}")

    text = model.read_text()
    clock = re.search(rf"forever #([\d.]+) {FIGURES['clock_pin']} = ~{FIGURES['clock_pin']};", text)
    window = re.search(r"settle = ([\d.]+) \+ ([\d.]+) \* \(\(\w+ >> \d+\) % (\d+)\)", text)
    if not clock or not window:
        problems.append(f"{model}: the clock toggle or the output window could not be read")
        return problems
    half_period = 1000.0 / FIGURES["clock_mhz"] / 2
    if abs(float(clock.group(1)) - half_period) > 1e-9:
        problems.append(f"{model}: {FIGURES['clock_pin']} toggles every {clock.group(1)} ns, not {half_period} ns")
    early = float(window.group(1))
    late = early + float(window.group(2)) * (int(window.group(3)) - 1)
    wanted = FIGURES["clock_to_out_ns"]
    if abs(early - wanted["early"]) > 1e-9 or abs(late - wanted["late"]) > 1e-9:
        problems.append(f"{model}: outputs settle {early:.2f} to {late:.2f} ns, not {wanted['early']} to {wanted['late']} ns")
    return problems


# Views

def views():
    texts = {f"{FIGURES['macro']}.lef": write_lef()}
    for role, volts, celsius in FIGURES["corners"]:
        texts[f"{FIGURES['macro']}_{role}.lib"] = write_liberty(kit_corner(role, volts, celsius))
    return texts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=ROOT / "views", help="folder for the views")
    parser.add_argument("--check", action="store_true",
                        help="compare the views in --out with fresh ones, and the model and black box with the table")
    parser.add_argument("--model", type=Path, default=ROOT / "tb" / "cam_phy_model.sv")
    parser.add_argument("--black-box", type=Path, default=ROOT / "rtl" / "cam_phy.sv")
    arguments = parser.parse_args()

    texts = views()
    if not arguments.check:
        arguments.out.mkdir(parents=True, exist_ok=True)
        for name, text in texts.items():
            (arguments.out / name).write_text(text)
            print(f"wrote {arguments.out / name}")
        return 0

    stale = 0
    for name, text in texts.items():
        path = arguments.out / name
        written = path.read_text() if path.exists() else ""
        if written == text:
            print(f"same   {path}")
            continue
        stale += 1
        print(f"differ {path}")
        difference = difflib.unified_diff(written.splitlines(), text.splitlines(), str(path), "fresh", lineterm="", n=1)
        for line in list(difference)[:20]:
            print(f"  {line}")

    problems = model_problems(arguments.model, arguments.black_box)
    for problem in problems:
        print(f"differ {problem}")
    if not problems:
        print(f"same   {arguments.model} and {arguments.black_box}: ports, clock and output window")
    return 1 if stale or problems else 0


if __name__ == "__main__":
    sys.exit(main())
