#!/usr/bin/env python3
# ==============================================================================
# check_handoff_faults.py : integrator check must fail on broken views
# ==============================================================================

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / "flow" / "check_handoff.py"


def moved_pin(views):
    """ahb_sel moved from the west edge to the north edge, on the same layer."""
    text = views["lef"]
    block = re.search(r"  PIN ahb_sel\n.*?  END ahb_sel\n", text, re.S)
    height = float(re.search(r"SIZE \S+ BY (\S+) ;", text).group(1))
    shape = f"RECT  100.008 {height - 0.192:.3f} 100.032 {height:.3f} ;"
    faulty = re.sub(r"RECT [^;]*;", shape, block.group(0), count=1)
    return dict(views, lef=text.replace(block.group(0), faulty)), "pins", "pins off their planned side"


def open_layer(views):
    """No obstruction on M3."""
    text = views["lef"]
    faulty = re.sub(r"    LAYER M3 ;\n(     RECT [^\n]*\n)+(?=    LAYER|  END)", "", text.split("  OBS")[1], count=1)
    return dict(views, lef=text.split("  OBS")[0] + "  OBS" + faulty), "obs", "M3 is not blocked"


def lost_arc(views):
    """Every timing group of cmd_valid dropped from the fast view."""
    text = views["FF"]
    start = text.index('pin("cmd_valid")')
    end = text.index("pin(", start + 10)
    block = text[start:end]
    stripped = re.sub(r"\n\s*timing\(\) \{.*\n      \}\n", "\n", block, flags=re.S)
    return dict(views, FF=text[:start] + stripped + text[end:]), "arcs", "ports without an arc: cmd_valid"


def slow_fast_view(views):
    """The slow view given as the fast one, the far end of writing both in one session."""
    return dict(views, FF=views["SS"]), "corners", "FF clock-to-output is not below SS"


def run_fault(args, views, fault):
    faulty, reason, item = fault(views)
    out = Path(args.out)
    lef = out / f"{fault.__name__}.lef"
    slow = out / f"{fault.__name__}_SS.lib"
    fast = out / f"{fault.__name__}_FF.lib"
    lef.write_text(faulty["lef"])
    slow.write_text(faulty["SS"])
    fast.write_text(faulty["FF"])
    if faulty == views:
        print(f"FAIL  {fault.__name__:<15} the fault changed nothing")
        return 1
    report = out / f"{fault.__name__}.txt"
    run = subprocess.run([sys.executable, str(CHECK), "--design", args.design, "--lef", str(lef),
                          "--lib", f"SS={slow}", "--lib", f"FF={fast}", "--floorplan", args.floorplan,
                          "--blocked", *args.blocked, "--config", args.config, "--report", str(report)],
                         capture_output=True, text=True)
    lines = run.stdout.splitlines()
    caught = (run.returncode != 0 and any(line.startswith("FAIL") and item in line for line in lines)
              and any(line.startswith("verdict FAIL") and reason in line.split() for line in lines))
    print(f"{'PASS' if caught else 'FAIL'}  {fault.__name__:<15} check exit {run.returncode}, "
          f"'{item}' {'failed' if caught else 'not failed'}")
    return 0 if caught else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True, help="hand-off folder of the top")
    parser.add_argument("--design", default="nassa_dsl")
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--blocked", nargs="+", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    folder = Path(args.handoff)
    files = {"lef": folder / f"{args.design}.lef", "SS": folder / f"{args.design}_SS.lib",
             "FF": folder / f"{args.design}_FF.lib"}
    missing = [str(path) for path in files.values() if not path.is_file()]
    if missing:
        print(f"FAIL  no hand-off views: {' '.join(missing)}")
        return 1
    views = {key: path.read_text() for key, path in files.items()}
    Path(args.out).mkdir(parents=True, exist_ok=True)
    failures = sum(run_fault(args, views, fault) for fault in (moved_pin, open_layer, lost_arc, slow_fast_view))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
