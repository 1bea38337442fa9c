#!/usr/bin/env python3
# ==============================================================================
# flat_timing.py : flat timing and clock skew across the hierarchy
# ==============================================================================

import argparse
import os
import pathlib
import re
import resource
import signal
import statistics
import subprocess
import sys
import time

# ------------------------------------------------------------------------------
# Libraries and limits
# ------------------------------------------------------------------------------
CORNERS = {"slow": "SS", "fast": "FF"}
LIB_FILES = [
    "asap7sc7p5t_AO_{vt}_{corner}_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_{vt}_{corner}_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib",
    "asap7sc7p5t_SIMPLE_{vt}_{corner}_nldm_211120.lib.gz",
]

# The sign-off derates, 5% early and late on cells and nets
DERATES = {("early", "cell_delay"): 0.95, ("late", "cell_delay"): 1.05,
           ("early", "net_delay"): 0.95, ("late", "net_delay"): 1.05}

# Setup uncertainty of the budgets (specification, section 11)
SKEW_LIMIT_PS = 27.0

GROUPS = ["rst_n", "done", "stream_in", "stream_out", "into_tiles", "out_of_tiles"]
TILE_NAME = re.compile(r"^gen_col\[(\d+)\]\.u_(north|south)$")


def corner_libs(corner, vts):
    lib_dir = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
    return [lib_dir / name.format(vt=vt, corner=CORNERS[corner]) for vt in vts for name in LIB_FILES]


def sdc_derates(path):
    found = {}
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split("#")[0].split()
        if not words or words[0] != "set_timing_derate":
            continue
        side = "early" if "-early" in words else "late" if "-late" in words else None
        kinds = [kind for kind in ("cell_delay", "net_delay") if "-" + kind in words]
        try:
            value = float(next(word for word in words[1:] if not word.startswith("-")))
        except (StopIteration, ValueError):
            continue
        for kind in kinds:
            found[(side, kind)] = value
    return found


# Worst setup and hold slack of a final report's endpoint tables
def model_slacks(path):
    worst = {}
    check = None
    row = re.compile(r"\s(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((?:MET|VIOLATED)\)\s*$")
    for line in pathlib.Path(path).read_text().splitlines():
        if line.startswith("max_delay/setup group"):
            check = "setup"
        elif line.startswith("min_delay/hold group"):
            check = "hold"
        elif line.startswith("Startpoint:"):
            check = None
        elif check and row.search(line):
            slack = float(row.search(line).group(3))
            worst[check] = min(worst.get(check, slack), slack)
    return worst


# ------------------------------------------------------------------------------
# One corner in a session of its own
# ------------------------------------------------------------------------------
def run_corner(args, corner, out_dir, stem):
    prefix = out_dir / f"{stem}_{corner}"
    env = dict(os.environ,
               FLAT_LIBS=" ".join(str(lib) for lib in corner_libs(corner, args.vts)),
               FLAT_NETLISTS=" ".join(args.block_netlist + [args.netlist]),
               FLAT_TOP=args.top, FLAT_SPEF=args.spef,
               FLAT_BLOCK=args.block or "", FLAT_BLOCK_SPEF=args.block_spef or "",
               FLAT_OMIT=" ".join(args.omit), FLAT_SDC=args.sdc,
               FLAT_CLOCK=args.clock, FLAT_CLOCK_PIN=args.clock_pin, FLAT_OUT=str(prefix))
    limit = int(args.memory_gb * 2**30)
    start = time.monotonic()
    log = prefix.with_suffix(".log")
    with open(log, "w") as handle:
        process = subprocess.Popen(
            [args.exe, "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", args.script],
            stdout=handle, stderr=subprocess.STDOUT, env=env, start_new_session=True,
            preexec_fn=lambda: resource.setrlimit(resource.RLIMIT_AS, (limit, limit)))
    while True:
        pid, status, usage = os.wait4(process.pid, os.WNOHANG)
        if pid:
            code = os.waitstatus_to_exitcode(status)
            break
        if time.monotonic() - start > args.timeout:
            os.killpg(process.pid, signal.SIGKILL)
            _, _, usage = os.wait4(process.pid, 0)
            code = "timeout"
            break
        time.sleep(0.5)
    process.returncode = -1 if code == "timeout" else code
    seconds = time.monotonic() - start
    peak_gb = usage.ru_maxrss / 2**20
    return parse(log.read_text(), corner, code, seconds, peak_gb, log)


