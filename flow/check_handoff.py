#!/usr/bin/env python3
# ==============================================================================
# check_handoff.py : hand-off LEF and Liberty read as an integrator would
# ==============================================================================

import argparse
import fnmatch
import json
import re
import sys
import tomllib
from pathlib import Path

GRID = 0.001            # um, the database unit
AREA_TOLERANCE = 0.01   # um2, against the Liberty's rounding
CORNERS = ("SS", "FF")

# Bits of each top port that one tile, or one row of tiles, takes
STREAM_WIDTH = {"site_in_valid": 1, "site_in_data": 128, "site_in_ready": 1,
                "site_out_valid": 1, "site_out_data": 64, "site_out_ready": 1}
REQUEST_BITS = {"site_req_valid": 1, "site_req_ready": 1, "site_req_tile": 3, "site_req_site": 24}


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------
def read_lef(path, name):
    """Size, class, pins and obstructions of one macro."""
    macro = {"size": None, "class": None, "symmetry": None, "pins": {}, "obs": {}, "other": []}
    inside = False
    pin = None
    section = None
    layer = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#")[0].replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            inside = words[1] == name
            continue
        if not inside:
            continue
        if key == "END" and len(words) > 1 and words[1] == name:
            break
        if key == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "CLASS" and section is None:
            macro["class"] = " ".join(words[1:])
        elif key == "SYMMETRY":
            macro["symmetry"] = " ".join(words[1:])
        elif key == "PIN":
            pin = words[1]
            section = "pin"
            macro["pins"][pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
        elif key == "OBS":
            section = "obs"
        elif key == "DIRECTION" and section == "pin":
            macro["pins"][pin]["direction"] = words[1]
        elif key == "USE" and section == "pin":
            macro["pins"][pin]["use"] = words[1]
        elif key == "LAYER":
            layer = words[1]
        elif key in ("RECT", "POLYGON"):
            values = [float(word) for word in words[1:] if word != "MASK"]
            if words[1] == "MASK":
                values = values[1:]
            xs, ys = values[0::2], values[1::2]
            box = (min(xs), min(ys), max(xs), max(ys))
            if key == "POLYGON":
                macro["other"].append(f"line {number}: a polygon, taken as its bounding box")
            if section == "pin":
                macro["pins"][pin]["shapes"].append((layer, box))
            elif section == "obs":
                macro["obs"].setdefault(layer, []).append(box)
        elif key == "END" and section == "pin" and len(words) > 1 and words[1] == pin:
            section = None
            pin = None
        elif key == "END" and section == "obs" and len(words) == 1:
            section = None
    if macro["size"] is None:
        raise ValueError(f"no macro {name} with a SIZE in {path}")
    return macro


def covered(boxes, outline):
    """Share of the outline that the union of the boxes covers."""
    x0, y0, x1, y1 = outline
    clipped = [(max(a, x0), max(b, y0), min(c, x1), min(d, y1)) for a, b, c, d in boxes]
    clipped = [box for box in clipped if box[0] < box[2] and box[1] < box[3]]
    if not clipped:
        return 0.0
    xs = sorted({v for box in clipped for v in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in clipped if box[0] <= left and box[2] >= right)
        height = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                height += high - low
                top = high
            elif high > top:
                height += high - top
                top = high
        area += (right - left) * height
    return area / ((x1 - x0) * (y1 - y0))


def overhang(box, outline):
    """How far a box reaches beyond the outline, or how far inside it stays (negative)."""
    return max(outline[0] - box[0], outline[1] - box[1], box[2] - outline[2], box[3] - outline[3])


def side_of(box, width, height):
    sides = set()
    if box[0] <= GRID / 2:
        sides.add("west")
    if box[2] >= width - GRID / 2:
        sides.add("east")
    if box[1] <= GRID / 2:
        sides.add("south")
    if box[3] >= height - GRID / 2:
        sides.add("north")
    return sides


def gds_order(name):
    return tuple(int(number) for number in name.split("/"))


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------
TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    position = 0
    end = len(text.rstrip())
    while position < end:
        found = TOKEN.match(text, position)
        if not found or found.end() == position:
            raise ValueError(f"unreadable Liberty text at character {position}: {text[position:position + 40]!r}")
        position = found.end()
        yield found.group(1) or found.group(2) or found.group(3)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(word):
    return word[1:-1] if word.startswith('"') and word.endswith('"') else word


def read_liberty(path):
    stream = list(tokens(Path(path).read_text()))
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(stream):
        word = stream[index]
        if word == "}":
            stack.pop()
            if not stack:
                raise ValueError(f"unbalanced braces in {path}")
            index += 1
            continue
        if word == ";":
            index += 1
            continue
        following = stream[index + 1] if index + 1 < len(stream) else None
        if following == ":":
            value = []
            index += 2
            while index < len(stream) and stream[index] not in (";", "}") and \
                    not (index + 1 < len(stream) and stream[index + 1] in (":", "(") and value):
                value.append(stream[index])
                index += 1
            stack[-1].attrs.setdefault(word, []).append(unquote(" ".join(value)))
        elif following == "(":
            args = []
            index += 2
            while stream[index] != ")":
                if stream[index] != ",":
                    args.append(unquote(stream[index]))
                index += 1
            index += 1
            if index < len(stream) and stream[index] == "{":
                group = Group(word, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attrs.setdefault(word, []).append(args)
        else:
            raise ValueError(f"unexpected Liberty word {word!r} in {path}")
    if len(stack) != 1:
        raise ValueError(f"unclosed group in {path}")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ValueError(f"{len(libraries)} library groups in {path}")
    return libraries[0]


def first(group, name, default=None):
    values = group.attrs.get(name)
    return values[0] if values else default


def table_peak(timing):
    peak = None
    for kind in ("cell_rise", "cell_fall"):
        for table in timing.children(kind):
            for row in table.attrs.get("values", []):
                for cell in row:
                    for value in cell.split(","):
                        if value.strip():
                            number = float(value)
                            peak = number if peak is None else max(peak, number)
    return peak


def liberty_pins(cell):
    """Each pin of the cell, bus members included, with its direction and arcs."""
    pins = {}
    pg = {group.args[0]: first(group, "pg_type") for group in cell.children("pg_pin")}

    def add(group, bus_direction=None):
        name = group.args[0]
        arcs = []
        for timing in group.children("timing"):
            arcs.append({"related": first(timing, "related_pin", ""), "type": first(timing, "timing_type", "combinational"),
                         "peak": table_peak(timing)})
        pins[name] = {"direction": first(group, "direction", bus_direction), "arcs": arcs}

    for group in cell.children("pin"):
        add(group)
    for bus in cell.children("bus"):
        direction = first(bus, "direction")
        for group in bus.children("pin"):
            add(group, direction)
    return pins, pg


# ------------------------------------------------------------------------------
# Netlist and sign-off configuration
# ------------------------------------------------------------------------------
def unread_inputs(config):
    if not config:
        return []
    data = tomllib.loads(Path(config).read_text())
    names = []
    for entry in data.get("allow", []):
        if entry.get("what") == "unread_input":
            names += entry.get("names", [])
    return names


def netlist_uses(path, port):
    """Whether the netlist reads the port anywhere but in its declarations."""
    base, _, bit = port.partition("[")
    bit = bit.rstrip("]")
    text = Path(path).read_text()
    text = re.sub(r"^\s*(input|output|inout|wire)\b[^;]*;", "", text, flags=re.M)
    text = re.sub(r"\bmodule\b[^;]*;", "", text)
    for found in re.finditer(r"(?<![\w$\\])" + re.escape(base) + r"(?:\s*\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?(?![\w$])", text):
        if not bit or found.group(1) is None:
            return True
        low, high = sorted(int(value) for value in (found.group(1), found.group(2) or found.group(1)))
        if low <= int(bit) <= high:
            return True
    return False


def netlist_ports(path, design):
    """Port bits of the design's module, with their directions."""
    text = Path(path).read_text()
    found = re.search(r"\bmodule\s+" + re.escape(design) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not found:
        raise ValueError(f"no module {design} in {path}")
    ports = {}
    for declaration in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);",
                                   found.group(1), re.M):
        direction, high, low, names = declaration.groups()
        for name in (word.strip() for word in names.split(",")):
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
    return ports


def matches(name, patterns):
    """Name against port patterns, where a bus name covers its bits and brackets are plain."""
    base = name.split("[")[0]
    for pattern in patterns:
        plain = pattern.replace("[", "[[]")
        if fnmatch.fnmatchcase(name, plain) or fnmatch.fnmatchcase(base, plain):
            return True
    return False


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", action="append", required=True, metavar="CORNER=LIB")
    parser.add_argument("--floorplan", required=True, help="floorplan.json of the level")
    parser.add_argument("--blocked", nargs="+", required=True, help="routing layers the macro must block whole")
    parser.add_argument("--netlist", help="final netlist, to confirm the unread inputs")
    parser.add_argument("--config", help="sign-off configuration that lists the unread inputs")
    parser.add_argument("--tile-lef", help="the tile's LEF, for the top's stream pins")
    parser.add_argument("--gds", help="GDS of the level, for its top cell and extent")
    parser.add_argument("--gds-cell", action="append", default=[], help="cell the GDS must draw")
    parser.add_argument("--folder", help="hand-off folder, for its list of files")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"], help="modes with an SDC at each corner")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    failures = []

    def fail(reason, text):
        failures.append(reason)
        lines.append(f"FAIL {text}")

    def note(text):
        lines.append(f"note {text}")

    libs = dict(entry.split("=", 1) for entry in args.lib)
    inputs = [args.lef, args.floorplan] + list(libs.values())
    inputs += [path for path in (args.netlist, args.config, args.gds, args.tile_lef) if path]
    missing = [path for path in inputs if not Path(path).is_file()]
    missing += [args.folder] if args.folder and not Path(args.folder).is_dir() else []
    missing += [f"Liberty of {corner}" for corner in CORNERS if corner not in libs]
    if missing:
        text = "hand-off check: missing inputs\n" + "".join(f"  {path}\n" for path in missing) + "verdict FAIL inputs\n"
        Path(args.report).write_text(text)
        sys.exit(text)

    # Files of the folder
    if args.folder:
        wanted = {f"{args.design}.{kind}" for kind in ("gds", "lef", "v")}
        wanted |= {f"{args.design}_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")}
        wanted |= {f"{args.design}_{mode}_{corner}.sdc" for mode in args.modes for corner in CORNERS}
        present = {path.name for path in Path(args.folder).iterdir() if path.is_file()} - {"manifest.csv"}
        lines.append(f"folder {args.folder}: {len(wanted & present)} of {len(wanted)} hand-off files, "
                     f"{len(present - wanted)} others")
        if wanted - present:
            fail("files", f"missing from the folder: {' '.join(sorted(wanted - present))}")
        if present - wanted:
            fail("files", f"not a hand-off file: {' '.join(sorted(present - wanted))}")
        lines.append("")

    # LEF
    lines.append(f"LEF {args.lef}")
    try:
        macro = read_lef(args.lef, args.design)
    except (ValueError, IndexError) as error:
        fail("lef", f"unreadable LEF: {error}")
        macro = None
    plan = json.loads(Path(args.floorplan).read_text())
    width, height = plan["die"][2] - plan["die"][0], plan["die"][3] - plan["die"][1]
    lef_signals = {}
    if macro:
        lines.append(f"macro {args.design}, class {macro['class']}, size {macro['size'][0]} x {macro['size'][1]} um, "
                     f"{len(macro['pins'])} pins")
        if macro["class"] != "BLOCK":
            fail("lef", f"class {macro['class']}, not BLOCK")
        if abs(macro["size"][0] - width) > GRID / 2 or abs(macro["size"][1] - height) > GRID / 2:
            fail("size", f"size {macro['size']} against the floorplan's die {width} x {height}")
        if macro["symmetry"] is None:
            note("no SYMMETRY statement: the abstract allows no flipped or rotated placement by itself")
        for text in macro["other"]:
            note(text)
        lef_signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
        supplies = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
        for use in ("POWER", "GROUND"):
            own = [name for name, pin in supplies.items() if pin["use"] == use]
            if not own:
                fail("supply", f"no {use} pin")
            for name in own:
                layers = sorted({layer for layer, _ in supplies[name]["shapes"]})
                lines.append(f"supply pin {name} ({use}) on {' '.join(layers)}, {len(supplies[name]['shapes'])} shapes")

        # Pins against the floorplan
        planned = plan["pins"]
        absent = sorted(set(planned) - set(lef_signals))
        extra = sorted(set(lef_signals) - set(planned))
        if absent:
            fail("pins", f"{len(absent)} planned pins missing from the LEF: {' '.join(absent[:8])}")
        if extra:
            fail("pins", f"{len(extra)} LEF pins the floorplan does not place: {' '.join(extra[:8])}")
        counts = {}
        moved = []
        for name in sorted(set(planned) & set(lef_signals)):
            want = planned[name]
            shapes = lef_signals[name]["shapes"]
            if not shapes:
                moved.append(f"{name}: no shape")
                continue
            sides = set().union(*(side_of(box, width, height) for _, box in shapes))
            layers = {layer for layer, _ in shapes}
            layer, box = shapes[0]
            centre = (box[0] + box[2]) / 2 if want["edge"] in ("north", "south") else (box[1] + box[3]) / 2
            place = want.get("x", want.get("y"))
            if sides != {want["edge"]} or layers != {want["layer"]} or abs(centre - place) > GRID / 2:
                moved.append(f"{name}: {'/'.join(sorted(sides)) or 'inside'} on {'/'.join(sorted(layers))} "
                             f"at {centre:.3f}, planned {want['edge']} on {want['layer']} at {place:.3f}")
            counts.setdefault((want["edge"], want["layer"]), 0)
            counts[(want["edge"], want["layer"])] += 1
        for (edge, layer), count in sorted(counts.items()):
            lines.append(f"pins on the {edge:<5} edge, {layer}: {count}")
        if moved:
            fail("pins", f"{len(moved)} pins off their planned side, layer or place")
            lines += [f"  {text}" for text in moved[:20]]

        # Sides that the specification names
        for side, patterns in plan.get("sides", {}).items():
            wrong = [name for name in lef_signals if matches(name, patterns)
                     and side not in set().union(*(side_of(box, width, height) for _, box in lef_signals[name]["shapes"]))]
            unnamed = [name for name in lef_signals if name in planned and planned[name]["edge"] == side
                       and not matches(name, patterns)]
            lines.append(f"{side} edge: {len(wrong)} named pins elsewhere, {len(unnamed)} unnamed pins there "
                         f"({' '.join(patterns)})")
            if wrong or unnamed:
                fail("sides", f"{side} edge: {' '.join((wrong + unnamed)[:8])}")

        # Stream and request pins by tile row, streams in line with the tile's pins
        if args.tile_lef:
            tiles = plan["tiles"]
            columns = len(tiles) // 2
            tile = read_lef(args.tile_lef, plan["tile"]["name"])
            off = []
            checked = 0
            for name, pin in sorted(lef_signals.items()):
                base, _, bit = name.partition("[")
                bit = int(bit.rstrip("]")) if bit else 0
                if base in STREAM_WIDTH:
                    index, inner = divmod(bit, STREAM_WIDTH[base])
                    row = index // columns
                    inner_name = f"{base}[{inner}]" if STREAM_WIDTH[base] > 1 else base
                    shapes = tile["pins"].get(inner_name, {}).get("shapes")
                    if str(index) not in tiles or not shapes:
                        off.append(f"{name}: no tile {index} or tile pin {inner_name}")
                        continue
                    inline = tiles[str(index)]["x"] + (shapes[0][1][0] + shapes[0][1][2]) / 2
                elif base in REQUEST_BITS:
                    row = bit // REQUEST_BITS[base]
                    inline = None
                else:
                    continue
                checked += 1
                edge = "north" if row == 0 else "south"
                layer, box = pin["shapes"][0] if pin["shapes"] else (None, (0, 0, 0, 0))
                sides = side_of(box, width, height)
                centre = (box[0] + box[2]) / 2
                if sides != {edge} or layer != "M5" or (inline is not None and abs(centre - inline) > GRID / 2):
                    off.append(f"{name}: {'/'.join(sorted(sides)) or 'inside'} on {layer} at {centre:.3f}, "
                               f"wanted {edge} on M5" + (f" at {inline:.3f}" if inline is not None else ""))
            lines.append(f"stream and request pins by tile row: {checked} checked, {len(off)} off")
            if off or not checked:
                fail("rows", f"{len(off)} stream or request pins off their tile row or tile pin")
                lines += [f"  {text}" for text in off[:20]]

        # Obstructions
        outline = (0.0, 0.0, macro["size"][0], macro["size"][1])
        for layer in args.blocked:
            boxes = macro["obs"].get(layer, [])
            share = covered(boxes, outline)
            lines.append(f"OBS on {layer:<3} {len(boxes):5d} shapes, {share:8.4%} of the outline")
            if share < 1 - 1e-6:
                fail("obs", f"{layer} is not blocked over the whole outline ({share:.4%})")

        # Shapes beyond the outline
        beyond = {}
        for layer, boxes in sorted(macro["obs"].items()):
            distance = max(overhang(box, outline) for box in boxes)
            if distance > GRID / 2:
                beyond.setdefault(round(distance, 3), []).append(layer)
        for distance, layers in sorted(beyond.items()):
            fail("overhang", f"OBS reaches {distance:.3f} um beyond the outline on {' '.join(layers)}")
        sticking = {}
        for name, pin in macro["pins"].items():
            for layer, box in pin["shapes"]:
                distance = overhang(box, outline)
                if distance > GRID / 2:
                    sticking[name] = max(sticking.get(name, 0.0), distance)
        if sticking:
            fail("overhang", f"{len(sticking)} pins reach up to {max(sticking.values()):.3f} um beyond the outline: "
                             f"{' '.join(sorted(sticking)[:8])}")
        if not beyond and not sticking:
            lines.append("OBS and pins: no shape beyond the outline")
        under = sorted({layer for pin in macro["pins"].values() for layer, box in pin["shapes"]
                        if any(o[0] <= box[0] and o[1] <= box[1] and o[2] >= box[2] and o[3] >= box[3]
                               for o in macro["obs"].get(layer, []))})
        if under:
            note(f"pins lie inside the OBS of their own layer on {' '.join(under)}: "
                 "a router must reach them from their own shapes")

    # Netlist ports
    if args.netlist and lef_signals:
        try:
            ports = netlist_ports(args.netlist, args.design)
        except ValueError as error:
            fail("netlist", str(error))
            ports = {}
        lines.append(f"netlist {args.netlist}: {len(ports)} port bits")
        absent = sorted(set(lef_signals) - set(ports))
        extra = sorted(set(ports) - set(lef_signals))
        turned = sorted(name for name in set(ports) & set(lef_signals)
                        if ports[name] != (lef_signals[name]["direction"] or "").lower())
        if absent or extra or turned:
            fail("netlist", f"netlist ports differ from the LEF: {len(absent)} missing, {len(extra)} extra, "
                            f"{len(turned)} turned ({' '.join((absent + extra + turned)[:8])})")

    # GDS
    if args.gds and macro:
        lines.append("")
        lines.append(f"GDS {args.gds}")
        try:
            import klayout.db as kdb
            layout = kdb.Layout()
            layout.read(args.gds)
        except (ImportError, RuntimeError) as error:
            fail("gds", f"unreadable GDS: {error}")
            layout = None
        if layout:
            tops = [cell.name for cell in layout.top_cells()]
            empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
            lines.append(f"top cells {' '.join(tops)}, {layout.cells()} cells, {len(empty)} empty")
            if tops != [args.design]:
                fail("gds", f"top cells {' '.join(tops)}, not {args.design} alone")
            if empty:
                fail("gds", f"empty cells, a GDS left out of the merge: {' '.join(empty[:8])}")
            for name in args.gds_cell:
                if not layout.has_cell(name) or layout.cell(name).is_empty():
                    fail("gds", f"no drawn cell {name}")
            if tops:
                box = layout.top_cells()[0].dbbox()
                lines.append(f"drawn extent {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um")
                if box.left > GRID / 2 or box.bottom > GRID / 2 or box.right < macro["size"][0] - GRID / 2 \
                        or box.top < macro["size"][1] - GRID / 2:
                    fail("gds", "the drawing does not reach the LEF outline")
                outline = (0.0, 0.0, macro["size"][0], macro["size"][1])
                distance = overhang((box.left, box.bottom, box.right, box.top), outline)
                if distance > GRID / 2:
                    layers = []
                    for index in layout.layer_indexes():
                        extent = layout.top_cells()[0].dbbox_per_layer(index)
                        if not extent.empty() and \
                                overhang((extent.left, extent.bottom, extent.right, extent.top), outline) > GRID / 2:
                            info = layout.get_info(index)
                            layers.append(f"{info.layer}/{info.datatype}")
                    fail("overhang", f"the drawing reaches {distance:.3f} um beyond the LEF outline on "
                                     f"{len(layers)} GDS layers: {' '.join(sorted(layers, key=gds_order))}")

    # Liberty at each corner
    unread = unread_inputs(args.config)
    corner_pins = {}
    for corner in CORNERS:
        path = libs[corner]
        lines.append("")
        lines.append(f"Liberty {corner} {path}")
        try:
            library = read_liberty(path)
        except (ValueError, IndexError) as error:
            fail("liberty", f"{corner}: unreadable: {error}")
            continue
        cells = [cell for cell in library.children("cell") if cell.args and cell.args[0] == args.design]
        if len(cells) != 1:
            fail("liberty", f"{corner}: {len(cells)} cells named {args.design}")
            continue
        pins, pg = liberty_pins(cells[0])
        corner_pins[corner] = pins
        lines.append(f"library {library.args[0]}, nom_voltage {first(library, 'nom_voltage')}, "
                     f"nom_temperature {first(library, 'nom_temperature')}, {len(pins)} pins, "
                     f"pg_pins {' '.join(sorted(pg)) or 'none'}")
        try:
            area = float(first(cells[0], "area"))
        except (TypeError, ValueError):
            area = None
        if area is None:
            fail("area", f"{corner}: the cell has no area")
        elif macro:
            footprint = macro["size"][0] * macro["size"][1]
            if abs(area - footprint) > AREA_TOLERANCE:
                fail("area", f"{corner}: Liberty area {area:,.3f} um2, not the outline's {footprint:,.3f} um2")
            else:
                lines.append(f"{corner}: area {area:,.3f} um2, the outline's")
        signals = {name: pin for name, pin in pins.items() if name not in ("VDD", "VSS") and name not in pg}
        if lef_signals:
            absent = sorted(set(lef_signals) - set(signals))
            extra = sorted(set(signals) - set(lef_signals))
            if absent:
                fail("liberty", f"{corner}: {len(absent)} LEF pins missing: {' '.join(absent[:8])}")
            if extra:
                fail("liberty", f"{corner}: {len(extra)} pins not in the LEF: {' '.join(extra[:8])}")
            turned = [name for name in set(lef_signals) & set(signals)
                      if (lef_signals[name]["direction"] or "").lower() != (signals[name]["direction"] or "").lower()]
            if turned:
                fail("liberty", f"{corner}: direction differs from the LEF on {' '.join(sorted(turned)[:8])}")
        related = {arc["related"] for pin in signals.values() for arc in pin["arcs"]}
        clocks = sorted(name for name in signals if name in related and signals[name]["direction"] == "input"
                        and any(arc["type"] in ("min_pulse_width", "minimum_period") for arc in signals[name]["arcs"]))
        lines.append(f"clock pins: {' '.join(clocks) or 'none'}")
        kinds = {}
        bare = []
        for name, pin in sorted(signals.items()):
            if not pin["arcs"] and name not in related:
                bare.append(name)
            for arc in pin["arcs"]:
                kinds[arc["type"]] = kinds.get(arc["type"], 0) + 1
        lines.append("arcs: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
        listed = [name for name in bare if matches(name, unread)]
        unlisted = [name for name in bare if name not in listed]
        if unlisted:
            fail("arcs", f"{corner}: {len(unlisted)} ports without an arc: {' '.join(unlisted[:12])}")
        if listed:
            note(f"{corner}: {len(listed)} inputs without an arc, listed as unread: {' '.join(listed)}")
            for name in listed:
                if signals[name]["direction"] != "input":
                    fail("arcs", f"{corner}: {name} is listed as an unread input but is an {signals[name]['direction']}")
                elif args.netlist and netlist_uses(args.netlist, name):
                    fail("arcs", f"{corner}: {name} is listed as unread, but the netlist reads it")
        stale = [name for name in signals if matches(name, unread) and name not in bare]
        if stale:
            fail("arcs", f"{corner}: listed as unread but timed: {' '.join(sorted(stale)[:8])}")

    # The corners against each other
    if set(corner_pins) == set(CORNERS):
        slow, fast = corner_pins["SS"], corner_pins["FF"]
        lines.append("")
        differ = [name for name in set(slow) & set(fast)
                  if sorted((arc["related"], arc["type"]) for arc in slow[name]["arcs"])
                  != sorted((arc["related"], arc["type"]) for arc in fast[name]["arcs"])]
        if set(slow) != set(fast) or differ:
            fail("corners", f"SS and FF differ in pins or arcs: {' '.join(sorted(differ)[:8])}")
        ratios = []
        slower = []
        for name in sorted(set(slow) & set(fast)):
            peaks = {}
            for corner, pins in (("SS", slow), ("FF", fast)):
                values = [arc["peak"] for arc in pins[name]["arcs"]
                          if arc["type"] in ("rising_edge", "falling_edge") and arc["peak"] is not None]
                peaks[corner] = max(values) if values else None
            if peaks["SS"] is None or peaks["FF"] is None:
                continue
            ratios.append(peaks["FF"] / peaks["SS"])
            if peaks["FF"] >= peaks["SS"]:
                slower.append(name)
        if not ratios:
            fail("corners", "no clock-to-output arc to compare")
        else:
            ratios.sort()
            lines.append(f"clock-to-output, FF over SS: {len(ratios)} outputs, ratio {ratios[0]:.2f} to "
                         f"{ratios[-1]:.2f}, median {ratios[len(ratios) // 2]:.2f}")
        if slower:
            fail("corners", f"FF clock-to-output is not below SS on {len(slower)} outputs: {' '.join(slower[:8])}")

    reasons = sorted(set(failures))
    lines.append("")
    lines.append(f"verdict {'FAIL ' + ' '.join(reasons) if reasons else 'PASS'}")
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if reasons else 0)


if __name__ == "__main__":
    main()
