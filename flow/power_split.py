#!/usr/bin/env python3
# ==============================================================================
# power_split.py : the top's own power by kind, and its clock gates' duty
# ==============================================================================
"""Reads the per-instance power table and the activity annotation of a
sign-off run of the top and prints the power of the top's own cells by kind,
the tiles apart, and the share of cycles in which each clock gate's enable
is high in the workload."""

import argparse
import csv
import re
import sys

ACTIVITY = re.compile(r'^set "::so::activity\((?P<pin>[^)]*)\)" \{(?P<toggles>\S+) (?P<high>\S+)\}')


def kind_of(instance, cell):
    if cell == "nassa_tile":
        return "tiles"
    if cell.startswith(("FILLER", "DECAP", "TAPCELL")):
        return "fill and taps"
    if cell.startswith("ICG"):
        return "clock gates"
    if cell.startswith(("DFF", "SDF")):
        return "flops"
    if "gated_clk" in instance or "clk_gated" in instance:
        return "trees below gates"
    if "clk_control" in instance or "fabric_clk" in instance:
        return "control and fabric trees"
    if instance.startswith("clkbuf"):
        return "trunk and spine"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="output folder of a sign-off run of the top")
    args = parser.parse_args()

    totals = {}
    counts = {}
    try:
        with open(f"{args.run}/power/instances.tsv") as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                kind = kind_of(row["instance"], row["cell"])
                totals[kind] = totals.get(kind, 0.0) + float(row["total_w"])
                counts[kind] = counts.get(kind, 0) + 1
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"power_split: cannot read the power table of {args.run}: {error}")
    if "tiles" not in counts:
        sys.exit("power_split: no tile in the power table")

    print(f"{'kind':<26} {'cells':>7} {'mW':>8}")
    own = 0.0
    for kind in sorted(totals, key=lambda k: (k == "tiles", k)):
        print(f"{kind:<26} {counts[kind]:>7} {1e3 * totals[kind]:>8.3f}")
        if kind != "tiles":
            own += totals[kind]
    print(f"{'top without tiles':<26} {'':>7} {1e3 * own:>8.3f}")
    print(f"{'tiles, as annotated':<26} {'':>7} {1e3 * totals['tiles']:>8.3f}")

    duties = []
    try:
        with open(f"{args.run}/activity/activity.tcl") as handle:
            for line in handle:
                match = ACTIVITY.match(line)
                if match and re.search(r"u_icg[./\\]+ENA$", match.group("pin")):
                    duties.append((match.group("pin").replace("\\", ""), float(match.group("high"))))
    except OSError as error:
        sys.exit(f"power_split: cannot read the activity of {args.run}: {error}")
    if duties:
        print()
        print(f"{'clock gate enable':<56} {'high':>7}")
        for pin, high in sorted(duties):
            print(f"{pin:<56} {high:>7.4f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
