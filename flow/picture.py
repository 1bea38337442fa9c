#!/usr/bin/env python3
# ==============================================================================
# picture.py : placed layout as a small PNG
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent))
from floorplan import read_lef_sizes  # noqa: E402

# Cells are drawn by unit, so the data path of the tile can be followed.
GROUPS = [
    ("u_input",        0x1f77b4),
    ("u_unpack",       0x17becf),
    ("u_operands",     0x2ca02c),
    ("u_lane",         0xbcbd22),
    ("g_lane",         0xbcbd22),
    ("u_accumulators", 0xff7f0e),
    ("u_renormalizer", 0xd62728),
    ("u_output",       0x9467bd),
    ("u_sequencer",    0x8c564b),
    ("scan_chain",     0x000000),
    ("",               0xb0b0b0),
]
MACRO_COLOR = 0x4060a0
PIN_COLOR = 0xe00000
EDGE_COLOR = 0x303030

parser = argparse.ArgumentParser(description="PNG of a placed DEF")
parser.add_argument("def_file")
parser.add_argument("png")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--width", type=int, default=800)
args = parser.parse_args()

sizes = read_lef_sizes(args.lef)
text = Path(args.def_file).read_text()
scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

# DEF
die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
cells = re.findall(r"- (\S+) (\S+)(?: \+ \w+ \S+)* \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", components)
pins_text = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
pins = []
if pins_text:
    for block in pins_text.group(1).split(";\n"):
        rect = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", block)
        if rect and place and not re.search(r"USE (POWER|GROUND)", block):
            pins.append(([int(v) for v in rect.groups()], [int(v) for v in place.groups()[:2]]))

# layout
layout = db.Layout()
layout.dbu = 1.0 / scale
top = layout.create_cell("PICTURE")
layers = {}
for index, (prefix, _) in enumerate(GROUPS):
    layers[prefix] = layout.layer(100 + index, 0)
macro_layer = layout.layer(200, 0)
pin_layer = layout.layer(201, 0)
edge_layer = layout.layer(202, 0)

top.shapes(edge_layer).insert(db.Box(*die))
for name, master, x, y, orient in cells:
    width, height = sizes.get(master, (0.0, 0.0))
    width, height = int(width * scale), int(height * scale)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(int(x), int(y), int(x) + width, int(y) + height)
    if master not in sizes or width > 20 * scale:
        top.shapes(macro_layer).insert(box)
        continue
    group = next(p for p, _ in GROUPS if name.startswith(p))
    top.shapes(layers[group]).insert(box)
for (x0, y0, x1, y1), (x, y) in pins:
    grow = scale // 5
    top.shapes(pin_layer).insert(db.Box(x + x0 - grow, y + y0 - grow, x + x1 + grow, y + y1 + grow))

# view
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()

def show(layer_index, color, fill=True):
    props = lay.LayerPropertiesNode()
    props.source = f"{layout.get_info(layer_index).layer}/0@1"
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 0 if fill else 1
    props.transparent = False
    view.insert_layer(view.end_layers(), props)

show(macro_layer, MACRO_COLOR, fill=False)
for prefix, color in reversed(GROUPS):
    show(layers[prefix], color)
show(pin_layer, PIN_COLOR)
show(edge_layer, EDGE_COLOR, fill=False)

view.max_hier()
view.zoom_box(db.DBox(die[0] / scale, die[1] / scale, die[2] / scale, die[3] / scale))
height = max(1, int(args.width * (die[3] - die[1]) / (die[2] - die[0])))
view.save_image(args.png, args.width, height)
print(f"picture: {args.png} {args.width} x {height}, {len(cells)} components, {len(pins)} pins")
