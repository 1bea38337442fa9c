#!/usr/bin/env python3
# ==============================================================================
# stage_balance.py : worst path of each tile datapath stage
# ==============================================================================

import argparse
import os
import pathlib
import re
import subprocess
import sys
import tempfile

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
# Each stage is named by the registers that launch and capture it. Only the
# arithmetic stages are held to the floor. The accumulator loop is exempt.
STAGES = [
    # name             arithmetic  from                                   to
    ("align_project",  True,  ["u_input.beat_data*", "u_unpack.*shift*"],  ["u_operands.g_site*stored*", "u_operands.g_direction*g_half*stored*"]),
    ("operand_fetch",  False, ["u_operands.*stored*"],                    ["u_operands.operand_*", "u_operands.entry_*"]),
    ("multiply",       True,  ["u_operands.operand_*", "u_operands.entry_*"], ["g_lane*u_lane.*_sum*", "g_lane*u_lane.*_carry*"]),
    ("accumulate",     False, ["g_lane*u_lane.*", "u_accumulators.*stored*"], ["u_accumulators.*stored*"]),
    ("max_find",       True,  ["u_accumulators.*stored*"],                ["u_renormalizer.measured*", "u_renormalizer.shift*", "u_renormalizer.number*", "u_renormalizer.reach*"]),
    ("normalize",      True,  ["u_renormalizer.shift*", "u_renormalizer.reach*", "u_renormalizer.number*", "u_accumulators.*stored*"], ["u_renormalizer.result_*"]),
]

FLOOR = 0.60

# Placed tile: wires estimated from the placement, ideal clocks
PLACED = r"""
read_sdc {sdc}
source {set_rc}
estimate_parasitics -placement
"""

# Routed tile: extracted wires and the built clock tree. A driver without
# loads has no wire, so no SPEF names its net, and only loaded ones count.
ROUTED = r"""
read_spef {spef}
with_output_to_variable annotation {{ report_parasitic_annotation -report_unannotated }}
set listing 0
set loaded 0
foreach line [split $annotation "\n"] {{
  if {{ [regexp {{^Found (\d+) unannotated drivers}} $line -> count] }} {{
    puts "UNANNOTATED $count"
    set listing 1
    continue
  }}
  if {{ [regexp {{^Found (\d+) partially unannotated drivers}} $line -> count] }} {{
    puts "PARTIAL $count"
    set listing 0
    continue
  }}
  set name [string map {{\\[ [ \\] ]}} [string trim $line]]
  if {{ !$listing || $name == "" }} {{
    continue
  }}
  set pin [get_pins -quiet [string map {{[ \\[ ] \\] * \\* ? \\?}} $name]]
  if {{ $pin == "" }} {{
    incr loaded
    continue
  }}
  set net [get_nets -quiet -of_objects $pin]
  if {{ $net != "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1 }} {{
    incr loaded
  }}
}}
puts "LOADED $loaded"

# The SDC counts port budgets from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc {sdc}
set_propagated_clock [all_clocks]
"""

