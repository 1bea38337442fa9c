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
BEYOND = 0.027   # um, the top's rails reach as far past its die


def lef_size(text):
    width, height = re.search(r"SIZE (\S+) BY (\S+) ;", text).groups()
    return float(width), float(height)


def moved_pin(views, args):
    """ahb_sel moved from the west edge to the north edge, on the same layer."""
    text = views["lef"]
    block = re.search(r"  PIN ahb_sel\n.*?  END ahb_sel\n", text, re.S)
    height = lef_size(text)[1]
    shape = f"RECT  100.008 {height - 0.192:.3f} 100.032 {height:.3f} ;"
    faulty = re.sub(r"RECT [^;]*;", shape, block.group(0), count=1)
    return dict(views, lef=text.replace(block.group(0), faulty)), "pins", "pins off their planned side"


def open_layer(views, args):
    """No obstruction on M3."""
    text = views["lef"]
    faulty = re.sub(r"    LAYER M3 ;\n(     RECT [^\n]*\n)+(?=    LAYER|  END)", "", text.split("  OBS")[1], count=1)
    return dict(views, lef=text.split("  OBS")[0] + "  OBS" + faulty), "obs", "M3 is not blocked"


def lost_arc(views, args):
    """Every timing group of cmd_valid dropped from the fast view."""
    text = views["FF"]
    start = text.index('pin("cmd_valid")')
    end = text.index("pin(", start + 10)
    block = text[start:end]
    stripped = re.sub(r"\n\s*timing\(\) \{.*\n      \}\n", "\n", block, flags=re.S)
    return dict(views, FF=text[:start] + stripped + text[end:]), "arcs", "ports without an arc: cmd_valid"


def slow_fast_view(views, args):
    """The slow view given as the fast one, the far end of writing both in one session."""
    return dict(views, FF=views["SS"]), "corners", "FF clock-to-output is not below SS"


def cell_area(views, args):
    """Both models as the flow writes them, with the area of the cells."""
    raw = {corner: Path(path).read_text() for corner, path in args.raw_lib.items()}
    return dict(views, SS=raw["SS"], FF=raw["FF"]), "area", "not the outline's"


def obs_overhang(views, args):
    """The M1 obstruction reaching past the north edge."""
    text = views["lef"]
    head, _, obs = text.partition("  OBS")
    found = re.search(r"(    LAYER M1 ;\n\s+RECT\s+\S+\s+\S+\s+\S+\s+)(\S+)( ;)", obs)
    faulty = obs[:found.start(2)] + f"{float(found.group(2)) + BEYOND:.3f}" + obs[found.end(2):]
    return dict(views, lef=head + "  OBS" + faulty), "overhang", f"OBS reaches {BEYOND:.3f} um beyond the outline"


def pin_overhang(views, args):
    """The first signal pin reaching past its edge."""
    text = views["lef"]
    width, height = lef_size(text)
    for block in re.finditer(r"  PIN (\S+)\n.*?  END \1\n", text, re.S):
        if "USE SIGNAL" not in block.group(0):
            continue
        rect = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", block.group(0))
        box = [float(value) for value in rect.groups()]
        if box[1] == 0:
            box[1] -= BEYOND
        elif box[3] == height:
            box[3] += BEYOND
        elif box[0] == 0:
            box[0] -= BEYOND
        elif box[2] == width:
            box[2] += BEYOND
        else:
            continue
        shape = "RECT  " + " ".join(f"{value:.3f}" for value in box) + " ;"
        faulty = block.group(0)[:rect.start()] + shape + block.group(0)[rect.end():]
        return dict(views, lef=text.replace(block.group(0), faulty)), "overhang", \
            f"pins reach up to {BEYOND:.3f} um beyond the outline"
    raise ValueError("no signal pin on an edge")


def gds_overhang(views, args):
    """One shape of the first drawn layer reaching past the north edge."""
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.top_cells()[0]
    width, height = lef_size(views["lef"])
    index = min((index for index in layout.layer_indexes() if not top.dbbox_per_layer(index).empty()),
                key=lambda index: (layout.get_info(index).layer, layout.get_info(index).datatype))
    top.shapes(index).insert(kdb.DBox(width / 2, height - 0.1, width / 2 + 0.1, height + BEYOND))
    faulty = Path(args.out) / "gds_overhang.gds"
    layout.write(str(faulty))
    return dict(views, gds=str(faulty)), "overhang", f"the drawing reaches {BEYOND:.3f} um beyond the LEF outline"


