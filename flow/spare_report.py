#!/usr/bin/env python3
# ==============================================================================
# spare_report.py : spare cells of a routed level, and their reach at the top
# ==============================================================================
"""Counts the spare cells of a routed DEF by kind, with their area, and for
the top gives each control-region unit's distance to its nearest spare flop
and nearest spare gate in each clock domain (specification, section 13.2).
A spare cell is an instance named spare_*; its cluster's domain is that of
its flops' clock net. A unit's place is the mean of its registers' places,
and distances are Manhattan, in um, to the cell's origin. With --used, the
cells that an ECO took are left out of the counts of cells left."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

ASAP7_LEF = Path("/opt/orfs/flow/platforms/asap7/lef")
UNITS = ["u_ahb_regs", "u_cdc", "u_command", "u_config", "u_credits", "u_reset", "u_sequencer"]
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|LOCKED) \( (-?\d+) (-?\d+) \)")


def cell_areas():
    areas = {}
    for path in sorted(ASAP7_LEF.glob("asap7sc7p5t_28_*_1x_*.lef")):
        macro = None
        for line in path.read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                areas[macro] = float(words[1]) * float(words[3])
                macro = None
    if not areas:
        sys.exit(f"spare_report: no cell LEF under {ASAP7_LEF}")
    return areas


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    comps = {}
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for line in section.splitlines():
        match = COMPONENT.match(line)
        if match:
            name, master, x, y = match.groups()
            comps[name.replace("\\", "")] = (master, int(x) / units, int(y) / units)
    clock_of = {}
    nets = text[text.index("\nNETS"):text.index("\nEND NETS")]
    for entry in nets.split("\n    - ")[1:]:
        head = entry.split("+")[0]
        name = head.split()[0].replace("\\", "")
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head):
            if pin == "CLK" and inst.startswith("spare_"):
                clock_of[inst] = name
    return comps, clock_of


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["nassa_tile", "nassa_dsl"])
    parser.add_argument("def_path")
    parser.add_argument("--cells", type=int, help="the level's cells but fill, decap and taps, for the share")
    parser.add_argument("--used", help="ECO record listing the spare cells used")
    parser.add_argument("--min-share", type=float, help="fail under this share of the level's cells, in %%")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    areas = cell_areas()
    comps, clock_of = read_def(args.def_path)
    used = set()
    if args.used:
        used = set(re.findall(r"^\s+(spare_\S+) ", Path(args.used).read_text(), re.M))
    spares = {n: c for n, c in comps.items() if n.startswith("spare_") and "_tie_" not in n}
    ties = [n for n in comps if n.startswith("spare_") and "_tie_" in n]
    if not spares:
        sys.exit(f"spare_report: no spare cell in {args.def_path}")
    if not args.cells:
        args.cells = sum(1 for c in comps.values() if not c[0].startswith(("FILLER", "DECAP", "TAPCELL")))

    lines = [f"spare cells of {args.level}, {args.def_path}"]
    kinds = Counter(re.sub(r"_ASAP7.*", "", c[0]) for c in spares.values())
    left = Counter(re.sub(r"_ASAP7.*", "", c[0]) for n, c in spares.items() if n not in used)
    area = sum(areas[c[0]] for c in spares.values())
    clusters = sorted({re.sub(r"_[a-z0-9]+_\d+$", "", n) for n in spares})
    lines.append(f"clusters {len(clusters)}, spare cells {len(spares)}, area {area:.2f} um2, ties {len(ties)}")
    lines.append(f"share of the level's {args.cells} cells: {100 * len(spares) / args.cells:.2f} %")
    lines.append(f"{'cell':<12} {'placed':>6} {'used':>5} {'left':>5}")
    for kind in sorted(kinds):
        lines.append(f"{kind:<12} {kinds[kind]:>6} {kinds[kind] - left[kind]:>5} {left[kind]:>5}")

    if args.level == "nassa_dsl":
        domain = {}
        for cluster in clusters:
            # Leaves of one tree count as its root's net
            nets = {re.sub(r"^clknet_(leaf_)?\d+_", "", clock_of.get(n) or "")
                    for n in spares if n.startswith(cluster + "_sdfh")}
            nets.discard("")
            if len(nets) != 1:
                sys.exit(f"spare_report: cluster {cluster} has flops on {sorted(nets)}")
            domain[cluster] = "fabric_clk" if "fabric" in nets.pop() else "clk"
        lines.append("")
        lines.append("distance in um from each unit's registers' mean place to its nearest spare cell left")
        lines.append(f"{'unit':<13} {'registers':>9} {'clk flop':>9} {'clk gate':>9} {'fabric flop':>12} {'fabric gate':>12}")
        for unit in UNITS:
            regs = [c for n, c in comps.items() if n.startswith(unit + ".") and "DFF" in n or
                    (n.startswith(unit + ".") and c[0].startswith("SDF"))]
            if not regs:
                sys.exit(f"spare_report: no register of {unit}")
            ux = sum(c[1] for c in regs) / len(regs)
            uy = sum(c[2] for c in regs) / len(regs)
            row = [f"{unit:<13}", f"{len(regs):>9}"]
            for dom in ("clk", "fabric_clk"):
                for flop in (True, False):
                    best = min((abs(c[1] - ux) + abs(c[2] - uy)
                                for n, c in spares.items()
                                if n not in used and domain[re.sub(r"_[a-z0-9]+_\d+$", "", n)] == dom
                                and c[0].startswith("SDF") == flop), default=None)
                    width = 9 if dom == "clk" else 12
                    row.append(f"{best:>{width}.1f}" if best is not None else f"{'none':>{width}}")
            lines.append(" ".join(row))
        lines.append("")
        lines.append("clusters: " + ", ".join(f"{c} ({domain[c]})" for c in clusters))

    verdict = "PASS"
    if args.min_share is not None:
        share = 100 * len(spares) / args.cells
        if share < args.min_share:
            verdict = f"FAIL spare share {share:.2f} % under {args.min_share} %"
        lines.append(f"verdict {verdict}")
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if verdict != "PASS":
        sys.exit(1)


if __name__ == "__main__":
    main()
