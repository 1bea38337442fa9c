#!/usr/bin/env python3
# ==============================================================================
# break_reset.py : copy of the top's RTL with one reset bug
# ==============================================================================

import argparse
import json
import pathlib
import sys

# Each bug replaces a few lines of one file and names the failure that the
# reset-stepping bench (stale_answer, fabric_clear) or the crossing-order
# bench (toggle_clear, take_block) must report for it.
BUGS = {
    # a write cut by the compute reset takes its answer from the stale copy
    "stale_answer": (
        "rtl/top/dsl_cdc.sv",
        "assign write_ok      = !core_reset_fabric & copy_answer_ok;",
        "assign write_ok      = copy_answer_ok;",
        "answered OKAY",
    ),
    # the write request survives a compute reset and lands after it
    "fabric_clear": (
        "rtl/top/dsl_cdc.sv",
        "assign fabric_clear  = fabric_link_reset | core_reset_fabric;",
        "assign fabric_clear  = fabric_link_reset;",
        "after the reset ended",
    ),
    # the fabric reset clears the write toggle in the same edge as it sets
    # the link reset, so the toggle's synchronizer can resolve first
    "toggle_clear": (
        "rtl/top/dsl_cdc.sv",
        "    if (fabric_clear) begin\n      write_toggle    <= 1'b0;",
        "    if (!fabric_rst_n || fabric_clear) begin\n      write_toggle    <= 1'b0;",
        "the fabric reset changed LATTICE",
    ),
    # a configuration take is not blocked while the crossing is cleared
    "take_block": (
        "rtl/top/dsl_cdc.sv",
        "& !take_q & !compute_clear;\n\n  always_ff @(posedge clk) begin\n    if (compute_clear) begin\n"
        "      write_seen    <= 1'b0;\n      take_q        <= 1'b0;",
        "& !take_q;\n\n  always_ff @(posedge clk) begin\n    if (compute_clear) begin\n"
        "      write_seen    <= 1'b0;\n      take_q        <= config_take_next;",
        "the fabric reset changed LATTICE",
    ),
}

parser = argparse.ArgumentParser()
parser.add_argument("design", help="design description with the RTL list")
parser.add_argument("out", help="folder of the copy")
parser.add_argument("--bug", default="stale_answer", choices=sorted(BUGS))
args = parser.parse_args()

files = json.load(open(args.design))["files"]
target, before, after, reason = BUGS[args.bug]
if target not in files:
    sys.exit(f"break_reset: {target} is not in {args.design}")

out = pathlib.Path(args.out)
for name in files:
    text = pathlib.Path(name).read_text()
    if name == target:
        if text.count(before) != 1:
            sys.exit(f"break_reset: '{before}' not found exactly once in {name}")
        text = text.replace(before, after)
    copy = out / name
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(text)
(out / "reason.txt").write_text(reason + "\n")
print(f"break_reset: {args.bug} in {out / target}")
