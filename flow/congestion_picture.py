#!/usr/bin/env python3
# ==============================================================================
# congestion_picture.py : global route congestion map as a PNG
# ==============================================================================

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy as np
import klayout.db as db
import klayout.lay as lay

BANDS = [
    ("under 50%", 0.50,   0xe4efe0),
    ("50-70%",    0.70,   0x9fd38a),
    ("70-85%",    0.85,   0xf2d04b),
    ("85-100%",   1.00,   0xf08a24),
    ("over 100%", np.inf, 0xd62020),
]
MACRO_COLOR = 0x203080
TEXT_COLOR = 0x202020
EDGE_COLOR = 0x606060

# DEF orientation as a KLayout rotation code
ORIENTATIONS = {"N": 0, "W": 1, "S": 2, "E": 3, "FS": 4, "FE": 5, "FN": 6, "FW": 7}


class InputError(Exception):
    pass


def need(match, what, path):
    if not match:
        raise InputError(f"{path}: no {what}")
    return match


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def read_directions(path):
    text = Path(path).read_text()
    directions = {}
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
        if re.search(r"TYPE ROUTING", body):
            direction = need(re.search(r"DIRECTION (HORIZONTAL|VERTICAL)", body),
                             f"direction of {name}", path).group(1)
            directions[name] = direction[0]
    need(directions, "routing layers", path)
    return directions


def read_def(path, macro):
    head = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                head.append(line)
                break
            head.append(line)
        components = []
        for line in handle:
            if line.startswith("END COMPONENTS"):
                break
            components.append(line)
        else:
            raise InputError(f"{path}: no END COMPONENTS")
    text = "".join(head)

    scale = int(need(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M), "UNITS", path).group(1))
    die = [int(v) for v in need(re.search(
        r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M), "DIEAREA", path).groups()]

    tracks = defaultdict(list)
    for axis, start, count, step, layer in re.findall(
            r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text, re.M):
        tracks[(layer, axis)].append((int(start), int(count), int(step)))
    need(tracks, "TRACKS", path)

    grid = {axis: (int(start), int(step)) for axis, start, _, step in re.findall(
        r"^GCELLGRID ([XY]) (-?\d+) DO (\d+) STEP (\d+) ;", text, re.M)}

    macros = []
    if macro:
        pattern = re.compile(r"^\s*- (\S+) " + re.escape(macro) +
                             r" .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)")
        for line in components:
            found = pattern.match(line)
            if found:
                name, x, y, orient = found.groups()
                if orient not in ORIENTATIONS:
                    raise InputError(f"{path}: {name} has orientation {orient}")
                macros.append((name, int(x), int(y), orient))
        need(macros, f"components of {macro}", path)
    return scale, die, tracks, grid, macros


