#!/usr/bin/env python3
# ==============================================================================
# handoff_sdc.py : stand-alone hand-off SDC and its timing check
# ==============================================================================

import argparse
import os
import pathlib
import re
import signal
import subprocess
import sys
import textwrap
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from flat_timing import CORNERS, LIB_FILES  # noqa: E402

CHECKS = ["setup", "hold"]
GROUPS = ["all", "inputs", "outputs"]

HELPER_SOURCE = re.compile(r"^\s*source\s+\S*/signoff/sdc\.tcl\s*$")
ARRIVAL_SET = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
HELPER_WORDS = re.compile(r"at_mean_arrival|mean_clock_arrival|clock_arrival|/opt/signoff|^\s*source\s", re.M)
BANNER = re.compile(r"\A# =+\n# [^\n]*\n# =+\n")


def corner_libs(corner, vts, macro_libs):
    lib_dir = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
    libs = [lib_dir / name.format(vt=vt, corner=CORNERS[corner]) for vt in vts for name in LIB_FILES]
    return libs + [pathlib.Path(path) for path in macro_libs.get(corner, [])]


# ------------------------------------------------------------------------------
# One timer session
# ------------------------------------------------------------------------------
def run_session(args, log, sdc, corners, arrivals, tree_flag, pins=()):
    env = dict(os.environ, HANDOFF_ODB=args.odb, HANDOFF_SPEF=args.spef, HANDOFF_SDC=str(sdc),
               HANDOFF_CORNERS=" ".join(corners), HANDOFF_ARRIVALS=" ".join(arrivals),
               HANDOFF_PINS=" ".join(pins),
               HANDOFF_TREE_FLAG="1" if tree_flag else "0")
    for corner in corners:
        env[f"HANDOFF_LIBS_{corner}"] = " ".join(str(lib) for lib in corner_libs(corner, args.vts, args.macro_libs))
    start = time.monotonic()
    with open(log, "w") as handle:
        process = subprocess.Popen(
            [args.exe, "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", args.script],
            stdout=handle, stderr=subprocess.STDOUT, env=env, start_new_session=True)
        try:
            code = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            code = "timeout"
    result = parse(log.read_text())
    result.update(code=code, seconds=time.monotonic() - start, log=log)
    return result


def parse(text):
    result = {"annotation": None, "helper": None, "arrivals": {}, "means": {}, "pins": {}, "slack": {},
              "end": False, "unparsed": []}
    for line in text.splitlines():
        if not line.startswith("HANDOFF "):
            continue
        words = line.split()[1:]
        try:
            if words[0] == "annotation":
                result["annotation"] = (int(words[1]), int(words[2]))
            elif words[0] == "helper":
                result["helper"] = words[1]
            elif words[0] == "arrival":
                pin = None if words[3] == "none" else (int(words[3]), " ".join(words[4:]))
                result["arrivals"][words[1]] = (words[2], pin)
            elif words[0] == "pin":
                result["pins"][words[1]] = None if words[2] == "none" else (float(words[2]), float(words[3]))
            elif words[0] == "mean":
                result["means"][(words[1], words[2])] = float(words[3])
            elif words[0] == "slack":
                value = None if words[4] == "none" else float(words[4])
                result["slack"][(words[1], words[2], words[3])] = value
            elif words[0] == "end":
                result["end"] = True
            else:
                result["unparsed"].append(line)
        except (IndexError, ValueError):
            result["unparsed"].append(line)
    return result


def session_faults(result, corners, name):
    faults = []
    if result["code"] == "timeout":
        faults.append(f"{name}: no result within the time limit ({result['log']})")
    elif result["code"] != 0:
        faults.append(f"{name}: the timer ended with {result['code']} ({result['log']})")
    if not result["end"]:
        faults.append(f"{name}: the session's results end early ({result['log']})")
    faults += [f"{name}: unparsed line {line}" for line in result["unparsed"]]
    if result["annotation"] is None:
        faults.append(f"{name}: no annotation count")
    elif result["annotation"] != (0, 0):
        faults.append(f"{name}: {result['annotation'][0]} loaded drivers without parasitics, "
                      f"{result['annotation'][1]} in part")
    for corner in corners:
        for check in CHECKS:
            for group in GROUPS:
                if (corner, check, group) not in result["slack"]:
                    faults.append(f"{name}: no {check} slack of {group} at {corner}")
    return faults


# ------------------------------------------------------------------------------
# Hand-off SDC
# ------------------------------------------------------------------------------
def arrival_variables(text):
    return {found.group(1): found.group(2) for found in map(ARRIVAL_SET.match, text.splitlines()) if found}