def stale_sdc(views, args):
    """A folder with the SDC of a mode for both corners, and one corner's SDC missing."""
    folder = Path(args.out) / "stale_sdc"
    folder.mkdir(exist_ok=True)
    for old in folder.iterdir():
        old.unlink()
    for path in Path(views["folder"]).iterdir():
        if path.is_file() and path.name != f"{args.design}_shift_FF.sdc":
            (folder / path.name).touch()
    (folder / f"{args.design}_func.sdc").touch()
    return dict(views, folder=str(folder)), "files", f"not a hand-off file: {args.design}_func.sdc"


FAULTS = {fault.__name__: fault for fault in (moved_pin, open_layer, lost_arc, slow_fast_view, cell_area,
                                               obs_overhang, pin_overhang, gds_overhang, stale_sdc)}


def run_check(args, views, name):
    out = Path(args.out)
    lef = out / f"{name}.lef"
    slow = out / f"{name}_SS.lib"
    fast = out / f"{name}_FF.lib"
    lef.write_text(views["lef"])
    slow.write_text(views["SS"])
    fast.write_text(views["FF"])
    report = out / f"{name}.txt"
    command = [sys.executable, str(CHECK), "--design", args.design, "--lef", str(lef), "--lib", f"SS={slow}",
               "--lib", f"FF={fast}", "--floorplan", args.floorplan, "--blocked", *args.blocked,
               "--config", args.config, "--report", str(report)]
    if views.get("gds"):
        command += ["--gds", views["gds"]]
    if views.get("folder"):
        command += ["--folder", views["folder"]]
    run = subprocess.run(command, capture_output=True, text=True)
    lines = run.stdout.splitlines()
    verdicts = [line.split()[2:] for line in lines if line.startswith("verdict FAIL")]
    return run.returncode, lines, set(verdicts[0]) if verdicts else set()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True, help="hand-off folder of the level")
    parser.add_argument("--design", default="nassa_dsl")
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--blocked", nargs="+", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--raw-lib", action="append", default=[], metavar="CORNER=LIB",
                        help="model as the flow writes it, with the cell area")
    parser.add_argument("--fault", action="append", choices=sorted(FAULTS), required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    args.raw_lib = dict(entry.split("=", 1) for entry in args.raw_lib)

    folder = Path(args.handoff)
    files = {"lef": folder / f"{args.design}.lef", "SS": folder / f"{args.design}_SS.lib",
             "FF": folder / f"{args.design}_FF.lib"}
    if "gds_overhang" in args.fault:
        files["gds"] = folder / f"{args.design}.gds"
    if "cell_area" in args.fault:
        for corner in ("SS", "FF"):
            files[f"raw {corner}"] = Path(args.raw_lib.get(corner, f"no --raw-lib {corner}"))
    missing = [str(path) for path in files.values() if not path.is_file()]
    if missing:
        print(f"FAIL  no hand-off views: {' '.join(missing)}")
        return 1
    views = {key: files[key].read_text() for key in ("lef", "SS", "FF")}
    args.gds = str(files["gds"]) if "gds" in files else None
    Path(args.out).mkdir(parents=True, exist_ok=True)

    # A fault proves only what the unmodified views pass
    base = dict(views, gds=args.gds, folder=str(folder))
    code, _, known = run_check(args, base, f"{args.design}_unmodified")
    print(f"{'note' if known else 'PASS'}  {'unmodified':<15} check exit {code}, "
          f"{'fails on ' + ' '.join(sorted(known)) if known else 'passes'}")

    failures = 0
    for name in args.fault:
        try:
            faulty, reason, item = FAULTS[name](base, args)
        except (AttributeError, ValueError, KeyError) as error:
            print(f"FAIL  {name:<15} the fault could not be made: {error}")
            failures += 1
            continue
        if faulty == base:
            print(f"FAIL  {name:<15} the fault changed nothing")
            failures += 1
            continue
        code, lines, reasons = run_check(args, faulty, f"{args.design}_{name}")
        caught = (code != 0 and reason in reasons and reason not in known
                  and any(line.startswith("FAIL") and item in line for line in lines))
        why = "failed" if caught else ("already failed unmodified" if reason in known else "not failed")
        print(f"{'PASS' if caught else 'FAIL'}  {name:<15} check exit {code}, '{item}' {why}")
        failures += 0 if caught else 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