def read_macro_lef(path, macro, scale):
    text = Path(path).read_text()
    body = need(re.search(r"^MACRO " + re.escape(macro) + r"\s*\n(.*?)^END " + re.escape(macro),
                          text, re.S | re.M), f"MACRO {macro}", path).group(1)
    width, height = need(re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body), "SIZE", path).groups()
    size = (round(float(width) * scale), round(float(height) * scale))
    obstructions = defaultdict(list)
    obs = need(re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", body, re.S | re.M), "OBS", path).group(1)
    layer = None
    for line in obs.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer and len(words) == 6:
            x0, y0, x1, y1 = (round(float(v) * scale) for v in words[1:5])
            obstructions[layer].append(db.Box(x0, y0, x1, y1))
        else:
            raise InputError(f"{path}: OBS line not understood: {line.strip()}")
    return size, obstructions


def read_guides(path, layers):
    # Boxes per net; a truncated file ends inside a net and is refused.
    nets = []
    current = None
    state = "name"
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if state == "name" and len(words) == 1 and words[0] not in "()":
                current = []
                state = "open"
            elif state == "open" and words == ["("]:
                state = "boxes"
            elif state == "boxes" and words == [")"]:
                nets.append(current)
                state = "name"
            elif state == "boxes" and len(words) == 5 and words[4] in layers:
                try:
                    current.append((*(int(v) for v in words[:4]), words[4]))
                except ValueError:
                    raise InputError(f"{path}:{number}: box not understood: {line.strip()}")
            else:
                raise InputError(f"{path}:{number}: line not understood: {line.strip()}")
    if state != "name":
        raise InputError(f"{path}: ends inside a net")
    if not nets:
        raise InputError(f"{path}: no nets")
    return nets


# ------------------------------------------------------------------------------
# Grid and capacity
# ------------------------------------------------------------------------------

def grid_lines(low, high, grid, axis, nets):
    if axis in grid:
        origin, step = grid[axis]
    else:
        edges = sorted({box[0 if axis == "X" else 1] for net in nets for box in net})
        step = int(np.bincount(np.diff(edges)).argmax())
        origin = low
    lines = list(range(origin, high, step))
    if lines[0] != low:
        lines.insert(0, low)
    # The last gcell takes the remainder up to the die edge, as the router's does.
    if high - lines[-1] < step and len(lines) > 1:
        lines.pop()
    return np.array(lines + [high])


def track_positions(patterns):
    positions = [start + i * step for start, count, step in patterns for i in range(count)]
    return np.unique(positions)


def track_capacity(layer, direction, tracks, xs, ys, path):
    axis = "Y" if direction == "H" else "X"
    patterns = tracks.get((layer, axis))
    if not patterns:
        raise InputError(f"{path}: no TRACKS {axis} for {layer}")
    positions = track_positions(patterns)
    lines = ys if direction == "H" else xs
    counts = np.histogram(positions, bins=lines)[0].astype(float)
    if direction == "H":
        return np.tile(counts, (len(xs) - 1, 1))
    return np.tile(counts[:, None], (1, len(ys) - 1))


def overlap(lines, low, high):
    return np.clip(np.minimum(lines[1:], high) - np.maximum(lines[:-1], low), 0, None)


def blocked_fraction(region, xs, ys):
    area = np.outer(np.diff(xs), np.diff(ys)).astype(float)
    blocked = np.zeros_like(area)
    for polygon in region.each():
        for part in polygon.decompose_trapezoids():
            box = part.bbox()
            if part.area() != box.area():
                raise InputError("macro obstruction is not rectilinear")
            blocked += np.outer(overlap(xs, box.left, box.right), overlap(ys, box.bottom, box.top))
    return np.clip(blocked / area, 0.0, 1.0)


def place_macros(macros, size, obstructions):
    outlines = []
    blocked = defaultdict(db.Region)
    for _, x, y, orient in macros:
        rotation = db.Trans(ORIENTATIONS[orient], False, 0, 0)
        moved = db.Box(0, 0, *size).transformed(rotation)
        trans = db.Trans(x - moved.left, y - moved.bottom) * rotation
        outlines.append(db.Box(0, 0, *size).transformed(trans))
        for layer, boxes in obstructions.items():
            for box in boxes:
                blocked[layer].insert(box.transformed(trans))
    return outlines, {layer: region.merged() for layer, region in blocked.items()}


# ------------------------------------------------------------------------------
# Demand
# ------------------------------------------------------------------------------

def guide_demand(nets, layers, xs, ys, die):
    demand = {layer: np.zeros((len(xs) - 1, len(ys) - 1), dtype=np.int32) for layer in layers}
    for net in nets:
        cells = defaultdict(set)
        for x0, y0, x1, y1, layer in net:
            if x0 < die[0] or y0 < die[1] or x1 > die[2] or y1 > die[3] or x1 <= x0 or y1 <= y0:
                raise InputError(f"guide box {x0} {y0} {x1} {y1} {layer} outside the die")
            if layer not in demand:
                continue
            i0, i1 = np.searchsorted(xs, x0, "right") - 1, np.searchsorted(xs, x1, "left")
            j0, j1 = np.searchsorted(ys, y0, "right") - 1, np.searchsorted(ys, y1, "left")
            cells[layer].update((i, j) for i in range(i0, i1) for j in range(j0, j1))
        for layer, found in cells.items():
            index = np.array(list(found))
            np.add.at(demand[layer], (index[:, 0], index[:, 1]), 1)
    return demand


def usage_of(demand, capacity):
    with np.errstate(divide="ignore", invalid="ignore"):
        usage = np.where(capacity > 0, demand / np.where(capacity > 0, capacity, 1),
                         np.where(demand > 0, np.inf, 0.0))
    return usage


# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

def draw(path, width, die, xs, ys, usage, outlines, caption, scale):
    layout = db.Layout()
    layout.dbu = 1.0 / scale
    top = layout.create_cell("CONGESTION")
    band_layers = [layout.layer(100 + index, 0) for index in range(len(BANDS))]
    macro_layer = layout.layer(200, 0)
    edge_layer = layout.layer(201, 0)
    text_layer = layout.layer(202, 0)

    lower = 0.0
    for index, (_, upper, _) in enumerate(BANDS):
        region = db.Region()
        for i, j in zip(*np.nonzero((usage >= lower) & (usage < upper) if index else usage < upper)):
            region.insert(db.Box(int(xs[i]), int(ys[j]), int(xs[i + 1]), int(ys[j + 1])))
        top.shapes(band_layers[index]).insert(region.merged())
        lower = upper
    for box in outlines:
        top.shapes(macro_layer).insert(box)
    top.shapes(edge_layer).insert(db.Box(*die))

    # legend and caption below the die
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    glyph = max(die_width, die_height) // 40
    generator = db.TextGenerator.default_generator()
    keys = [(label, band_layers[index]) for index, (label, _, _) in enumerate(BANDS)]
    if outlines:
        keys.append(("macro", macro_layer))
    row = die[1] - 2 * glyph
    x = die[0]
    for label, layer in keys:
        text = generator.text(label, layout.dbu, glyph * layout.dbu)
        if x + 3 * glyph // 2 + text.bbox().width() > die[2]:
            x = die[0]
            row -= 2 * glyph
        top.shapes(layer).insert(db.Box(x, row - glyph, x + glyph, row))
        top.shapes(edge_layer).insert(db.Box(x, row - glyph, x + glyph, row))
        top.shapes(text_layer).insert(text.moved(x + 3 * glyph // 2, row - glyph))
        x += 3 * glyph // 2 + text.bbox().width() + 2 * glyph
    caption_row = row - 3 * glyph
    for line in caption:
        text = generator.text(line, layout.dbu, glyph * 0.8 * layout.dbu).moved(die[0], caption_row)
        top.shapes(text_layer).insert(text)
        caption_row -= 3 * glyph // 2

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.create_layout(True)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell = view.active_cellview().layout().top_cell()

    def show(layer_index, color, fill=True, frame=None, width=1):
        props = lay.LayerPropertiesNode()
        props.source = f"{layout.get_info(layer_index).layer}/0@1"
        props.fill_color = color
        props.frame_color = color if frame is None else frame
        props.dither_pattern = 0 if fill else 1
        props.width = width
        props.transparent = False
        view.insert_layer(view.end_layers(), props)

    # Layers listed later are drawn over earlier ones.
    for index, (_, _, color) in enumerate(BANDS):
        show(band_layers[index], color)
    show(edge_layer, EDGE_COLOR, fill=False)
    show(macro_layer, MACRO_COLOR, fill=False, width=2)
    show(text_layer, TEXT_COLOR)

    margin = glyph
    frame = db.Box(die[0] - margin, caption_row, die[2] + margin, die[3] + margin)
    view.max_hier()
    view.zoom_box(db.DBox(frame.left / scale, frame.bottom / scale, frame.right / scale, frame.top / scale))
    height = max(1, int(width * frame.height() / frame.width()))
    view.save_image(path, width, height)
    return height


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Congestion map of a global route")
    parser.add_argument("guide")
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--layers", required=True, help="routing layers, comma separated")
    parser.add_argument("--macro", help="master whose instances are outlined")
    parser.add_argument("--macro-lef")
    parser.add_argument("--measure", choices=["worst", "combined"], default="worst")
    parser.add_argument("--name")
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    directions = read_directions(args.tech_lef)
    routing = args.layers.split(",")
    for layer in routing:
        if layer not in directions:
            raise InputError(f"{args.tech_lef}: {layer} is no routing layer")
    scale, die, tracks, grid, macros = read_def(args.def_file, args.macro)
    nets = read_guides(args.guide, set(directions))

    xs = grid_lines(die[0], die[2], grid, "X", nets)
    ys = grid_lines(die[1], die[3], grid, "Y", nets)
    capacity = {layer: track_capacity(layer, directions[layer], tracks, xs, ys, args.def_file)
                for layer in routing}

    outlines = []
    if args.macro:
        if not args.macro_lef:
            raise InputError("--macro needs --macro-lef")
        size, obstructions = read_macro_lef(args.macro_lef, args.macro, scale)
        outlines, blocked = place_macros(macros, size, obstructions)
        for layer in routing:
            if layer in blocked:
                capacity[layer] *= 1.0 - blocked_fraction(blocked[layer], xs, ys)

    demand = guide_demand(nets, routing, xs, ys, die)

    # usage per gcell
    if args.measure == "worst":
        per_layer = np.stack([usage_of(demand[layer], capacity[layer]) for layer in routing])
        usage = per_layer.max(axis=0)
        hot_layer = [routing[k] for k in per_layer.argmax(axis=0).ravel()]
        label = "worst routing layer"
    else:
        groups = {d: [layer for layer in routing if directions[layer] == d] for d in "HV"}
        per_direction = np.stack([usage_of(sum(demand[layer] for layer in groups[d]),
                                           sum(capacity[layer] for layer in groups[d]))
                                  for d in "HV" if groups[d]])
        usage = per_direction.max(axis=0)
        hot_layer = [("H", "V")[k] for k in per_direction.argmax(axis=0).ravel()]
        label = "horizontal or vertical layers combined, the higher"

    name = args.name or Path(args.def_file).stem
    flat = int(np.argmax(usage))
    i, j = np.unravel_index(flat, usage.shape)
    centre = ((xs[i] + xs[i + 1]) / 2 / scale, (ys[j] + ys[j + 1]) / 2 / scale)
    above85 = 100.0 * np.mean(usage > 0.85)
    above100 = 100.0 * np.mean(usage > 1.0)
    peak = "no capacity" if np.isinf(usage[i, j]) else f"{100 * usage[i, j]:.0f}%"
    step = (xs[1] - xs[0]) / scale
    totals = "  ".join(f"{layer} {100 * demand[layer].sum() / capacity[layer].sum():.1f}%"
                       for layer in routing)

    caption = [f"{name}: guide demand per gcell against DEF tracks, {label}",
               f"max {peak}, {above85:.1f}% of gcells above 85%, {above100:.1f}% above 100%"]
    if args.macro:
        caption.append(f"capacity over {args.macro} less its LEF OBS per layer")
    height = draw(args.png, args.width, die, xs, ys, usage, outlines, caption, scale)

    where = hot_layer[flat]
    if where in demand:
        where += f" {demand[where][i, j]} nets on {capacity[where][i, j]:.0f} tracks"
    print(f"congestion {name}: {label}: max {peak} ({where}) at ({centre[0]:.2f}, {centre[1]:.2f}) um, "
          f"{above85:.1f}% of {usage.size} gcells above 85%, {above100:.1f}% above 100%")
    print(f"congestion {name}: demand / tracks per layer: {totals} ({len(xs) - 1} x {len(ys) - 1} gcells of {step:.2f} um)")
    print(f"picture: {args.png} {args.width} x {height}")


if __name__ == "__main__":
    try:
        main()
    except (InputError, OSError) as error:
        print(f"congestion_picture: {error}", file=sys.stderr)
        sys.exit(1)
