#!/usr/bin/env python3
# ==============================================================================
# eco1_record.py : nets and layers that ECO 1 changed
# ==============================================================================
"""Lists each net that ECO 1 changed with its layers in release 1.4 and in
the ECO'd top, and the layers that changed in all, and compares every other
net's entry in the two DEFs. Fails if a changed net has wire on a held layer
(M5 and above, with the vias V4 and above), if a changed net has no wire in
the ECO'd top, or if any other net's entry differs."""

import argparse
import re
import sys
from pathlib import Path

HELD = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]


def net_layers(def_path, names):
    layers = {name: set() for name in names}
    inside = False
    current = None
    for line in Path(def_path).read_text().splitlines():
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = re.match(r"\s*- (\S+)", line)
        if match:
            current = match.group(1).replace("\\", "")
        if current in layers:
            layers[current].update(re.findall(r"\b(M\d)\b", line))
            layers[current].update("V" + v[0] for v in re.findall(r"\bVIA(\d)\d", line))
    return layers


def net_entries(def_path):
    """Each net's DEF entry as text, without line breaks."""
    entries = {}
    inside = False
    current = None
    for line in Path(def_path).read_text().splitlines():
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = re.match(r"\s*- (\S+)", line)
        if match:
            current = match.group(1).replace("\\", "")
            entries[current] = []
        if current is not None:
            entries[current].append(line.strip())
    return {name: " ".join(text) for name, text in entries.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("changed", help="changed nets with their release layers, from the ECO's map session")
    parser.add_argument("def_path", help="the ECO'd top's final DEF")
    parser.add_argument("--start", required=True, help="release 1.4's final DEF")
    parser.add_argument("--held", nargs="+", default=HELD, help="layers that must not change")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    before = {}
    for line in Path(args.changed).read_text().splitlines():
        words = line.split()
        if words:
            before[words[0]] = set(words[1].split(",")) if len(words) > 1 and words[1] else set()
    if not before:
        sys.exit(f"eco1_record: no changed net in {args.changed}")
    after = net_layers(args.def_path, before)

    lines = [f"nets changed by ECO 1: {len(before)}, metal layers of each",
             f"{'net':<28} {'release 1.4':<24} ECO 1"]
    problems = []
    changed_layers = set()
    for name in sorted(before):
        was = sorted((l for l in before[name] if l.startswith("M")), key=lambda l: int(l[1:]))
        now = sorted((l for l in after[name] if l.startswith("M")), key=lambda l: int(l[1:]))
        lines.append(f"{name:<28} {','.join(was) or 'new':<24} {','.join(now)}")
        changed_layers |= before[name] | after[name]
        if not after[name]:
            problems.append(f"{name} has no wire")
        held = after[name] & set(args.held)
        if held:
            problems.append(f"{name} on {','.join(sorted(held))}")
    start = net_entries(args.start)
    final = net_entries(args.def_path)
    others = [name for name in start if name not in before]
    moved = [name for name in others if final.get(name) != start[name]]
    lines.append(f"other nets: {len(others)}, {len(moved)} with an entry that differs")
    if moved:
        problems.append(f"{len(moved)} other nets differ, such as {moved[0]}")
    lines.append("layers and vias of the changed nets: " + ",".join(sorted(changed_layers, key=lambda l: (l[0], int(l[1:])))))
    lines.append("held layers: " + ",".join(args.held))
    lines.append("verdict " + ("PASS" if not problems else "FAIL " + "; ".join(problems[:5])))
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[-3:]))
    if problems:
        sys.exit(1)


if __name__ == "__main__":
    main()
