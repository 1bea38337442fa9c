#!/usr/bin/env python3
# ==============================================================================
# check_floorplan_faults.py : floorplan check must fail on broken layouts
# ==============================================================================

import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / "flow" / "check_floorplan.py"


def moved_pin(text):
    """site_in_data[0] shifted 5 um east."""
    def shift(match):
        return f"{match.group(1)}{int(match.group(2)) + 5000} {match.group(3)}"
    block = re.search(r"- site_in_data\[0\] .*?;", text, re.S)
    faulty = re.sub(r"(\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)", shift, block.group(0), count=1)
    return text.replace(block.group(0), faulty), "pins where the floorplan put them"


def broken_chain(text):
    """One scan input unhooked from its chain."""
    found = re.search(r"\( (\S+) SI \)", text)
    return text.replace(found.group(0), "", 1), "4 chains, end to end"


def lanes_moved(text):
    """Every lane cell moved to the north-west corner of the core."""
    def corner(match):
        return f"{match.group(1)}{match.group(2)}( 2000 90000 )"
    faulty = re.sub(r"^(\s*- \\?g_lane\S* \S+ )(.*?\+ (?:PLACED|FIXED) )\( -?\d+ -?\d+ \)",
                    corner, text, flags=re.M)
    return faulty, "unit centroids inside their zones"


def wide_channel(text):
    """The last north tile moved 12 um east, opening a wider channel."""
    found = re.findall(r"(- \\?gen_col\\?\[(\d+)\\?\]\.u_north nassa_tile \+ \w+ \( )(-?\d+)", text)
    prefix, _, x = max(found, key=lambda item: int(item[1]))
    return text.replace(prefix + x, prefix + str(int(x) + 12000), 1), "channels between tiles <= 10 um"


def run_fault(build, level, text, fault, scratch):
    faulty, item = fault(text)
    path = Path(scratch) / f"{fault.__name__}.def"
    path.write_text(faulty)
    run = subprocess.run([sys.executable, str(CHECK), "--build", str(build), "--level", level,
                          f"--{level}-def", str(path)], capture_output=True, text=True)
    caught = run.returncode != 0 and any(
        line.startswith("FAIL") and item in line for line in run.stdout.splitlines())
    print(f"{'PASS' if caught else 'FAIL'}  {fault.__name__:<14} check exit {run.returncode}, "
          f"item '{item}' {'failed' if caught else 'not failed'}")
    return not caught


def main():
    build = Path(sys.argv[1]) if len(sys.argv) > 1 else ROOT / "build"
    layout = next((build / "nassa_tile" / stage / "nassa_tile.def" for stage in ("dplace", "place")
                   if (build / "nassa_tile" / stage / "nassa_tile.def").exists()), None)
    if layout is None:
        print(f"FAIL  no placed tile DEF under {build}")
        return 1
    text = layout.read_text()
    failures = 0
    with tempfile.TemporaryDirectory() as scratch:
        for fault in (moved_pin, broken_chain, lanes_moved):
            failures += run_fault(build, "tile", text, fault, scratch)

        top = build / "nassa_dsl" / "place" / "nassa_dsl.def"
        if top.exists():
            failures += run_fault(build, "top", top.read_text(), wide_channel, scratch)
        else:
            print(f"FAIL  wide_channel   no placed top DEF under {build}")
            failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
