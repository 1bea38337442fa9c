#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py : placed layouts against floorplan and scan targets
# ==============================================================================

import argparse
import json
import math
import re
import sys
from pathlib import Path

FLOW = Path(__file__).resolve().parent
sys.path.insert(0, str(FLOW))
from floorplan import LATTICE, ROW  # noqa: E402
from floorplan_tile import TILE_UTILIZATION, TILE_GROWTH, UNITS  # noqa: E402

ASAP7_LEF = Path("/opt/orfs/flow/platforms/asap7/lef")
TILE_CHAINS = 4
CHANNEL_LIMIT = 10.0
CHAIN_SPREAD = 0.01          # longest over shortest chain, less one
PIN_TOLERANCE = 0.001        # um
PASSING_CELLS = re.compile(r"^(BUF|HB|INV|CKINV)")

TILE_NORTH = ["site_in_", "site_out_"]
TOP_WEST = ["clk", "rst_n", "fabric_clk", "fabric_rst_n", "ahb_", "irq", "cmd_", "scan_"]


class Check:
    def __init__(self):
        self.failed = 0

    def item(self, name, passed, detail=""):
        if passed is None:
            status = "FAIL"
            detail = f"cannot evaluate: {detail}"
        else:
            status = "PASS" if passed else "FAIL"
        if status == "FAIL":
            self.failed += 1
        print(f"{status}  {name:<34} {detail}")


# ------------------------------------------------------------------------------
# LEF and DEF
# ------------------------------------------------------------------------------

