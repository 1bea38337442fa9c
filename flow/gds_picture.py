#!/usr/bin/env python3
# ==============================================================================
# gds_picture.py : routed GDS as a PNG
# ==============================================================================

import argparse

import klayout.db as db
import klayout.lay as lay

# ASAP7 metal layers by GDS number, lower metals paler
METALS = [
    ("M1", 19, 0xc8c8e8),
    ("M2", 20, 0xa8c8f0),
    ("M3", 30, 0x90d890),
    ("M4", 40, 0xe8c070),
    ("M5", 50, 0xd08060),
    ("M6", 60, 0xb070c0),
    ("M7", 70, 0x6080d0),
    ("M8", 80, 0x40a0a0),
    ("M9", 90, 0x707070),
]

parser = argparse.ArgumentParser(description="PNG of a routed GDS")
parser.add_argument("gds")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=1600)
parser.add_argument("--top-metal", default="M9")
args = parser.parse_args()

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(args.gds, False)
layout = view.active_cellview().layout()
view.clear_layers()

# Upper metals are drawn hollow, so the tiles and the trunk stay visible.
names = [name for name, _, _ in METALS]
last = names.index(args.top_metal)
for name, number, color in METALS[:last + 1]:
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 0 if number < 80 else 1
    props.transparent = False
    props.name = name
    view.insert_layer(view.end_layers(), props)

view.max_hier()
box = view.active_cellview().cell.dbbox()
view.zoom_box(box)
height = max(1, int(args.width * box.height() / box.width()))
view.save_image(args.png, args.width, height)
print(f"picture: {args.png} {args.width} x {height}, top cell {view.active_cellview().cell.name}")