def parse(text, corner, code, seconds, peak_gb, log):
    result = {"corner": corner, "code": code, "seconds": seconds, "peak_gb": peak_gb, "log": log,
              "blocks": {}, "annotation": {}, "unannotated": [], "partial": [], "slack": {},
              "cross": {}, "tile_pin": {}, "clock_pin": {}, "arrivals": None, "end": False,
              "unparsed": []}
    for line in text.splitlines():
        if not line.startswith("FLAT "):
            continue
        words = line.split()[1:]
        key = words[0]
        try:
            if key == "cells":
                result["cells"] = int(words[1])
            elif key == "block":
                result["blocks"][words[1]] = words[2]
            elif key == "annotation":
                result["annotation"][words[1]] = int(words[2])
            elif key in ("unannotated", "partial"):
                result[key].append((words[1], words[2]))
            elif key == "slack":
                entry = {"worst": float(words[2]), "tns": float(words[3]), "violating": int(words[4])}
                if words[5] != "none":
                    entry.update(slack=float(words[5]), start=words[6], end=words[7])
                result["slack"][words[1]] = entry
            elif key in ("cross", "tile_pin"):
                name = words[1] if key == "cross" else (words[1], words[2])
                rest = words[2:] if key == "cross" else words[3:]
                entry = None if rest[1] == "none" else (float(rest[1]), rest[2], rest[3])
                result[key].setdefault(name, {})[rest[0]] = entry
            elif key == "clock_pin":
                if words[2] != "none":
                    result["clock_pin"][words[1].rsplit("/", 1)[0]] = (words[2], float(words[3]), float(words[4]))
            elif key == "arrivals":
                result["arrivals"] = (int(words[1]), pathlib.Path(words[2]))
            elif key == "end":
                result["end"] = True
            else:
                result["unparsed"].append(line)
        except (IndexError, ValueError):
            result["unparsed"].append(line)
    return result


# ------------------------------------------------------------------------------
# Clock arrival by group
# ------------------------------------------------------------------------------
# Each register counts midway between its early and late arrival.
def arrival_groups(path, blocks):
    groups = {}
    for line in path.read_text().splitlines():
        pin, early, late = line.split("\t")
        instance = pin.rsplit("/", 1)[0]
        time_ps = (float(early) + float(late)) / 2
        if "/" in instance:
            group = instance.split("/", 1)[0]
            if group not in blocks:
                group = "unassigned"
        elif re.match(r"gen_col\[\d+\]\.u_link\.", instance):
            group = "spine " + instance.split(".", 1)[0]
        else:
            group = "control"
        groups.setdefault(group, []).append(time_ps)
    return groups


