#!/usr/bin/env python3
# ==============================================================================
# floorplan.py : outline, pins, unit zones and macros of both levels
# ==============================================================================

import argparse
import fnmatch
import json
import math
import re
import sys
from pathlib import Path

# ------------------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------------------

ROW = 0.27           # placement row
SITE = 0.054         # placement site
LATTICE = 1.728      # least common multiple of site, M5 and M7 pitches
M5_PITCH = 0.048
M5_OFFSET = 0.012
PIN_WIDTH = 0.024
PIN_LENGTH = 0.192
DBU = 1000

# ------------------------------------------------------------------------------
# Tile plan
# ------------------------------------------------------------------------------

TILE_UTILIZATION = 0.62
TILE_GROWTH = 1.22                 # routed cell area over the netlist, run t06
TILE_ASPECT = 1.05                 # height over width
TILE_MARGIN_X = LATTICE            # die edge to core
TILE_MARGIN_Y = 4 * ROW
TILE_SOUTH_PIN_STEP = 20 * M5_PITCH

TILE_NORTH_WEST = ["site_in_*"]
TILE_NORTH_EAST = ["site_out_*"]
TILE_SOUTH_WEST = ["rst_n", "scan_en", "scan_in*"]
TILE_SOUTH_EAST = ["tile_done", "tile_saturated", "scan_out*"]
TILE_SOUTH_CENTER = ["clk"]

UNITS = {
    "front":        ["u_input*", "u_unpack*"],
    "operands":     ["u_operands*"],
    "lanes":        ["u_lane*", "g_lane*"],
    "accumulators": ["u_accumulators*"],
    "renormalizer": ["u_renormalizer*"],
    "output":       ["u_output*"],
}
UNZONED = {"sequencer": ["u_sequencer*"]}
ZONE_SLACK = 1.0                   # zone area over the members' share of the core

# ------------------------------------------------------------------------------
# Top plan
# ------------------------------------------------------------------------------

# Each size is derived in the specification from what the region holds
TOP_MACRO_HALO = 1.0
TOP_CONTROL_WIDTH = 9 * LATTICE    # 15.552 um, control cells at 40% plus the halo
TOP_SPINE_HEIGHT = 7.0             # crossing nets at half the tracks, plus two halos
TOP_CHANNEL = 3 * LATTICE          # 5.184 um between tiles
TOP_STRIP = 8 * ROW                # 2.16 um, rows cut by the halo plus buffer rows
TOP_EAST_MARGIN = LATTICE

TOP_WEST = ["clk", "rst_n", "fabric_clk", "fabric_rst_n", "ahb_*", "irq",
            "cmd_*", "scan_*"]
TOP_REQ = ["site_req_*", "site_flush"]
TOP_STREAM = ["site_in_*", "site_out_*"]


def snap_up(value, step):
    return math.ceil(round(value / step, 6)) * step


def snap_down(value, step):
    return math.floor(round(value / step, 6)) * step


def snap(value, step):
    return round(value / step) * step


def um(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_lef_outputs(paths):
    """Output pins of each cell, and whether it is clocked."""
    outputs = {}
    clocked = set()
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if len(words) < 2:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs[macro] = set()
            elif macro and words[0] == "PIN":
                pin = words[1]
                if pin == "CLK":
                    clocked.add(macro)
            elif macro and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                outputs[macro].add(pin)
    return outputs, clocked


def read_lef_macro(path, name):
    """Size and pin rectangles of one macro of a LEF."""
    size = None
    pins = {}
    inside = False
    pin = None
    layer = None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == name
            continue
        if not inside:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = []
        elif words[0] == "LAYER" and pin:
            layer = words[1]
        elif words[0] == "RECT" and pin:
            box = [float(v) for v in words[1:5]]
            pins[pin].append((layer, box))
        elif words[0] == "END" and len(words) > 1:
            if words[1] == pin:
                pin = None
            elif words[1] == name:
                break
    if size is None:
        sys.exit(f"floorplan: macro {name} not found in {path}")
    return size, pins


WORD = r"(\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^\s*" + WORD + r"\s+(?:#\(.*?\)\s*)?" + WORD + r"\s*\(", re.S)


