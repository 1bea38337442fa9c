#!/usr/bin/env python3
# ==============================================================================
# check_vt.py : SLVT share of each tile and of the design
# ==============================================================================

import argparse
import re
import sys

# Cells that hold no logic of the design
NOT_COUNTED = re.compile(r"^(TAPCELL|FILLER|DECAP|FILL)")
SLVT = re.compile(r"_ASAP7_75t_SL$")


def count_cells(def_path):
    """Counted cells and SLVT cells of a DEF, and its macro instances."""
    cells = 0
    slvt = 0
    macros = {}
    in_components = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components or not line.lstrip().startswith("- "):
                continue
            fields = line.split()
            master = fields[2]
            if "_ASAP7_75t_" not in master:
                macros[master] = macros.get(master, 0) + 1
                continue
            if NOT_COUNTED.match(master):
                continue
            cells += 1
            if SLVT.search(master):
                slvt += 1
    if not in_components:
        sys.exit(f"check_vt: no COMPONENTS section in {def_path}")
    return cells, slvt, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--top-def")
    parser.add_argument("--tile-master", default="nassa_tile")
    parser.add_argument("--limit", type=float, default=0.32)
    args = parser.parse_args()

    failures = 0
    tile_cells, tile_slvt, _ = count_cells(args.tile_def)
    if tile_cells == 0:
        sys.exit("check_vt: the tile has no counted cells")
    share = tile_slvt / tile_cells
    verdict = "PASS" if share <= args.limit else "FAIL"
    failures += verdict == "FAIL"
    print(f"{verdict}  SLVT share of the tile    {share:6.1%}  ({tile_slvt} of {tile_cells} cells, limit {args.limit:.0%})")

    if args.top_def:
        top_cells, top_slvt, macros = count_cells(args.top_def)
        tiles = macros.get(args.tile_master, 0)
        if tiles == 0:
            sys.exit(f"check_vt: no {args.tile_master} instance in {args.top_def}")
        cells = top_cells + tiles * tile_cells
        slvt = top_slvt + tiles * tile_slvt
        share = slvt / cells
        verdict = "PASS" if share <= args.limit else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict}  SLVT share of the design  {share:6.1%}  ({slvt} of {cells} cells, {tiles} tiles, limit {args.limit:.0%})")

    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