TCL = r"""
foreach lib {{{libs}}} {{ read_liberty $lib }}
read_db {odb}
{parasitics}
set period [get_property [get_clocks clk] period]
puts "PERIOD $period"
foreach stage {{{stages}}} {{
  lassign $stage name from to
  set from_pins [get_pins -quiet -of_objects [get_cells -quiet $from] -filter "is_register_clock"]
  set to_cells [get_cells -quiet $to]
  if {{ [llength $from_pins] == 0 || [llength $to_cells] == 0 }} {{
    puts "STAGE $name missing"
    continue
  }}
  set paths [find_timing_paths -from $from_pins -to $to_cells -path_delay max -group_path_count 1]
  if {{ [llength $paths] == 0 }} {{
    puts "STAGE $name nopath"
    continue
  }}
  set path [lindex $paths 0]
  set points [get_property $path points]
  set first [lindex $points 0]
  set last [lindex $points end]
  set launch [get_property $first arrival]
  set arrival [get_property $last arrival]
  set slack [get_property $path slack]
  puts "STAGE $name [expr {{$arrival - $launch}}] $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
}}
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--exe", required=True, help="OpenROAD-compatible executable")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--spef", help="extracted parasitics of a routed tile")
    parser.add_argument("--report", required=True)
    parser.add_argument("--floor", type=float, default=FLOOR)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=600)
    args = parser.parse_args()

    for path in (args.odb, args.sdc, args.spef):
        if path and not pathlib.Path(path).is_file():
            sys.exit(f"stage_balance: {path} is missing")

    platform = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    lib_dir = platform / "lib" / "NLDM"
    libs = []
    for vt in ("LVT", "RVT", "SLVT"):
        libs += sorted(str(p) for p in lib_dir.glob(f"asap7sc7p5t_*_{vt}_SS_nldm_*.lib*") if "FAKE" not in p.name)
    stages = " ".join("{%s {%s} {%s}}" % (name, " ".join(src), " ".join(dst)) for name, _, src, dst in STAGES)
    if args.spef:
        parasitics = ROUTED.format(sdc=args.sdc, spef=args.spef)
    else:
        parasitics = PLACED.format(sdc=args.sdc, set_rc=platform / "setRC.tcl")
    script = TCL.format(libs=" ".join(libs), odb=args.odb, parasitics=parasitics, stages=stages)

    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
        script_path = handle.name
    try:
        result = subprocess.run([args.exe, "-no_init", "-threads", str(args.threads), "-exit", script_path],
                                capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        sys.exit(f"stage_balance: no result within {args.timeout:.0f} s")
    finally:
        os.unlink(script_path)
    if result.returncode != 0:
        sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
        sys.exit("stage_balance: timer failed")

    # Parse
    period = None
    found = {}
    annotation = {}
    for line in result.stdout.splitlines():
        if line.startswith("PERIOD "):
            period = float(line.split()[1])
        elif line.startswith("STAGE "):
            fields = line.split()
            found[fields[1]] = fields[2:]
        elif line.split(" ", 1)[0] in ("UNANNOTATED", "PARTIAL", "LOADED"):
            key, count = line.split()
            annotation[key] = int(count)
    if period is None:
        sys.exit("stage_balance: no clock period in the timer's output")
    if args.spef and set(annotation) != {"UNANNOTATED", "PARTIAL", "LOADED"}:
        sys.exit("stage_balance: no annotation counts in the timer's output")

    # Report
    failures = 0
    lines = [f"tile {args.odb}",
             f"parasitics {args.spef if args.spef else 'estimated from the placement'}"]
    if args.spef:
        verdict = "PASS"
        if annotation["LOADED"] or annotation["PARTIAL"]:
            verdict = "FAIL"
            failures += 1
        lines.append(f"unannotated drivers {annotation['UNANNOTATED']}, {annotation['LOADED']} of them loaded, "
                     f"partly annotated {annotation['PARTIAL']}  {verdict}")
    lines += [f"{'stage':<15} {'kind':<11} {'delay_ps':>9} {'share':>7} {'slack_ps':>9}  verdict  path"]
    for name, arithmetic, _, _ in STAGES:
        kind = "arithmetic" if arithmetic else "exempt"
        fields = found.get(name)
        if not fields or fields[0] in ("missing", "nopath"):
            lines.append(f"{name:<15} {kind:<11} {'-':>9} {'-':>7} {'-':>9}  FAIL     {fields[0] if fields else 'not reported'}")
            failures += 1
            continue
        delay = float(fields[0])
        slack = float(fields[1])
        share = delay / period
        verdict = "PASS"
        if arithmetic and share < args.floor:
            verdict = "FAIL"
            failures += 1
        lines.append(f"{name:<15} {kind:<11} {delay:9.1f} {share:7.1%} {slack:9.1f}  {verdict:<7}  {fields[2]} -> {fields[3]}")
    lines.append(f"period {period:.1f} ps, floor {args.floor:.0%} for arithmetic stages, failures {failures}")
    text = "\n".join(lines) + "\n"
    pathlib.Path(args.report).write_text(text)
    sys.stdout.write(text)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