def read_netlist(path):
    """Modules with their ports and instances, from a gate-level netlist."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
        name, body = match.group(1), match.group(2)
        ports = []
        for decl in re.finditer(r"\b(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", body):
            names = [n.strip() for n in decl.group(5).split(",")]
            for port in names:
                if decl.group(2):
                    high, low = int(decl.group(3)), int(decl.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports.append((f"{port}[{bit}]", decl.group(1)))
                else:
                    ports.append((port, decl.group(1)))
        instances = []
        for statement in body.split(";"):
            found = INSTANCE.match(statement)
            if not found or found.group(1) in ("input", "output", "inout", "wire", "assign", "reg"):
                continue
            cell, inst = found.group(1), found.group(2).lstrip("\\")
            pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", statement))
            instances.append((cell, inst, pins))
        modules[name] = {"ports": ports, "instances": instances}
    return modules


def cell_area(modules, top, sizes, stop=()):
    """Leaf area under top by top-level instance, hierarchy followed."""
    memo = {}

    def area(module):
        if module in memo:
            return memo[module]
        total = 0.0
        for cell, _, _ in modules[module]["instances"]:
            total += leaf(cell)
        memo[module] = total
        return total

    def leaf(cell):
        if cell in stop:
            return 0.0
        if cell in modules:
            return area(cell)
        if cell not in sizes:
            sys.exit(f"floorplan: no LEF size for cell {cell}")
        width, height = sizes[cell]
        return width * height

    return {inst: leaf(cell) for cell, inst, _ in modules[top]["instances"]}


def unit_of(name, units):
    for unit, patterns in units.items():
        if any(fnmatch.fnmatchcase(name, p) for p in patterns):
            return unit
    return None


def claim_cells(instances, outputs, clocked, units):
    """Unit of each instance, unnamed logic by the fan-in cones of named registers."""
    # Cones are walked back one logic level at a time for all units at once,
    # and stop at clocked cells and ports. A cell goes to the unit that reaches
    # it in the fewest levels, and among those to the one with most claims.
    driver = {}
    for index, (cell, _, pins) in enumerate(instances):
        for pin in outputs.get(cell, ()):
            if pins.get(pin):
                driver[pins[pin]] = index

    owner = {}
    front = []
    for index, (cell, name, _) in enumerate(instances):
        unit = unit_of(name, units)
        if unit is not None:
            owner[index] = unit
            if cell in clocked:
                front.append(index)

    while front:
        claims = {}
        for index in front:
            cell, _, pins = instances[index]
            for pin, net in pins.items():
                if pin in outputs.get(cell, ()) or pin == "CLK":
                    continue
                source = driver.get(net)
                if source is None or source in owner or instances[source][0] in clocked:
                    continue
                votes = claims.setdefault(source, {})
                votes[owner[index]] = votes.get(owner[index], 0) + 1
        order = list(units)
        for index, votes in claims.items():
            owner[index] = max(votes, key=lambda unit: (votes[unit], -order.index(unit)))
        front = list(claims)
    return owner


def port_order(name):
    base, _, rest = name.partition("[")
    return (base, int(rest.rstrip("]")) if rest else -1)


def pick(ports, patterns):
    return sorted((p for p in ports if any(fnmatch.fnmatchcase(p, q) for q in patterns)),
                  key=port_order)


# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

def track(x):
    return snap(x - M5_OFFSET, M5_PITCH) + M5_OFFSET


def spread(names, low, high):
    """Names over [low, high] on M5 tracks, evenly."""
    if not names:
        return []
    tracks = int((high - low) / M5_PITCH)
    step = max(1, tracks // len(names))
    if step * (len(names) - 1) > tracks:
        sys.exit(f"floorplan: {len(names)} pins do not fit in {um(high - low)} um")
    first = track(low + (high - low - step * M5_PITCH * (len(names) - 1)) / 2)
    return [(name, first + i * step * M5_PITCH) for i, name in enumerate(names)]


def pin_command(name, x, edge, die_height):
    y = die_height - PIN_LENGTH / 2 if edge == "north" else PIN_LENGTH / 2
    return (f"place_pin -pin_name {{{name}}} -layer M5 -location {{{um(x)} {um(y)}}} "
            f"-pin_size {{{um(PIN_WIDTH)} {um(PIN_LENGTH)}}}")


# ------------------------------------------------------------------------------
# Tile
# ------------------------------------------------------------------------------

def tile_zones(core, shares):
    """U-shaped unit zones: west column down, south band, centre, east column up."""
    x0, y0, x1, y1 = core
    width, height = x1 - x0, y1 - y0
    area = width * height

    def share(*names):
        return sum(shares.get(n, 0.0) for n in names)

    band = min(0.45, max(0.15, share("operands", "lanes") * ZONE_SLACK)) * height
    upper = height - band
    west = min(0.35, max(0.22, share("front") * area * ZONE_SLACK / upper / width)) * width
    east = min(0.35, max(0.22, share("renormalizer", "output") * area * ZONE_SLACK / upper / width)) * width
    band_top = snap(y0 + band, ROW)
    west_edge = snap(x0 + west, SITE)
    east_edge = snap(x1 - east, SITE)

    zones = {}

    def split(first, second, low, high, axis):
        total = share(first, second) or 1.0
        ratio = min(0.7, max(0.3, share(first) / total))
        cut = low + (high - low) * ratio
        cut = snap(cut, ROW if axis == "y" else SITE)
        return cut

    # The unpacker sits against the input logic under the stream pins, so the
    # two share the west column rather than splitting it by area.
    zones["front"] = (x0, band_top, west_edge, y1)
    cut = split("renormalizer", "output", band_top, y1, "y")
    zones["renormalizer"] = (east_edge, band_top, x1, cut)
    zones["output"] = (east_edge, cut, x1, y1)
    # The lanes' product registers feed the accumulators, so the lanes start
    # under the middle of the accumulators' zone whatever their share.
    cut = min(split("operands", "lanes", x0, x1, "x"), snap((west_edge + east_edge) / 2, SITE))
    zones["operands"] = (x0, y0, cut, band_top)
    zones["lanes"] = (cut, y0, x1, band_top)
    zones["accumulators"] = (west_edge, band_top, east_edge, y1)
    return {name: box for name, box in zones.items() if shares.get(name, 0.0) > 0.0}


def plan_tile(args):
    modules = read_netlist(args.netlist)
    top = args.design
    if top not in modules:
        sys.exit(f"floorplan: module {top} not in {args.netlist}")
    sizes = read_lef_sizes(args.lef)
    areas = cell_area(modules, top, sizes)
    synth_area = sum(areas.values())

    core_area = synth_area * TILE_GROWTH / TILE_UTILIZATION
    core_width = snap(math.sqrt(core_area / TILE_ASPECT), LATTICE)
    rows = math.ceil(core_area / core_width / ROW)
    rows += rows % 2
    core_height = rows * ROW
    die = (0.0, 0.0, core_width + 2 * TILE_MARGIN_X, core_height + 2 * TILE_MARGIN_Y)
    core = (TILE_MARGIN_X, TILE_MARGIN_Y, TILE_MARGIN_X + core_width, TILE_MARGIN_Y + core_height)

    # pins
    ports = [p for p, _ in modules[top]["ports"]]
    die_width, die_height = die[2], die[3]
    middle = die_width / 2
    gap = 4 * LATTICE
    placed = []
    placed += [(n, x, "north") for n, x in spread(pick(ports, TILE_NORTH_WEST), core[0], middle - gap / 2)]
    placed += [(n, x, "north") for n, x in spread(pick(ports, TILE_NORTH_EAST), middle + gap / 2, core[2])]
    centre = track(middle)
    for name in pick(ports, TILE_SOUTH_CENTER):
        placed.append((name, centre, "south"))
    for side, sign in ((TILE_SOUTH_WEST, -1), (TILE_SOUTH_EAST, 1)):
        for i, name in enumerate(pick(ports, side)):
            placed.append((name, centre + sign * (i + 1) * TILE_SOUTH_PIN_STEP, "south"))
    missing = sorted(set(ports) - {n for n, _, _ in placed})
    if missing:
        sys.exit(f"floorplan: ports without a side: {' '.join(missing)}")

    # unit zones
    # Only registers carry unit names in the flat netlist, so the logic between
    # them is given to units by connectivity before the zones are sized.
    outputs, clocked = read_lef_outputs(args.lef)
    instances = modules[top]["instances"]
    owner = claim_cells(instances, outputs, clocked, {**UNITS, **UNZONED})
    unit_area = {unit: 0.0 for unit in UNITS}
    unit_cells = {unit: 0 for unit in UNITS}
    for index, unit in owner.items():
        if unit in UNITS:
            unit_area[unit] += areas[instances[index][1]]
            unit_cells[unit] += 1
    member_area = sum(unit_area.values())
    shares = {u: a / member_area for u, a in unit_area.items()} if member_area else {}
    zones = tile_zones(core, shares)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "floorplan.mk").write_text(
        "# generated by flow/floorplan.py from the synthesized netlist\n"
        f"export DIE_AREA  = {' '.join(um(v) for v in die)}\n"
        f"export CORE_AREA = {' '.join(um(v) for v in core)}\n")

    lines = ["# generated by flow/floorplan.py from the synthesized netlist", ""]
    lines += [pin_command(n, x, edge, die_height) for n, x, edge in placed]
    (out / "floorplan.tcl").write_text("\n".join(lines) + "\n")

    lines = ["# generated by flow/floorplan.py from the synthesized netlist", "",
             "set nassa_zones {"]
    for unit, box in zones.items():
        lines.append(f"  {unit:<13} {{{{{' '.join(um(v) for v in box)}}} {{{' '.join(UNITS[unit])}}}}}")
    lines.append("}")
    (out / "zones.tcl").write_text("\n".join(lines) + "\n")

    plan = {
        "design": top,
        "synth_area_um2": round(synth_area, 3),
        "utilization_target": TILE_UTILIZATION,
        "growth": TILE_GROWTH,
        "die": die, "core": core,
        "pins": {n: {"x": round(x, 4), "edge": edge, "layer": "M5"} for n, x, edge in placed},
        "sides": {"north": TILE_NORTH_WEST + TILE_NORTH_EAST,
                  "south": TILE_SOUTH_WEST + TILE_SOUTH_EAST + TILE_SOUTH_CENTER},
        "zones": zones,
        "unit_area_um2": {u: round(a, 3) for u, a in unit_area.items()},
        "unit_cells": unit_cells,
    }
    (out / "floorplan.json").write_text(json.dumps(plan, indent=1) + "\n")
    print(f"floorplan: {top} cells {um(synth_area)} um2, core {um(core_width)} x {um(core_height)}"
          f" ({rows} rows), die {um(die[2])} x {um(die[3])}")


# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------

def tile_index(inst, pins, ports, count):
    """Tile number of an instance, from its stream-valid net, else its name."""
    net = pins.get("site_in_valid", "")
    found = re.fullmatch(r"\\?site_in_valid\s*\[(\d+)\]", net.strip())
    if found:
        return int(found.group(1))
    numbers = re.findall(r"\d+", inst)
    if len(numbers) == 1 and int(numbers[0]) < count:
        return int(numbers[0])
    sys.exit(f"floorplan: cannot tell the tile number of {inst}")


def plan_top(args):
    modules = read_netlist(args.netlist)
    top = args.design
    if top not in modules:
        sys.exit(f"floorplan: module {top} not in {args.netlist}")
    sizes = read_lef_sizes(args.lef)
    (tile_width, tile_height), tile_pins = read_lef_macro(args.tile_lef, args.tile)
    sizes[args.tile] = (tile_width, tile_height)

    tiles = [(inst, pins) for cell, inst, pins in modules[top]["instances"] if cell == args.tile]
    count = len(tiles)
    if count == 0 or count % 2:
        sys.exit(f"floorplan: {count} tiles in {top}, an even number is needed")
    columns = count // 2
    areas = cell_area(modules, top, sizes, stop=(args.tile,))
    logic_area = sum(areas.values())

    # outline
    strip = snap_up(TOP_STRIP, ROW)
    spine = snap_up(TOP_SPINE_HEIGHT, 2 * ROW)
    control = snap_up(TOP_CONTROL_WIDTH, LATTICE)
    pitch_x = snap_up(tile_width + TOP_CHANNEL, LATTICE)
    channel = pitch_x - tile_width
    tile_height_rows = snap_up(tile_height, ROW)
    die_width = snap_up(control + columns * pitch_x - channel + TOP_EAST_MARGIN, LATTICE)
    die_height = snap_up(2 * strip + 2 * tile_height_rows + spine, 2 * ROW)
    spine = die_height - 2 * strip - 2 * tile_height_rows
    die = (0.0, 0.0, die_width, die_height)
    core = die

    south_y = strip
    north_y = strip + tile_height_rows + spine
    placement = {}
    for inst, pins in tiles:
        index = tile_index(inst, pins, modules[top]["ports"], count)
        row, column = divmod(index, columns)
        x = control + column * pitch_x
        if row == 0:
            placement[index] = (inst, x, north_y, "R0")
        else:
            placement[index] = (inst, x, south_y, "MX")
    if sorted(placement) != list(range(count)):
        sys.exit("floorplan: tile numbers are not 0 to N-1")

    # pins
    ports = [p for p, _ in modules[top]["ports"]]
    placed = []

    def tile_pin_x(name):
        shapes = tile_pins.get(name)
        if not shapes:
            sys.exit(f"floorplan: tile LEF has no pin {name}")
        layer, box = shapes[0]
        return (box[0] + box[2]) / 2

    for name in pick(ports, TOP_STREAM):
        base, bit = port_order(name)
        width = {"site_in_data": 128, "site_out_data": 64}.get(base, 1)
        index, inner = divmod(max(bit, 0), width)
        tile_port = f"{base}[{inner}]" if width > 1 else base
        _, x, _, orient = placement[index]
        edge = "north" if orient == "R0" else "south"
        placed.append((name, x + tile_pin_x(tile_port), edge))

    requests = pick(ports, TOP_REQ)
    north_req, south_req = [], []
    for name in requests:
        base, bit = port_order(name)
        per_row = {"site_req_tile": 3, "site_req_site": 24}.get(base, 1)
        if base == "site_flush":
            north_req.append(name)
        elif bit // per_row == 0 or bit < 0:
            north_req.append(name)
        else:
            south_req.append(name)
    low, high = 2 * LATTICE, control - LATTICE
    placed += [(n, x, "north") for n, x in spread(north_req, low, high)]
    placed += [(n, x, "south") for n, x in spread(south_req, low, high)]

    west = pick(ports, TOP_WEST)
    west_pins = []
    if west:
        m4_pitch = 0.048
        m4_offset = 0.012
        span = die_height - 4 * LATTICE
        step = max(1, int(span / m4_pitch) // len(west))
        first = snap(2 * LATTICE - m4_offset, m4_pitch) + m4_offset
        west_pins = [(n, first + i * step * m4_pitch) for i, n in enumerate(west)]

    missing = sorted(set(ports) - {n for n, _, _ in placed} - {n for n, _ in west_pins})
    if missing:
        sys.exit(f"floorplan: ports without a side: {' '.join(missing[:8])}")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "floorplan.mk").write_text(
        "# generated by flow/floorplan.py from the tile LEF and the top netlist\n"
        f"export DIE_AREA  = {' '.join(um(v) for v in die)}\n"
        f"export CORE_AREA = {' '.join(um(v) for v in core)}\n")

    lines = ["# generated by flow/floorplan.py from the tile LEF and the top netlist", ""]
    lines.append("# tiles")
    for index in sorted(placement):
        inst, x, y, orient = placement[index]
        lines.append(f"place_macro -macro_name {{{inst}}} -location {{{um(x)} {um(y)}}} "
                     f"-orientation {orient}")
    lines.append("")
    lines.append("# pins")
    lines += [pin_command(n, x, edge, die_height) for n, x, edge in placed]
    for name, y in west_pins:
        lines.append(f"place_pin -pin_name {{{name}}} -layer M4 -location {{{um(PIN_LENGTH / 2)} {um(y)}}} "
                     f"-pin_size {{{um(PIN_LENGTH)} {um(PIN_WIDTH)}}}")
    (out / "floorplan.tcl").write_text("\n".join(lines) + "\n")

    plan = {
        "design": top,
        "logic_area_um2": round(logic_area, 3),
        "die": die, "core": core,
        "tile": {"name": args.tile, "width": tile_width, "height": tile_height},
        "tiles": {str(i): {"inst": v[0], "x": v[1], "y": v[2], "orient": v[3]}
                  for i, v in sorted(placement.items())},
        "channel_um": round(channel, 4),
        "spine_um": round(spine, 4),
        "strip_um": strip,
        "control_um": control,
        "pins": {**{n: {"x": round(x, 4), "edge": e, "layer": "M5"} for n, x, e in placed},
                 **{n: {"y": round(y, 4), "edge": "west", "layer": "M4"} for n, y in west_pins}},
        "sides": {"west": TOP_WEST},
    }
    (out / "floorplan.json").write_text(json.dumps(plan, indent=1) + "\n")
    print(f"floorplan: {top} {count} tiles of {um(tile_width)} x {um(tile_height)}, "
          f"die {um(die_width)} x {um(die_height)}, channel {um(channel)}, spine {um(spine)}")


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Nassa-DSL floorplan generator")
    parser.add_argument("level", choices=["tile", "top"])
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", default=[], help="standard-cell LEF")
    parser.add_argument("--tile", default="nassa_tile")
    parser.add_argument("--tile-lef")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.level == "tile":
        plan_tile(args)
    else:
        if not args.tile_lef:
            parser.error("top needs --tile-lef")
        plan_top(args)


if __name__ == "__main__":
    main()
