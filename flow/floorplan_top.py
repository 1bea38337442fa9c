#!/usr/bin/env python3
# ==============================================================================
# floorplan_top.py : outline, tile placement and pins of the top
# ==============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

from floorplan import (LATTICE, PIN_LENGTH, PIN_WIDTH, ROW, cell_area, pick, pin_command, port_order,
                       read_lef_macro, read_lef_sizes, read_netlist, snap, snap_up, spread, um)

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
TOP_MARGIN_Y = ROW                 # rows clear of the north and south die edges

TOP_WEST = ["clk", "rst_n", "fabric_clk", "fabric_rst_n", "ahb_*", "irq",
            "cmd_*", "scan_*"]
TOP_REQ = ["site_req_*", "site_flush"]
TOP_STREAM = ["site_in_*", "site_out_*"]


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
    # The outer rows' rails and implants reach half a rail past the row edge,
    # so the core stops one row short of the north and south die edges.
    margin = snap_up(TOP_MARGIN_Y, ROW)
    die_height = snap_up(2 * margin + 2 * strip + 2 * tile_height_rows + spine, 2 * ROW)
    spine = die_height - 2 * margin - 2 * strip - 2 * tile_height_rows
    die = (0.0, 0.0, die_width, die_height)
    core = (0.0, margin, die_width, die_height - margin)

    south_y = margin + strip
    north_y = margin + strip + tile_height_rows + spine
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
        "# generated by flow/floorplan_top.py from the tile LEF and the top netlist\n"
        f"export DIE_AREA  = {' '.join(um(v) for v in die)}\n"
        f"export CORE_AREA = {' '.join(um(v) for v in core)}\n")

    lines = ["# generated by flow/floorplan_top.py from the tile LEF and the top netlist", ""]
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
        "margin_um": margin,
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
    parser = argparse.ArgumentParser(description="Nassa-DSL top floorplan")
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", default=[], help="standard-cell LEF")
    parser.add_argument("--tile", default="nassa_tile")
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--out", required=True)
    plan_top(parser.parse_args())


if __name__ == "__main__":
    main()
