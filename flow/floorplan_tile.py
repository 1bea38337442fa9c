#!/usr/bin/env python3
# ==============================================================================
# floorplan_tile.py : outline, pins and unit zones of the tile
# ==============================================================================

import argparse
import fnmatch
import json
import math
import sys
from pathlib import Path

from floorplan import (LATTICE, M5_PITCH, ROW, SITE, cell_area, pick, pin_command, read_lef_sizes,
                       read_netlist, snap, spread, track, um)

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
# Units
# ------------------------------------------------------------------------------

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
        "# generated by flow/floorplan_tile.py from the synthesized netlist\n"
        f"export DIE_AREA  = {' '.join(um(v) for v in die)}\n"
        f"export CORE_AREA = {' '.join(um(v) for v in core)}\n")

    lines = ["# generated by flow/floorplan_tile.py from the synthesized netlist", ""]
    lines += [pin_command(n, x, edge, die_height) for n, x, edge in placed]
    (out / "floorplan.tcl").write_text("\n".join(lines) + "\n")

    lines = ["# generated by flow/floorplan_tile.py from the synthesized netlist", "",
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
# Command line
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Nassa-DSL tile floorplan")
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", default=[], help="standard-cell LEF")
    parser.add_argument("--out", required=True)
    plan_tile(parser.parse_args())


if __name__ == "__main__":
    main()
