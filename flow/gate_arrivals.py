#!/usr/bin/env python3
# ==============================================================================
# gate_arrivals.py : the top's clock arrival by clock gate, and its hold buffers
# ==============================================================================
#
# Runs gate_arrivals.tcl once a corner (slow, then fast, each in a session of
# its own) on the top's final netlist and extracted wires, with the tiles by
# their Liberty views, and tabulates the mean and spread of the clock arrival
# at the registers behind each gate: late arrival at SS, early at FF, as the
# flow's trim counts them. It judges, against the specification's limits for
# the balanced tree (section 9.1):
#
#   - each gate of clk: mean within --gate-limit ps of the mean of the control
#     region's plain clk registers, at SS and at FF;
#   - fabric_clk: its registers on port paths spread (latest less earliest)
#     at most --fabric-limit ps at SS;
#   - the top's hold buffers, counted as instances named hold<N> in the final
#     netlist (the name that timing repair gives them), at most --hold-limit.
#
# A missing input, a session that fails or a line that cannot be read fails.

import argparse
import os
import pathlib
import re
import statistics
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
from flat_timing import corner_libs  # noqa: E402

CORNERS = {"slow": ("SS", "late"), "fast": ("FF", "early")}
HOLD_NAME = re.compile(r"^\s*\w+\s+(hold\d+)\s*\(", re.M)


