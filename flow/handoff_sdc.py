#!/usr/bin/env python3
# ==============================================================================
# handoff_sdc.py : hand-off SDC of each mode and corner, and its check
# ==============================================================================

import argparse
import concurrent.futures
import os
import pathlib
import re
import shutil
import signal
import subprocess
import sys
import textwrap
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from flat_timing import LIB_FILES  # noqa: E402

CORNERS = ["SS", "FF"]
CHECKS = ["setup", "hold"]
GROUPS = ["all", "inputs", "outputs"]

HELPER_SOURCE = re.compile(r"^\s*source\s+\S*/signoff/sdc\.tcl\s*$")
ARRIVAL_SET = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
HELPER_WORDS = re.compile(r"at_mean_arrival|mean_clock_arrival|clock_arrival|/opt/signoff|^\s*source\s", re.M)
BANNER = re.compile(r"\A# =+\n# [^\n]*\n# =+\n")
PORT_DELAY = re.compile(r"^(?P<lead>\s*(?P<command>set_input_delay|set_output_delay)\s+)\{\*\}\$(?P<variable>\w+)\s+"
                        r"(?P<side>-min|-max)\s+(?P<value>\S+)(?P<rest>.*)$")


def cell_libs(corner, vts):
    lib_dir = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
    return [lib_dir / name.format(vt=vt, corner=corner) for vt in vts for name in LIB_FILES]


def pairs_of(entries, what):
    found = {}
    for entry in entries:
        key, equals, value = entry.partition("=")
        if not equals or not key or not value:
            sys.exit(f"hand-off SDC: {what} '{entry}' is not KEY=VALUE")
        found.setdefault(key, []).append(value)
    return found


def version(exe):
    try:
        run = subprocess.run([exe, "-version"], capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired):
        return "unknown version"
    words = (run.stdout + run.stderr).split()
    return words[0] if words else "unknown version"


# ------------------------------------------------------------------------------
# One timer session
# ------------------------------------------------------------------------------
def run_session(args, exe, log, settings):
    env = dict(os.environ, HANDOFF_DEF="", HANDOFF_LEFS="", HANDOFF_NETLIST="", HANDOFF_DESIGN=args.design,
               HANDOFF_ARRIVALS="", HANDOFF_TREE_FLAG="0")
    env.update(settings)
    start = time.monotonic()
    with open(log, "w") as handle:
        process = subprocess.Popen([exe, "-no_init", "-no_splash", "-threads", "1", "-exit", args.script],
                                   stdout=handle, stderr=subprocess.STDOUT, env=env, start_new_session=True)
        try:
            code = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            code = "timeout"
    result = parse(log.read_text(errors="replace"))
    result.update(code=code, seconds=time.monotonic() - start, log=log)
    return result


def parse(text):
    result = {"annotation": None, "helper": None, "arrivals": {}, "means": {}, "slack": {}, "endpoints": {},
              "references": {}, "end": False, "unparsed": []}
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
            elif words[0] == "mean":
                result["means"][words[1]] = float(words[2])
            elif words[0] == "slack":
                result["slack"][(words[1], words[2])] = None if words[3] == "none" else float(words[3])
            elif words[0] == "endpoint":
                ends = result["endpoints"].setdefault((words[1], words[2]), {})
                name = " ".join(words[4:])
                ends[name] = min(float(words[3]), ends.get(name, float("inf")))
            elif words[0] == "reference":
                result["references"][words[1]] = (float(words[2]), float(words[3]))
            elif words[0] == "end":
                result["end"] = True
            else:
                result["unparsed"].append(line)
        except (IndexError, ValueError):
            result["unparsed"].append(line)
    return result


def session_faults(result, name):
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
    for check in CHECKS:
        for group in GROUPS:
            if (check, group) not in result["slack"]:
                faults.append(f"{name}: no {check} slack of {group}")
    return faults


# ------------------------------------------------------------------------------
# Hand-off SDC
# ------------------------------------------------------------------------------
def arrival_variables(text):
    return {found.group(1): found.group(2) for found in map(ARRIVAL_SET.match, text.splitlines()) if found}