def write_handoff(project, target, design, mode, source, odb, arrivals, means):
    """The project's SDC with its reference pins written out."""
    text = project.read_text()
    variables = arrival_variables(text)
    lines = []
    for line in text.splitlines():
        if HELPER_SOURCE.match(line):
            lines.append("# The reference pins below are the register clock pins nearest the mean")
            lines.append("# clock arrival at SS and FF on the routed layout. Mean arrival:")
            for clock in sorted({clock for clock, _ in arrivals.values()}):
                figures = ", ".join(f"{means[(clock, corner)]:.1f} ps at {CORNERS[corner]}"
                                    for corner in CORNERS if (clock, corner) in means)
                lines.append(f"#   {clock}: {figures}")
            lines.append("set_propagated_clock [all_clocks]")
            continue
        if ARRIVAL_SET.match(line):
            continue
        for variable, (clock, pin) in arrivals.items():
            line = line.replace("{*}$" + variable, f"-clock {clock} -reference_pin [get_pins {{{pin}}}]")
        lines.append(line)
    body = "\n".join(lines) + "\n"

    leftover = HELPER_WORDS.findall(body)
    leftover += [f"${variable}" for variable in variables if re.search(r"\$" + variable + r"\b", body)]
    if leftover:
        raise ValueError(f"{target.name} still names {' '.join(sorted(set(leftover)))}")

    body = BANNER.sub("", body).lstrip("\n")
    note = textwrap.fill(f"Generated by flow/handoff_sdc.py from {source} and the routed layout {odb}. "
                         "It reads alone, with the reference pins that the project's constraints resolve "
                         "on that layout written out.", width=76, break_on_hyphens=False)
    banner = ("# " + "=" * 78 + "\n"
              f"# {target.name} : hand-off constraints of {design}, mode {mode}\n"
              "# " + "=" * 78 + "\n\n"
              + "".join(f"# {line}\n" for line in note.splitlines()) + "\n")
    target.write_text(banner + body)


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--exe", required=True, help="OpenROAD-compatible executable")
    parser.add_argument("--script", default=str(pathlib.Path(__file__).with_name("handoff_timing.tcl")))
    parser.add_argument("--design", required=True)
    parser.add_argument("--odb", required=True, help="routed database")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--vts", nargs="+", default=["LVT", "RVT", "SLVT"])
    parser.add_argument("--macro-lib", action="append", default=[], metavar="CORNER=LIB")
    parser.add_argument("--mode", action="append", required=True, metavar="NAME=SDC",
                        help="the project's SDC of a mode, one file")
    parser.add_argument("--source", action="append", default=[], metavar="NAME=SDC",
                        help="the committed SDC that the mode's file comes from, for the header")
    parser.add_argument("--out-dir", required=True, help="folder of the hand-off SDCs")
    parser.add_argument("--check", action="append", default=[], metavar="NAME=SDC",
                        help="judge this hand-off SDC of a mode instead of writing one")
    parser.add_argument("--tolerance", type=float, default=1.0,
                        help="largest slack difference in ps with both corners in one session")
    parser.add_argument("--corner-tolerance", type=float, default=8.0,
                        help="largest slack difference in ps with one corner a session")
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=float, default=900)
    args = parser.parse_args()

    args.macro_libs = {}
    for entry in args.macro_lib:
        corner, _, path = entry.partition("=")
        args.macro_libs.setdefault(corner, []).append(path)
    modes = dict(entry.split("=", 1) for entry in args.mode)
    sources = dict(entry.split("=", 1) for entry in args.source)
    checks = dict(entry.split("=", 1) for entry in args.check)
    report = pathlib.Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    work = report.with_suffix("")
    work.mkdir(parents=True, exist_ok=True)
    out_dir = pathlib.Path(args.out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)

    # Inputs
    inputs = [args.odb, args.spef, args.script, args.exe] + list(modes.values()) + list(checks.values())
    for corner in CORNERS:
        inputs += [str(lib) for lib in corner_libs(corner, args.vts, args.macro_libs)]
    missing = [path for path in inputs if not path or not pathlib.Path(path).is_file()]
    unknown = sorted(set(checks) - set(modes))
    if missing or unknown:
        text = ("hand-off SDC: missing inputs\n" + "".join(f"  {path}\n" for path in missing)
                + "".join(f"  mode {name} has no project SDC\n" for name in unknown) + "verdict FAIL inputs\n")
        report.write_text(text)
        sys.exit(text)

    lines = [f"design {args.design}, layout {args.odb}", f"SPEF {args.spef}",
             f"tolerance {args.tolerance:.1f} ps with both corners in a session, "
             f"{max(args.tolerance, args.corner_tolerance):.1f} ps with one", ""]
    failures = []

    def fail(reason, text):
        failures.append(reason)
        lines.append(f"FAIL {text}")

    for mode, project in modes.items():
        project = pathlib.Path(project)
        lines.append(f"== mode {mode} " + "=" * 64)
        variables = arrival_variables(project.read_text())
        if not variables:
            fail("helper", f"{mode}: {project} sets no budget from the mean clock arrival")

        # Reference pins from both corners at once, as the helper picks them
        resolved = run_session(args, work / f"{mode}_resolve.log", project, list(CORNERS), list(variables), True)
        faults = session_faults(resolved, CORNERS, f"{mode} resolve")
        arrivals = {}
        for variable, clock in variables.items():
            entry = resolved["arrivals"].get(variable)
            if entry is None or entry[1] is None:
                faults.append(f"{mode}: no reference pin for {variable} ({clock}); is the clock tree built?")
            elif entry[1][0] != 1:
                faults.append(f"{mode}: reference pin {entry[1][1]} matches {entry[1][0]} pins")
            else:
                arrivals[variable] = (clock, entry[1][1])
                lines.append(f"reference pin of {clock:<10} {entry[1][1]}")
        order = list(CORNERS)
        for (clock, corner), mean in sorted(resolved["means"].items(), key=lambda item: (item[0][0], order.index(item[0][1]))):
            lines.append(f"mean arrival of {clock:<10} {mean:8.1f} ps at {CORNERS[corner]}")
        for fault in faults:
            fail("session", fault)
        if faults:
            lines.append("")
            continue

        # Hand-off SDC
        if mode in checks:
            handoff = pathlib.Path(checks[mode])
            lines.append(f"hand-off SDC {handoff} (given)")
        else:
            handoff = out_dir / f"{args.design}_{mode}.sdc"
            try:
                write_handoff(project, handoff, args.design, mode, sources.get(mode, str(project)),
                              args.odb, arrivals, resolved["means"])
            except ValueError as error:
                fail("sdc", f"{mode}: {error}")
                lines.append("")
                continue
            lines.append(f"hand-off SDC {handoff}")
        leftover = sorted(set(HELPER_WORDS.findall(handoff.read_text())))
        if leftover:
            fail("alone", f"{mode}: {handoff.name} still names {' '.join(leftover)}")

        # Both SDCs with both corners in one session, as the flow reads them,
        # then a corner a session, as sign-off reads them. Alone at a corner the
        # helper may pick another register, whose arrival and clock
        # reconvergence credit differ, so those rows have a limit of their own.
        sessions = [("both", list(CORNERS))] + [(corner, [corner]) for corner in CORNERS]
        chosen = [pin for _, pin in arrivals.values()]
        table = []
        for label, corners in sessions:
            limit = args.tolerance if label == "both" else max(args.tolerance, args.corner_tolerance)
            if label == "both":
                project_result = resolved
            else:
                project_result = run_session(args, work / f"{mode}_{label}_project.log", project, corners,
                                             list(variables), True, chosen)
                for fault in session_faults(project_result, corners, f"{mode} {label} project"):
                    fail("session", fault)
                for variable, (clock, pin) in arrivals.items():
                    own = project_result["arrivals"].get(variable, (clock, None))[1]
                    theirs = project_result["pins"].get(pin)
                    mine = project_result["pins"].get(own[1]) if own else None
                    if theirs is None or mine is None:
                        fail("session", f"{mode} {label}: no clock arrival at the reference pins of {clock}")
                        continue
                    offset = max(abs(a - b) for a, b in zip(mine, theirs))
                    lines.append(f"{CORNERS[label]} alone: {clock} reference pin {own[1]}, arrival "
                                 f"{offset:.2f} ps from the hand-off pin's")
            handoff_result = run_session(args, work / f"{mode}_{label}_handoff.log", handoff, corners, [], False)
            for fault in session_faults(handoff_result, corners, f"{mode} {label} hand-off"):
                fail("session", fault)
            if handoff_result["helper"] != "absent":
                fail("alone", f"{mode} {label}: the sign-off helper was loaded by the hand-off SDC")
            for corner in corners:
                for check in CHECKS:
                    for group in GROUPS:
                        key = (corner, check, group)
                        table.append((label, key, limit, project_result["slack"].get(key),
                                      handoff_result["slack"].get(key)))

        lines.append("")
        lines.append("worst slack (ps); session 'both' holds SS and FF at once, the others one corner")
        lines.append(f"{'session':<8} {'corner':<6} {'check':<6} {'paths':<8} {'project':>9} {'hand-off':>9} "
                     f"{'diff':>7} {'limit':>6}  verdict")
        for label, (corner, check, group), limit, ours, theirs in table:
            if ours is None and theirs is None:
                verdict, diff = "PASS", ""
            elif ours is None or theirs is None:
                verdict, diff = "FAIL", ""
            else:
                delta = theirs - ours
                verdict = "PASS" if abs(delta) <= limit else "FAIL"
                diff = f"{delta:+7.2f}"
            show = [f"{value:9.2f}" if value is not None else f"{'none':>9}" for value in (ours, theirs)]
            lines.append(f"{label:<8} {CORNERS[corner]:<6} {check:<6} {group:<8} {show[0]} {show[1]} {diff:>7} "
                         f"{limit:6.2f}  {verdict}")
            if verdict == "FAIL":
                failures.append("timing")
        lines.append("")

    reasons = sorted(set(failures))
    lines.append(f"verdict {'FAIL ' + ' '.join(reasons) if reasons else 'PASS'}")
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if reasons else 0)


if __name__ == "__main__":
    main()