def stats(values):
    if not values:
        return None
    return statistics.fmean(values), min(values), max(values), len(values)


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--exe", required=True, help="OpenROAD-compatible executable")
    parser.add_argument("--script", default=str(pathlib.Path(__file__).with_name("flat_timing.tcl")))
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--block", help="module whose instances each read the block SPEF")
    parser.add_argument("--block-netlist", action="append", default=[])
    parser.add_argument("--block-spef")
    parser.add_argument("--omit", action="append", default=[], help="block instance left without its SPEF")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--clock-pin", default="clk")
    parser.add_argument("--corner", action="append", choices=sorted(CORNERS), required=True)
    parser.add_argument("--vts", nargs="+", default=["LVT", "RVT", "SLVT"])
    parser.add_argument("--judge", action="append", choices=["timing", "skew"], required=True)
    parser.add_argument("--skew-limit", type=float, default=SKEW_LIMIT_PS,
                        help="largest offset in ps between a tile's and its spine's mean register arrival")
    parser.add_argument("--compare", help="final report of the same layout, with the block by its Liberty model")
    parser.add_argument("--agree-within", type=float, help="largest difference in ps from --compare")
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=1800)
    parser.add_argument("--memory-gb", type=float, default=15)
    args = parser.parse_args()

    report = pathlib.Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    lines = []
    failures = []

    def fail(reason, text):
        failures.append(reason)
        lines.append(f"FAIL {text}")

    # Inputs
    inputs = [args.netlist, args.spef, args.sdc, args.script] + args.block_netlist
    if args.block:
        inputs.append(args.block_spef or "")
    if args.compare:
        inputs.append(args.compare)
    for corner in args.corner:
        inputs += [str(lib) for lib in corner_libs(corner, args.vts)]
    missing = [path for path in inputs if not path or not pathlib.Path(path).is_file()]
    if not pathlib.Path(args.exe or "").is_file():
        missing.append(f"executable {args.exe!r}")
    if missing:
        text = "flat timing: missing inputs\n" + "".join(f"  {path}\n" for path in missing) + "verdict FAIL inputs\n"
        report.write_text(text)
        sys.exit(text)

    derates = sdc_derates(args.sdc)
    lines.append(f"design {args.top}, SDC {args.sdc}")
    lines.append(f"netlists {' '.join(args.block_netlist + [args.netlist])}")
    lines.append(f"SPEF {args.spef}" + (f", {args.block_spef} at each {args.block}" if args.block else ""))
    if args.omit:
        lines.append(f"left without SPEF: {' '.join(args.omit)}")
    if any(derates.get(key) != value for key, value in DERATES.items()):
        fail("derates", f"derates in the SDC {derates}, expected {DERATES}")
    else:
        lines.append("derates from the SDC: 0.95 early, 1.05 late, on cells and nets")
    lines.append("")

    model = model_slacks(args.compare) if args.compare else {}
    if args.compare and set(model) != {"setup", "hold"}:
        fail("compare", f"no setup and hold endpoint tables in {args.compare}")

    results = [run_corner(args, corner, report.parent, report.stem) for corner in args.corner]

    for result in results:
        corner = result["corner"]
        lines.append(f"== corner {corner} ({CORNERS[corner]}) " + "=" * 58)
        lines.append(f"session: exit {result['code']}, {result['seconds']:.0f} s, peak {result['peak_gb']:.1f} GB, "
                     f"log {result['log']}")

        # Session
        if result["code"] == "timeout":
            fail("timeout", f"{corner}: no result within {args.timeout:.0f} s")
        elif result["code"] != 0:
            fail("session", f"{corner}: the timer ended with {result['code']}")
        if not result["end"]:
            fail("session", f"{corner}: the session's results end early")
            lines.append("")
            continue
        for line in result["unparsed"]:
            fail("unparsed", f"{corner}: {line}")
        lines.append(f"cells {result.get('cells', 0)}")

        # Annotation
        blocks = result["blocks"]
        if args.block:
            read = sum(state == "read" for state in blocks.values())
            lines.append(f"copies of {args.block}: {len(blocks)}, with SPEF {read}")
            if not blocks:
                fail("structure", f"{corner}: no instance of {args.block}")
        annotation = result["annotation"]
        if set(annotation) != {"unannotated", "partial"}:
            fail("unparsed", f"{corner}: no annotation counts")
        elif annotation["unannotated"] != len(result["unannotated"]) or \
                annotation["partial"] != len(result["partial"]):
            fail("unparsed", f"{corner}: annotation counts differ from the listed drivers")
        loaded = [pin for pin, loads in result["unannotated"] if loads != "0"]
        loadless = len(result["unannotated"]) - len(loaded)
        lines.append(f"unannotated drivers: {len(loaded)} with loads, {loadless} without loads (no wire), "
                     f"partly annotated: {len(result['partial'])}")
        if loaded or result["partial"]:
            examples = " ".join(pin for pin, _ in (result["partial"] + [(pin, 0) for pin in loaded])[:5])
            fail("annotation", f"{corner}: {len(loaded)} loaded drivers without parasitics, "
                               f"{len(result['partial'])} in part ({examples})")

        # Slack
        lines.append("")
        lines.append(f"{'check':<7} {'worst_ps':>9} {'tns_ps':>10} {'violating':>10}  worst path")
        for check in ("setup", "hold"):
            entry = result["slack"].get(check)
            if entry is None:
                fail("unparsed", f"{corner}: no {check} slack")
                continue
            path = f"{entry['start']} -> {entry['end']}" if "start" in entry else "-"
            lines.append(f"{check:<7} {entry['worst']:9.2f} {entry['tns']:10.2f} {entry['violating']:10d}  {path}")
            if "timing" in args.judge and (entry["worst"] < 0 or entry["violating"] > 0):
                fail(check, f"{corner}: {check} slack {entry['worst']:.2f} ps at {entry['violating']} endpoints")

        # Liberty-model report
        if model:
            check = "setup" if corner == "slow" else "hold"
            entry = result["slack"].get(check)
            if entry:
                difference = entry["worst"] - model[check]
                lines.append(f"{check} against {args.compare}: {model[check]:.2f} ps there, "
                             f"{entry['worst']:.2f} ps flat, difference {difference:+.2f} ps")
                if args.agree_within is not None and abs(difference) > args.agree_within:
                    fail("compare", f"{corner}: {check} differs by {difference:+.2f} ps, "
                                    f"more than {args.agree_within:.1f} ps")

        # Paths across the boundary
        if args.block:
            lines.append("")
            lines.append("worst paths across the tile boundary (ps)")
            lines.append(f"{'through':<13} {'check':<6} {'slack':>8}  path")
            for group in GROUPS:
                for check in ("setup", "hold"):
                    entry = result["cross"].get(group, {}).get(check)
                    if entry is None:
                        fail("unparsed", f"{corner}: no {check} path through {group}")
                        continue
                    lines.append(f"{group:<13} {check:<6} {entry[0]:8.2f}  {entry[1]} -> {entry[2]}")
            lines.append("")
            lines.append("spine and tile pins by tile, worst slack (ps)")
            lines.append(f"{'tile':<20} {'rst_n_setup':>11} {'rst_n_hold':>11} {'done_setup':>11} {'done_hold':>11}")
            for block in sorted(blocks):
                row = []
                for group in ("rst_n", "done"):
                    for check in ("setup", "hold"):
                        entry = result["tile_pin"].get((block, group), {}).get(check)
                        row.append(f"{entry[0]:11.2f}" if entry else f"{'-':>11}")
                        if entry is None:
                            fail("unparsed", f"{corner}: no {check} path through {block}/{group}")
                lines.append(f"{block:<20} {' '.join(row)}")

        # Clock arrival
        if args.block and result["arrivals"]:
            count, path = result["arrivals"]
            groups = arrival_groups(path, blocks)
            lines.append("")
            lines.append(f"{args.clock} arrival at {count} registers, midway between early and late (ps)")
            if groups.get("unassigned"):
                fail("structure", f"{corner}: {len(groups['unassigned'])} registers in no tile, spine or control group")
            columns = sorted({int(TILE_NAME.match(block).group(1)) for block in blocks if TILE_NAME.match(block)})
            if not columns or len(columns) * 2 != len(blocks):
                fail("structure", f"{corner}: tiles {sorted(blocks)} do not form north and south columns")
            lines.append(f"{'column':<7} {'north_pin':>9} {'south_pin':>9} "
                         f"{'north_mean':>10} {'min':>7} {'max':>7} {'south_mean':>10} {'min':>7} {'max':>7} "
                         f"{'spine_mean':>10} {'min':>7} {'max':>7} {'offset':>7}  verdict")
            tile_values = []
            for column in columns:
                north = stats(groups.get(f"gen_col[{column}].u_north", []))
                south = stats(groups.get(f"gen_col[{column}].u_south", []))
                spine = stats(groups.get(f"spine gen_col[{column}]", []))
                tile_values += groups.get(f"gen_col[{column}].u_north", []) + groups.get(f"gen_col[{column}].u_south", [])
                pins = []
                for side in ("north", "south"):
                    entry = result["clock_pin"].get(f"gen_col[{column}].u_{side}")
                    pins.append(f"{(entry[1] + entry[2]) / 2:9.1f}" if entry else f"{'-':>9}")
                    if entry is None:
                        fail("unparsed", f"{corner}: no arrival at gen_col[{column}].u_{side}/{args.clock_pin}")
                if not (north and south and spine):
                    fail("structure", f"{corner}: column {column} lacks tile or spine registers")
                    continue
                offset = max(abs(north[0] - spine[0]), abs(south[0] - spine[0]))
                verdict = "PASS" if offset <= args.skew_limit else "FAIL"
                lines.append(f"{column:<7} {pins[0]} {pins[1]} "
                             f"{north[0]:10.1f} {north[1]:7.1f} {north[2]:7.1f} "
                             f"{south[0]:10.1f} {south[1]:7.1f} {south[2]:7.1f} "
                             f"{spine[0]:10.1f} {spine[1]:7.1f} {spine[2]:7.1f} {offset:7.1f}  {verdict}")
                if "skew" in args.judge and verdict == "FAIL":
                    fail("skew", f"{corner}: column {column} tile and spine means {offset:.1f} ps apart, "
                                 f"limit {args.skew_limit:.1f} ps")
            control = stats(groups.get("control", []))
            tiles = stats(tile_values)
            if control and tiles:
                lines.append(f"control region: mean {control[0]:.1f}, min {control[1]:.1f}, max {control[2]:.1f} "
                             f"over {control[3]} registers, {control[0] - tiles[0]:+.1f} from the mean of all "
                             f"tile registers ({tiles[0]:.1f}); reported, not judged")
            else:
                fail("structure", f"{corner}: no control region or tile registers on {args.clock}")
            lines.append("offset: the larger of |north_mean - spine_mean| and |south_mean - spine_mean|; "
                         "pin: arrival at the cell that the tile's clock pin drives")
        elif args.block:
            fail("unparsed", f"{corner}: no register arrivals")
        lines.append("")

    judged = " and ".join(args.judge)
    limit = f", skew limit {args.skew_limit:.1f} ps" if "skew" in args.judge else ""
    verdict = "PASS" if not failures else "FAIL " + ", ".join(dict.fromkeys(failures))
    lines.append(f"judged: {judged}{limit}")
    lines.append(f"verdict {verdict}")
    text = "\n".join(lines) + "\n"
    report.write_text(text)
    sys.stdout.write(text)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