def write_handoff(project, target, design, mode, corner, source, layout, references):
    """The project's SDC with the clock arrival of one corner written out."""
    text = project.read_text()
    variables = arrival_variables(text)
    lines = []
    for line in text.splitlines():
        if HELPER_SOURCE.match(line):
            lines += ["# Each budget counts from the clock arrival at the register clock pin nearest",
                      f"# the mean arrival at {corner}. That arrival is written out as figures of {corner},",
                      "# a -max from the pin's late arrival and a -min from its early one, as the",
                      "# sign-off timer applies a -reference_pin. The other corner has its own file.",
                      "set_propagated_clock [all_clocks]"]
            continue
        found = ARRIVAL_SET.match(line)
        if found:
            variable = found.group(1)
            clock, pin, mean, early, late = references[variable]
            lines += [f"# {clock}: {pin}, mean arrival of the registers {mean:.1f} ps",
                      f"set {variable}_early {early:8.3f}",
                      f"set {variable}_late  {late:8.3f}"]
            continue
        delay = PORT_DELAY.match(line)
        if delay and delay.group("variable") in references:
            variable = delay.group("variable")
            side = "late" if delay.group("side") == "-max" else "early"
            sign = "+" if delay.group("command") == "set_input_delay" else "-"
            value = f"[expr {{{delay.group('value')} {sign} ${variable}_{side}}}]"
            line = (f"{delay.group('lead')}-clock {references[variable][0]} {delay.group('side')} {value}"
                    f"{delay.group('rest')}")
        lines.append(line)
    body = "\n".join(lines) + "\n"

    leftover = HELPER_WORDS.findall(body)
    leftover += [f"${variable}" for variable in variables if re.search(r"\$" + variable + r"\b", body)]
    if leftover:
        raise ValueError(f"{target.name} still names {' '.join(sorted(set(leftover)))}")

    body = BANNER.sub("", body).lstrip("\n")
    note = textwrap.fill(f"Generated by flow/handoff_sdc.py from {source} and the routed layout {layout}, "
                         f"for corner {corner} alone. It reads alone, with the clock arrivals that the "
                         f"project's constraints take at {corner} written out as figures.", width=76,
                         break_on_hyphens=False)
    banner = ("# " + "=" * 78 + "\n"
              f"# {target.name} : hand-off constraints of {design}, mode {mode} at {corner}\n"
              "# " + "=" * 78 + "\n\n"
              + "".join(f"# {line}\n" for line in note.splitlines()) + "\n")
    target.write_text(banner + body)