def read_lef(paths):
    """Macro sizes, pin directions and pin rectangles."""
    macros = {}
    for path in paths:
        macro = pin = layer = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = macros.setdefault(words[1], {"size": None, "pins": {}, "dirs": {}})
                pin = None
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = []
            elif words[0] == "DIRECTION" and pin:
                macro["dirs"][pin] = words[1]
            elif words[0] == "LAYER" and pin:
                layer = words[1]
            elif words[0] == "RECT" and pin:
                macro["pins"][pin].append((layer, [float(v) for v in words[1:5]]))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return macros


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / scale for v in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    def section(name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return found.group(1) if found else ""

    components = {}
    for block in re.split(r"\n\s*- ", section("COMPONENTS"))[1:]:
        words = block.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", block)
        components[unescape(words[0])] = {
            "master": words[1],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }

    pins = {}
    for block in re.split(r"\n\s*- ", section("PINS"))[1:]:
        name = unescape(block.split()[0])
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", block)
        use = re.search(r"\+ USE (\w+)", block)
        direction = re.search(r"\+ DIRECTION (\w+)", block)
        pins[name] = {
            "direction": direction.group(1) if direction else "INPUT",
            "layer": layer.group(1) if layer else None,
            "x": (int(place.group(2)) + (int(layer.group(2)) + int(layer.group(4))) / 2) / scale
            if place and layer else None,
            "y": (int(place.group(3)) + (int(layer.group(3)) + int(layer.group(5))) / 2) / scale
            if place and layer else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    nets = {}
    for block in re.split(r"\n\s*- ", section("NETS"))[1:]:
        name = unescape(block.split()[0])
        terms = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b", block)[0]
        nets[name] = [(unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", terms)]
    return {"die": die, "components": components, "pins": pins, "nets": nets, "scale": scale}


def read_config(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?+]?=\s*(.*?)\s*$", line)
        if found:
            values[found.group(1)] = found.group(2)
    return values


# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

def connectivity(layout, macros):
    """Pin to net, and each net's driver and loads."""
    pin_net = {}
    drivers, loads = {}, {}
    for net, terms in layout["nets"].items():
        for inst, pin in terms:
            if inst == "PIN":
                # an input port drives its net, an output port loads it
                if layout["pins"].get(pin, {}).get("direction", "INPUT") == "INPUT":
                    drivers[net] = ("PIN", pin)
                else:
                    loads.setdefault(net, []).append(("PIN", pin))
                continue
            pin_net[(inst, pin)] = net
            master = layout["components"].get(inst, {}).get("master")
            direction = macros.get(master, {}).get("dirs", {}).get(pin, "INPUT")
            if direction == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))
    return pin_net, drivers, loads


def trace_chains(layout, macros):
    """Chains from each scan_in port to the scan_out port they reach."""
    pin_net, drivers, loads = connectivity(layout, macros)
    comps = layout["components"]

    outputs = {}
    for (inst, pin), net in pin_net.items():
        outputs.setdefault(inst, {})[pin] = net

    def forward(net, seen):
        """Loads of a net, passing through buffers and inverters."""
        found = []
        for inst, pin in loads.get(net, []):
            if inst != "PIN" and PASSING_CELLS.match(comps[inst]["master"]):
                out = outputs[inst].get("Y")
                if out and out not in seen:
                    seen.add(out)
                    found += forward(out, seen)
            else:
                found.append((inst, pin))
        return found

    def backward(net):
        """Driver of a net, passing through buffers and inverters."""
        for _ in range(64):
            driver = drivers.get(net)
            if not driver or driver[0] == "PIN" or not PASSING_CELLS.match(comps[driver[0]]["master"]):
                return driver
            net = pin_net.get((driver[0], "A"))
        return None

    scan_enable = "scan_en"

    chains = {}
    problems = []
    ports = sorted(p for p in layout["pins"] if p.startswith("scan_in["))
    for port in ports:
        index = int(port[8:-1])
        net = next((n for n, terms in layout["nets"].items() if ("PIN", port) in terms), None)
        if net is None:
            problems.append(f"{port} has no net")
            continue
        gate = [t for t in forward(net, {net}) if t[0] != "PIN"]
        if len(gate) != 1 or not comps[gate[0][0]]["master"].startswith("AND2"):
            problems.append(f"{port} does not feed one AND gate")
            continue
        other = "B" if gate[0][1] == "A" else "A"
        enable = backward(pin_net.get((gate[0][0], other)))
        if enable != ("PIN", scan_enable):
            problems.append(f"{port} gate is not enabled by scan_en")
        net = outputs[gate[0][0]].get("Y")
        flops = []
        end = None
        while True:
            nexts = [t for t in forward(net, {net}) if t[1] == "SI" or
                     (t[0] != "PIN" and comps[t[0]]["master"].startswith("AND2"))]
            stitched = [t for t in nexts if t[1] == "SI"]
            if len(stitched) == 1:
                flop = stitched[0][0]
                if flop in flops:
                    problems.append(f"chain {index} loops at {flop}")
                    break
                flops.append(flop)
                net = outputs[flop].get("QN")
                if net is None:
                    problems.append(f"chain {index} stops at {flop}")
                    break
                continue
            gates = [t for t in nexts if t[1] != "SI"]
            for inst, _ in gates:
                reached = [t for t in forward(outputs[inst].get("Y"), set()) if t[0] == "PIN"]
                if reached:
                    end = reached[0][1]
            break
        if end != f"scan_out[{index}]":
            problems.append(f"chain {index} from {port} ends at {end}")
        chains[index] = flops
        if flops:
            last = flops[-1]
            source = backward(pin_net.get((last, "D")))
            if source and source[0] == "PIN":
                problems.append(f"chain {index} ends on {last}, whose data comes from port {source[1]}")
    return chains, problems


# ------------------------------------------------------------------------------
# Tile
# ------------------------------------------------------------------------------

def pick_def(build, design, stages):
    for stage in stages:
        path = build / design / stage / f"{design}.def"
        if path.exists():
            return path
    return None


def check_tile(check, build, def_path, limit=TILE_UTILIZATION):
    print("== nassa_tile")
    plan_path = build / "nassa_tile" / "flow" / "floorplan.json"
    if def_path is None:
        def_path = pick_def(build, "nassa_tile", ["dplace", "place"])
    if def_path is None or not plan_path.exists():
        check.item("tile layout", None, f"no placed DEF or floorplan.json under {build}/nassa_tile")
        return
    print(f"     reading {def_path}")
    plan = json.loads(plan_path.read_text())
    layout = read_def(def_path)
    macros = read_lef([ASAP7_LEF / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")])
    comps = layout["components"]
    config = read_config(FLOW / "nassa_tile" / "config.mk")

    # outline and utilization
    x0, y0, x1, y1 = plan["core"]
    core_area = (x1 - x0) * (y1 - y0)
    width_ok = abs((x1 - x0) / LATTICE - round((x1 - x0) / LATTICE)) < 1e-6
    rows = round((y1 - y0) / ROW)
    check.item("core width on 1.728 um lattice", width_ok, f"{x1 - x0:.3f} um")
    check.item("core height even rows", abs((y1 - y0) - rows * ROW) < 1e-6 and rows % 2 == 0,
               f"{rows} rows")
    die_width = layout["die"][2] - layout["die"][0]
    check.item("die width on 1.728 um lattice",
               abs(die_width / LATTICE - round(die_width / LATTICE)) < 1e-6, f"{die_width:.3f} um")
    target_area = plan["synth_area_um2"] * TILE_GROWTH / TILE_UTILIZATION
    check.item("core sized for 62% target", abs(core_area - target_area) / target_area < 0.05,
               f"core {core_area:.0f} um2, synthesized {plan['synth_area_um2']:.0f} um2 x {TILE_GROWTH} / {TILE_UTILIZATION} = {target_area:.0f}")
    cell_area = 0.0
    unplaced = []
    for name, comp in comps.items():
        size = macros.get(comp["master"], {}).get("size")
        if size is None:
            check.item("cell sizes", None, f"no LEF size for {comp['master']}")
            return
        if comp["status"] == "UNPLACED":
            unplaced.append(name)
        if comp["master"].startswith(("FILLER", "DECAP")):
            continue
        cell_area += size[0] * size[1]
    utilization = cell_area / core_area
    check.item("every cell placed", not unplaced, f"{len(unplaced)} unplaced" if unplaced else f"{len(comps)} cells")
    check.item(f"utilization <= {100 * limit:.0f}%", utilization <= limit,
               f"{100 * utilization:.1f}% of the core ({cell_area:.0f} um2)")

    # pins
    die = layout["die"]
    middle = (die[0] + die[2]) / 2
    signal = {n: p for n, p in layout["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    moved = [n for n, p in signal.items()
             if n not in plan["pins"] or p["x"] is None
             or abs(p["x"] - plan["pins"][n]["x"]) > PIN_TOLERANCE]
    check.item("pins where the floorplan put them", not moved,
               f"{len(moved)} moved: {' '.join(moved[:4])}" if moved else f"{len(signal)} pins")
    wrong = []
    for name, pin in signal.items():
        if pin["x"] is None or pin["layer"] != "M5":
            wrong.append(name)
            continue
        north = abs(pin["y"] - die[3]) < 0.5
        south = abs(pin["y"] - die[1]) < 0.5
        if name.startswith("site_in_"):
            ok = north and pin["x"] < middle
        elif name.startswith("site_out_"):
            ok = north and pin["x"] > middle
        else:
            ok = south
        if not ok:
            wrong.append(name)
    check.item("stream pins north, others south, M5", not wrong,
               f"{len(wrong)} wrong: {' '.join(wrong[:4])}" if wrong else "inputs west half, outputs east half")
    clock = signal.get("clk")
    check.item("clk at the south centre", clock is not None and abs(clock["x"] - middle) < 0.1,
               f"x {clock['x']:.3f} um, centre {middle:.3f} um" if clock else "no clk pin")
    power = [n for n, p in layout["pins"].items() if p["use"] in ("POWER", "GROUND")]
    power_layers = {layout["pins"][n]["layer"] for n in power}
    check.item("supply pins on M6", bool(power) and power_layers == {"M6"},
               f"{' '.join(sorted(power))} on {' '.join(sorted(str(l) for l in power_layers))}")

    # unit zones
    outside = []
    for unit, box in plan.get("zones", {}).items():
        patterns = tuple(p.rstrip("*") for p in UNITS.get(unit, [f"u_{unit}*"]))
        members = [c for n, c in comps.items() if n.startswith(patterns) and c["x"] is not None]
        if not members:
            outside.append(f"{unit} (no cells)")
            continue
        cx = sum(c["x"] for c in members) / len(members)
        cy = sum(c["y"] for c in members) / len(members)
        if not (box[0] <= cx <= box[2] and box[1] <= cy <= box[3]):
            outside.append(f"{unit} ({cx:.0f}, {cy:.0f})")
    check.item("unit centroids inside their zones", not outside and bool(plan.get("zones")),
               f"outside: {' '.join(outside)}" if outside else f"{len(plan.get('zones', {}))} units")

    # scan
    chains, problems = trace_chains(layout, macros)
    scan_flops = {n for n, c in comps.items() if c["master"].startswith("SDF")}
    plain_flops = [n for n, c in comps.items() if c["master"].startswith("DFF")]
    stitched = [f for flops in chains.values() for f in flops]
    lengths = [len(chains[k]) for k in sorted(chains)]
    check.item("4 chains, end to end", len(chains) == TILE_CHAINS and not problems,
               "; ".join(problems[:3]) if problems else f"lengths {' '.join(map(str, lengths))}")
    check.item("every flop on one chain",
               not plain_flops and set(stitched) == scan_flops and len(stitched) == len(scan_flops),
               f"{len(stitched)} stitched of {len(scan_flops)} scan flops, {len(plain_flops)} plain flops")
    if lengths and min(lengths) > 0:
        spread = max(lengths) / min(lengths) - 1
        check.item("chain lengths balanced", spread <= CHAIN_SPREAD, f"spread {100 * spread:.2f}%")
    else:
        check.item("chain lengths balanced", None, "no chains traced")

    # flow settings
    check.item("signal layers M2 to M6", config.get("MIN_ROUTING_LAYER") == "M2"
               and config.get("MAX_ROUTING_LAYER") == "M6",
               f"{config.get('MIN_ROUTING_LAYER')} to {config.get('MAX_ROUTING_LAYER')}, M1 for cell pins")
    check.item("corners slow and fast", config.get("CORNERS") == "slow fast", config.get("CORNERS", "unset"))
    check.item("4 threads a run", config.get("NUM_CORES") == "4", config.get("NUM_CORES", "unset"))


# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------

def check_top(check, build, def_path):
    print("== nassa_dsl")
    plan_path = build / "nassa_dsl" / "flow" / "floorplan.json"
    lef_path = build / "nassa_tile" / "abstract" / "nassa_tile.lef"
    if def_path is None:
        def_path = pick_def(build, "nassa_dsl", ["place", "floorplan"])
    if def_path is None or not plan_path.exists() or not lef_path.exists():
        check.item("top layout", None, f"no placed DEF, floorplan.json or tile LEF under {build}")
        return
    print(f"     reading {def_path}")
    plan = json.loads(plan_path.read_text())
    layout = read_def(def_path)
    tile = read_lef([lef_path])["nassa_tile"]
    config = read_config(FLOW / "nassa_dsl" / "config.mk")
    die = layout["die"]
    middle_y = (die[1] + die[3]) / 2
    width, height = tile["size"]

    tiles = {n: c for n, c in layout["components"].items() if c["master"] == "nassa_tile"}
    check.item("tile count even, 12 to 16", len(tiles) % 2 == 0 and 12 <= len(tiles) <= 16,
               f"{len(tiles)} tiles")
    wrong = [n for n, c in tiles.items()
             if c["orient"] != ("N" if c["y"] > middle_y else "FS") or c["status"] not in ("FIXED", "FIRM", "PLACED")]
    check.item("north tiles R0, south tiles MX", not wrong and bool(tiles),
               f"wrong: {' '.join(wrong[:4])}" if wrong else "")

    gaps = []
    for north in (True, False):
        row = sorted((c["x"] for c in tiles.values() if (c["y"] > middle_y) == north))
        gaps += [b - a - width for a, b in zip(row, row[1:])]
    ok = bool(gaps) and max(gaps) <= CHANNEL_LIMIT and min(gaps) >= 0
    check.item("channels between tiles <= 10 um", ok,
               f"{min(gaps):.3f} to {max(gaps):.3f} um" if gaps else "no channels")

    # stream pins in line with tile pins
    by_index = {int(k): v for k, v in plan["tiles"].items()}
    misplaced = []
    for name, pin in layout["pins"].items():
        if not name.startswith(("site_in_", "site_out_")):
            continue
        base, _, rest = name.partition("[")
        bit = int(rest.rstrip("]")) if rest else 0
        width_bits = {"site_in_data": 128, "site_out_data": 64}.get(base, 1)
        index, inner = divmod(bit, width_bits)
        tile_pin = f"{base}[{inner}]" if width_bits > 1 else base
        inst = by_index.get(index, {}).get("inst")
        comp = tiles.get(inst)
        shapes = tile["pins"].get(tile_pin)
        if comp is None or not shapes or pin["x"] is None:
            misplaced.append(name)
            continue
        box = shapes[0][1]
        expected_x = comp["x"] + (box[0] + box[2]) / 2
        edge_y = die[3] if comp["orient"] == "N" else die[1]
        if abs(pin["x"] - expected_x) > PIN_TOLERANCE or abs(pin["y"] - edge_y) > 0.5 or pin["layer"] != "M5":
            misplaced.append(name)
    check.item("stream pins in line with tile pins", not misplaced,
               f"{len(misplaced)} off: {' '.join(misplaced[:4])}" if misplaced else "")
    west = [n for n, p in layout["pins"].items()
            if n.startswith(tuple(TOP_WEST)) and n not in ("site_flush",) and
            (p["x"] is None or abs(p["x"] - die[0]) > 0.5)]
    check.item("AHB, command, clock, reset, scan west", not west,
               f"{len(west)} elsewhere: {' '.join(west[:4])}" if west else "")

    check.item("signal layers M2 to M7", config.get("MAX_ROUTING_LAYER") == "M7",
               f"{config.get('MIN_ROUTING_LAYER')} to {config.get('MAX_ROUTING_LAYER')}")


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan check")
    parser.add_argument("--build", default="build")
    parser.add_argument("--level", action="append", choices=["tile", "top"])
    parser.add_argument("--tile-def", type=Path)
    parser.add_argument("--top-def", type=Path)
    parser.add_argument("--utilization", type=float, default=TILE_UTILIZATION,
                        help="most cell area over core area, fill left out")
    args = parser.parse_args()
    check = Check()
    build = Path(args.build)
    for level in args.level or ["tile", "top"]:
        try:
            if level == "tile":
                check_tile(check, build, args.tile_def, args.utilization)
            else:
                check_top(check, build, args.top_def)
        except (OSError, ValueError, KeyError, AttributeError, IndexError) as error:
            check.item(f"{level} check", None, f"{type(error).__name__}: {error}")
    print(f"{'FAIL' if check.failed else 'PASS'}  {check.failed} failed")
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
