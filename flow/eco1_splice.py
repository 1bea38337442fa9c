#!/usr/bin/env python3
# ==============================================================================
# eco1_splice.py : ECO 1's routed nets, spliced into the patched DEF
# ==============================================================================
"""Replaces the entries of the changed nets in the patched DEF's NETS section
with their routed entries from the routing session's DEF, and puts the PINS
section in the order of the release's abstract, which a database read from
the DEF then keeps, so that its abstract is written alike. A changed net
missing from either file or left without wire, or a pin of either order
missing from the other, stops the splice."""

import argparse
import re
from pathlib import Path


def entries(lines, section):
    """Entries of a DEF section by name: (first line, last line)."""
    found = {}
    inside = False
    start = name = None
    for index, line in enumerate(lines):
        if line.startswith(section + " "):
            inside = True
            continue
        if line.startswith("END " + section):
            break
        if not inside:
            continue
        text = line.strip()
        if start is None and text.startswith("- "):
            start = index
            name = text.split()[1].replace("\\", "")
        if start is not None and text.endswith(";"):
            found[name] = (start, index)
            start = None
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patched", type=Path)
    parser.add_argument("routed", type=Path)
    parser.add_argument("changed", type=Path, help="changed nets, one a line, name first")
    parser.add_argument("lef", type=Path, help="the release's abstract, for the order of the pins")
    parser.add_argument("out", type=Path)
    args = parser.parse_args()

    changed = [line.split()[0] for line in args.changed.read_text().splitlines() if line.strip()]
    patched = args.patched.read_text().splitlines(keepends=True)
    routed = args.routed.read_text().splitlines(keepends=True)
    patched_nets = entries(patched, "NETS")
    routed_nets = entries(routed, "NETS")

    replace = {}
    for name in changed:
        if name not in patched_nets or name not in routed_nets:
            raise SystemExit(f"eco1_splice: net {name} is not in both DEFs")
        first, last = routed_nets[name]
        entry = routed[first:last + 1]
        if not any("ROUTED" in line for line in entry):
            raise SystemExit(f"eco1_splice: net {name} has no wire in {args.routed}")
        replace[patched_nets[name][0]] = (patched_nets[name][1], entry)

    # pins in the abstract's order
    order = re.findall(r"^  PIN (\S+)$", args.lef.read_text(), re.M)
    pins = entries(patched, "PINS")
    if sorted(order) != sorted(pins):
        missing = sorted(set(order) ^ set(pins))
        raise SystemExit(f"eco1_splice: pins differ between {args.lef} and {args.patched}: {missing[:5]}")
    first_pin = min(start for start, _ in pins.values())
    last_pin = max(end for _, end in pins.values())
    ordered = []
    for name in order:
        start, end = pins[name]
        ordered.extend(patched[start:end + 1])
    replace[first_pin] = (last_pin, ordered)

    out = []
    index = 0
    while index < len(patched):
        if index in replace:
            last, entry = replace[index]
            out.extend(entry)
            index = last + 1
        else:
            out.append(patched[index])
            index += 1
    args.out.write_text("".join(out))
    print(f"eco1_splice: {len(replace) - 1} nets spliced and {len(order)} pins ordered into {args.out}")


if __name__ == "__main__":
    main()