# ------------------------------------------------------------------------------
# One mode at one corner
# ------------------------------------------------------------------------------
def run_pair(args, mode, corner, project, source, given):
    """Project's timing, hand-off SDC and its timing, with this corner alone."""
    lines = [f"== mode {mode} at {corner} " + "=" * (62 - len(mode) - len(corner))]
    failures = []

    def fail(reason, text):
        failures.append(reason)
        lines.append(f"FAIL {text}")

    work = args.work
    variables = arrival_variables(project.read_text())
    if not variables:
        fail("helper", f"{project} sets no budget from the mean clock arrival")
    project_libs = [str(lib) for lib in cell_libs(corner, args.vts)] + args.macro_libs.get(corner, [])
    handoff_libs = [str(lib) for lib in cell_libs(corner, args.vts)] + args.handoff_macro_libs.get(corner, [])

    # The project's constraints with the helper, as sign-off reads them
    ours = run_session(args, args.project_exe, work / f"{mode}_{corner}_project.log",
                       {"HANDOFF_LIBS": " ".join(project_libs), "HANDOFF_LEFS": " ".join(args.lef),
                        "HANDOFF_DEF": args.def_file, "HANDOFF_SPEF": args.spef, "HANDOFF_SDC": str(project),
                        "HANDOFF_ARRIVALS": " ".join(variables), "HANDOFF_TREE_FLAG": "1"})
    faults = session_faults(ours, "project")
    if ours["helper"] != "present":
        faults.append("project: the project's SDC did not load the sign-off helper")
    references = {}
    for variable, clock in variables.items():
        entry = ours["arrivals"].get(variable)
        if entry is None or entry[1] is None:
            faults.append(f"no reference pin for {variable} ({clock}); is the clock tree built?")
        elif entry[1][0] != 1:
            faults.append(f"reference pin {entry[1][1]} matches {entry[1][0]} pins")
        elif clock not in ours["means"] or variable not in ours["references"]:
            faults.append(f"no mean arrival of {clock} or no arrival at {entry[1][1]}")
        else:
            early, late = ours["references"][variable]
            references[variable] = (clock, entry[1][1], ours["means"][clock], early, late)
            lines.append(f"reference pin of {clock:<10} at {corner}: {entry[1][1]}, early {early:.3f} ps, "
                         f"late {late:.3f} ps, mean of the registers {ours['means'][clock]:.1f} ps")
    for fault in faults:
        fail("session", fault)
    if faults:
        return lines, failures, [], None

    if given:
        handoff = pathlib.Path(given)
        lines.append(f"hand-off SDC {handoff} (given)")
    else:
        handoff = pathlib.Path(args.out_dir) / f"{args.design}_{mode}_{corner}.sdc"
        try:
            write_handoff(project, handoff, args.design, mode, corner, source, args.def_file, references)
        except ValueError as error:
            fail("sdc", str(error))
            return lines, failures, [], None
        lines.append(f"hand-off SDC {handoff}")
    leftover = sorted(set(HELPER_WORDS.findall(handoff.read_text())))
    if leftover:
        fail("alone", f"{handoff.name} still names {' '.join(leftover)}")

    # The hand-off files alone, as an integrator reads them
    theirs = run_session(args, args.handoff_exe, work / f"{mode}_{corner}_handoff.log",
                         {"HANDOFF_LIBS": " ".join(handoff_libs), "HANDOFF_NETLIST": args.netlist,
                          "HANDOFF_SPEF": args.handoff_spef[corner], "HANDOFF_SDC": str(handoff)})
    for fault in session_faults(theirs, "hand-off"):
        fail("session", fault)
    if theirs["helper"] != "absent":
        fail("alone", "the hand-off SDC loaded the sign-off helper")

    # Worst slack of each kind, then every endpoint of the paths from the
    # inputs and every output, so that no port path hides behind the worst
    table = []
    largest = 0.0
    for check in CHECKS:
        for group in GROUPS:
            mine, other = ours["slack"].get((check, group)), theirs["slack"].get((check, group))
            delta = None if mine is None or other is None else other - mine
            if delta is None and (mine, other) != (None, None):
                verdict = "FAIL"
            else:
                verdict = "PASS" if delta is None or abs(delta) <= args.tolerance else "FAIL"
                largest = max(largest, abs(delta or 0.0))
            if verdict == "FAIL":
                failures.append("timing")
            table.append((mode, corner, check, group, mine, other, delta, verdict))
    for check in CHECKS:
        for group in GROUPS[1:]:
            mine = ours["endpoints"].get((check, group), {})
            other = theirs["endpoints"].get((check, group), {})
            alone = sorted(set(mine) ^ set(other))
            if alone:
                fail("timing", f"{check} {group}: {len(alone)} endpoints timed on one side only: "
                               f"{' '.join(alone[:6])}")
            if not mine and ours["slack"].get((check, group)) is not None:
                fail("timing", f"{check} {group}: a worst slack but no endpoint listed")
            shared = sorted(set(mine) & set(other), key=lambda name: -abs(other[name] - mine[name]))
            if not shared:
                continue
            worst = shared[0]
            delta = other[worst] - mine[worst]
            largest = max(largest, abs(delta))
            lines.append(f"{check:<5} {group:<7} {len(shared):5d} endpoints, largest difference {delta:+.2f} ps "
                         f"at {worst}")
            over = [name for name in shared if abs(other[name] - mine[name]) > args.tolerance]
            if over:
                fail("timing", f"{check} {group}: {len(over)} endpoints differ by more than {args.tolerance:.2f} ps")
    lines.append(f"sessions {ours['seconds']:.0f} s and {theirs['seconds']:.0f} s")
    return lines, failures, table, largest


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--project-exe", required=True, help="timer of the project's side, as sign-off runs it")
    parser.add_argument("--handoff-exe", required=True, help="timer of the hand-off side, as an integrator runs it")
    parser.add_argument("--script", default=str(pathlib.Path(__file__).with_name("handoff_timing.tcl")))
    parser.add_argument("--design", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro abstracts")
    parser.add_argument("--spef", required=True, help="the flow's extraction of the routed layout")
    parser.add_argument("--netlist", required=True, help="hand-off netlist")
    parser.add_argument("--handoff-spef", action="append", required=True, metavar="CORNER=SPEF")
    parser.add_argument("--vts", nargs="+", default=["LVT", "RVT", "SLVT"])
    parser.add_argument("--macro-lib", action="append", default=[], metavar="CORNER=LIB")
    parser.add_argument("--handoff-macro-lib", action="append", default=[], metavar="CORNER=LIB")
    parser.add_argument("--mode", action="append", required=True, metavar="NAME=SDC",
                        help="the project's SDC of a mode, one file")
    parser.add_argument("--source", action="append", default=[], metavar="NAME=SDC",
                        help="the committed SDC that the mode's file comes from, for the header")
    parser.add_argument("--corner", action="append", choices=CORNERS)
    parser.add_argument("--out-dir", required=True, help="folder of the hand-off SDCs")
    parser.add_argument("--check", action="append", default=[], metavar="MODE:CORNER=SDC",
                        help="judge this hand-off SDC instead of writing one, and only this pair")
    parser.add_argument("--tolerance", type=float, default=1.0, help="largest slack difference in ps")
    parser.add_argument("--report", required=True)
    parser.add_argument("--jobs", type=int, default=2, help="sessions at once, one thread each")
    parser.add_argument("--timeout", type=float, default=900)
    args = parser.parse_args()

    args.macro_libs = pairs_of(args.macro_lib, "macro Liberty")
    args.handoff_macro_libs = pairs_of(args.handoff_macro_lib, "hand-off macro Liberty")
    args.handoff_spef = {corner: paths[-1] for corner, paths in pairs_of(args.handoff_spef, "SPEF").items()}
    modes = {name: pathlib.Path(paths[-1]) for name, paths in pairs_of(args.mode, "mode").items()}
    sources = {name: paths[-1] for name, paths in pairs_of(args.source, "source").items()}
    checks = {}
    for key, paths in pairs_of(args.check, "check").items():
        mode, _, corner = key.partition(":")
        checks[(mode, corner)] = paths[-1]
    corners = args.corner or CORNERS
    pairs = list(checks) if checks else [(mode, corner) for mode in modes for corner in corners]

    report = pathlib.Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    args.work = report.with_suffix("")
    args.work.mkdir(parents=True, exist_ok=True)
    for log in args.work.glob("*.log"):
        log.unlink()
    pathlib.Path(args.out_dir).mkdir(parents=True, exist_ok=True)

    # Inputs
    inputs = [args.def_file, args.spef, args.netlist, args.script] + args.lef + [str(path) for path in modes.values()]
    inputs += list(checks.values())
    for corner in {corner for _, corner in pairs}:
        inputs += [str(lib) for lib in cell_libs(corner, args.vts)]
        inputs += args.macro_libs.get(corner, []) + args.handoff_macro_libs.get(corner, [])
        inputs.append(args.handoff_spef.get(corner, f"hand-off SPEF of {corner}"))
    missing = [path for path in inputs if not pathlib.Path(path).is_file()]
    missing += [f"timer {exe}" for exe in (args.project_exe, args.handoff_exe) if not shutil.which(exe)]
    missing += [f"mode {mode} has no project SDC" for mode, _ in pairs if mode not in modes]
    missing += [f"corner {corner} is neither SS nor FF" for _, corner in pairs if corner not in CORNERS]
    if missing:
        text = ("hand-off SDC: missing inputs\n" + "".join(f"  {path}\n" for path in missing)
                + "verdict FAIL inputs\n")
        report.write_text(text)
        sys.exit(text)

    lines = [f"design {args.design}, layout {args.def_file}",
             f"project's side: {args.project_exe} {version(args.project_exe)}, routed layout, SPEF {args.spef}, "
             "the project's SDC with the sign-off helper",
             f"hand-off side: {args.handoff_exe} {version(args.handoff_exe)}, netlist {args.netlist}, "
             "hand-off SPEF and SDC",
             f"one corner a session, limit {args.tolerance:.2f} ps on every worst slack and port endpoint", ""]
    failures = []
    table = []
    largest = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = [pool.submit(run_pair, args, mode, corner, modes[mode], sources.get(mode, str(modes[mode])),
                               checks.get((mode, corner))) for mode, corner in pairs]
        for (mode, corner), future in zip(pairs, futures):
            pair_lines, pair_failures, pair_table, pair_largest = future.result()
            reasons = " ".join(sorted(set(pair_failures)))
            lines += pair_lines + [f"pair {mode} {corner}: {'FAIL ' + reasons if reasons else 'PASS'}", ""]
            failures += pair_failures
            table += pair_table
            largest[(mode, corner)] = pair_largest

    lines.append("worst slack (ps), each pair in sessions of one corner")
    lines.append(f"{'mode':<6} {'corner':<6} {'check':<6} {'paths':<8} {'project':>9} {'hand-off':>9} "
                 f"{'diff':>7} {'limit':>6}  verdict")
    for mode, corner, check, group, mine, other, delta, verdict in table:
        shown = [f"{value:9.2f}" if value is not None else f"{'none':>9}" for value in (mine, other)]
        diff = f"{delta:+7.2f}" if delta is not None else f"{'':>7}"
        lines.append(f"{mode:<6} {corner:<6} {check:<6} {group:<8} {shown[0]} {shown[1]} {diff} "
                     f"{args.tolerance:6.2f}  {verdict}")
    lines.append("")
    for (mode, corner), value in largest.items():
        shown = f"{value:.2f} ps" if value is not None else "not measured"
        lines.append(f"worst difference {mode} {corner}: {shown}, over the worst slacks and every port endpoint")

    reasons = sorted(set(failures))
    lines.append(f"verdict {'FAIL ' + ' '.join(reasons) if reasons else 'PASS'}")
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if reasons else 0)


if __name__ == "__main__":
    main()