def run_corner(args, corner, out_dir):
    log = out_dir / f"gate_arrivals_{corner}.log"
    libs = [str(lib) for lib in corner_libs(corner, args.vts)] + [args.tile_lib.format(corner=corner)]
    env = dict(os.environ, ARRIVAL_LIBS=" ".join(libs), ARRIVAL_NETLIST=args.netlist,
               ARRIVAL_SPEF=args.spef, ARRIVAL_SDC=args.sdc)
    missing = [path for path in libs + [args.netlist, args.spef, args.sdc, args.script]
               if not pathlib.Path(path).is_file()]
    if missing:
        return None, f"missing inputs: {' '.join(missing)}"
    with open(log, "w") as handle:
        try:
            code = subprocess.run([args.exe, "-no_init", "-no_splash", "-threads", str(args.threads),
                                   "-exit", args.script], stdout=handle, stderr=subprocess.STDOUT,
                                  env=env, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            return None, f"no result within {args.timeout:.0f} s ({log})"
    if code != 0:
        return None, f"the timer ended with {code} ({log})"
    data = {"registers": [], "tile_pins": [], "gates": None, "count": None, "end": False, "hold_kinds": {}}
    for line in log.read_text().splitlines():
        if not line.startswith("ARRIVAL "):
            continue
        words = line.split()[1:]
        try:
            if words[0] == "register":
                clock, group, port, pin, early, late = words[1:7]
                data["registers"].append((clock, group, port == "1", pin, float(early), float(late)))
            elif words[0] == "tile_pin":
                data["tile_pins"].append((words[1], float(words[2]), float(words[3])))
            elif words[0] == "hold_kind":
                data["hold_kinds"][words[1]] = int(words[2])
            elif words[0] == "gates":
                data["gates"] = int(words[1])
            elif words[0] == "registers":
                data["count"] = int(words[1])
            elif words[0] == "end":
                data["end"] = True
            else:
                return None, f"unparsed line: {line}"
        except (ValueError, IndexError):
            return None, f"unparsed line: {line}"
    if not data["end"] or data["count"] != len(data["registers"]):
        return None, f"the session's results end early ({log})"
    return data, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--exe", required=True)
    parser.add_argument("--script", default=str(pathlib.Path(__file__).with_name("gate_arrivals.tcl")))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--tile-lib", required=True, help="the tile's view, {corner} for slow or fast")
    parser.add_argument("--vts", nargs="+", default=["LVT", "RVT", "SLVT"])
    parser.add_argument("--gate-limit", type=float, default=15.0)
    parser.add_argument("--fabric-limit", type=float, default=50.0)
    parser.add_argument("--hold-limit", type=int, default=2450)
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=900)
    args = parser.parse_args()

    report = pathlib.Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    lines = [f"netlist {args.netlist}", f"SPEF {args.spef}", f"SDC {args.sdc}", ""]
    failures = []

    def fail(reason, text):
        failures.append(reason)
        lines.append(f"FAIL {text}")

    # hold buffers
    netlist = pathlib.Path(args.netlist)
    if netlist.is_file():
        holds = len(set(HOLD_NAME.findall(netlist.read_text())))
        lines.append(f"hold buffers (instances named hold<N> in the final netlist): {holds}, "
                     f"limit {args.hold_limit}")
        if holds > args.hold_limit:
            fail("hold buffers", f"{holds} hold buffers, more than {args.hold_limit}")
    else:
        fail("inputs", f"no netlist {args.netlist}")

    tables = {}
    for corner, (name, edge) in CORNERS.items():
        data, error = run_corner(args, corner, report.parent)
        if error:
            fail("session", f"{corner}: {error}")
            continue
        index = 4 if edge == "early" else 5
        groups = {}
        for clock, group, port, pin, *times in data["registers"]:
            groups.setdefault((clock, group), []).append(times[index - 4])
        tables[corner] = groups
        fabric = [reg[index] for reg in data["registers"] if reg[0] == "fabric_clk" and reg[2]]
        if data["gates"] is None or not data["gates"]:
            fail("structure", f"{corner}: no clock gate in the netlist")
        control = groups.get(("clk", "plain"))
        if not control:
            fail("structure", f"{corner}: no plain clk registers in the control region")
            continue
        reference = statistics.fmean(control)
        lines.append("")
        lines.append(f"== {name}, {edge} arrival (ps); offset from the mean of the control region's "
                     f"{len(control)} plain clk registers ({reference:.1f})")
        lines.append(f"{'clock':<11} {'group':<44} {'flops':>5} {'mean':>7} {'min':>7} {'max':>7} "
                     f"{'spread':>7} {'offset':>7}  verdict")
        for (clock, group), values in sorted(groups.items()):
            mean = statistics.fmean(values)
            offset = mean - reference
            verdict = "-"
            if clock == "clk" and group not in ("plain", "spine"):
                verdict = "PASS" if abs(offset) <= args.gate_limit else "FAIL"
                if verdict == "FAIL":
                    fail("gate offset", f"{name}: {group} {offset:+.1f} ps from the control region's "
                                        f"plain registers, limit {args.gate_limit:.1f}")
            lines.append(f"{clock:<11} {group:<44} {len(values):5d} {mean:7.1f} {min(values):7.1f} "
                         f"{max(values):7.1f} {max(values) - min(values):7.1f} {offset:+7.1f}  {verdict}")
        if fabric:
            spread = max(fabric) - min(fabric)
            mean = statistics.fmean(fabric)
            worst = max(abs(value - mean) for value in fabric)
            judged = corner == "slow"
            verdict = ("PASS" if spread <= args.fabric_limit else "FAIL") if judged else "-"
            lines.append(f"fabric_clk port registers: {len(fabric)}, spread {spread:.1f} ps "
                         f"({min(fabric):.1f} to {max(fabric):.1f}), farthest from their mean {worst:.1f} ps"
                         f"{f', limit {args.fabric_limit:.1f} on the spread' if judged else ''}  {verdict}")
            if verdict == "FAIL":
                fail("fabric spread", f"{name}: fabric_clk port registers spread {spread:.1f} ps, "
                                      f"limit {args.fabric_limit:.1f}")
        else:
            fail("structure", f"{corner}: no fabric_clk register on a port path")
        if corner == "slow":
            kinds = data["hold_kinds"]
            lines.append("hold buffers by the kind of their first endpoint: " +
                         ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())) +
                         f" ({sum(kinds.values())} in all)")
        if data["tile_pins"]:
            pins = [pin[1 if edge == "early" else 2] for pin in data["tile_pins"]]
            lines.append(f"tile clock pins: {len(pins)}, mean {statistics.fmean(pins):.1f} ps "
                         f"(before the tile's own tree); reported, not judged")

    lines.append("")
    lines.append(f"limits: gate offset {args.gate_limit:.1f} ps at SS and FF, fabric_clk port spread "
                 f"{args.fabric_limit:.1f} ps at SS, hold buffers {args.hold_limit}")
    verdict = "PASS" if not failures else "FAIL " + ", ".join(dict.fromkeys(failures))
    lines.append(f"verdict {verdict}")
    text = "\n".join(lines) + "\n"
    report.write_text(text)
    sys.stdout.write(text)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
