#!/usr/bin/env python3
# ==============================================================================
# gate_share.py : flops behind a clock gate in a synthesized netlist
# ==============================================================================
"""Counts the flops of a mapped netlist whose clock pin is driven straight by
a clock gate's output, as synthesis leaves them before the clock tree."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def count(path):
    gated_nets = set()
    clocks = []
    with open(path) as handle:
        text = handle.read()
    for cell, _name, body in INSTANCE.findall(text):
        pins = dict(PIN.findall(body))
        if cell.startswith("ICG"):
            gated_nets.add(pins.get("GCLK"))
        elif cell.startswith(("DFF", "SDF")):
            clocks.append(pins.get("CLK"))
    if not clocks:
        raise SystemExit(f"gate_share: no flop found in {path}")
    if None in clocks or None in gated_nets:
        raise SystemExit(f"gate_share: a flop or clock gate in {path} has no clock pin connected")
    gated = sum(1 for net in clocks if net in gated_nets)
    return len(clocks), len(gated_nets), gated


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="+", help="LEVEL=PATH[xCOPIES], e.g. nassa_tile=tile.v*12")
    args = parser.parse_args()
    total_flops = total_gated = 0
    print(f"{'level':<12} {'copies':>6} {'flops':>7} {'gates':>6} {'behind':>7} {'share':>7}")
    for entry in args.netlist:
        level, _, rest = entry.partition("=")
        path, _, copies = rest.partition("*")
        copies = int(copies or 1)
        flops, gates, gated = count(path)
        total_flops += copies * flops
        total_gated += copies * gated
        print(f"{level:<12} {copies:>6} {flops:>7} {gates:>6} {gated:>7} {100 * gated / flops:>6.1f}%")
    print(f"{'design':<12} {'':>6} {total_flops:>7} {'':>6} {total_gated:>7} {100 * total_gated / total_flops:>6.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
