#!/usr/bin/env python3
# ==============================================================================
# port_margins.py : hold and setup at the tiles' stream and reset inputs
# ==============================================================================

import argparse
import os
import pathlib
import re
import statistics
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
from flat_timing import corner_libs  # noqa: E402

# Hold at the fast corner, setup at the slow one
SESSIONS = {"min": "fast", "max": "slow"}
PATHS = ["MARGIN_TOP", "MARGIN_TOP_NETLIST", "MARGIN_TOP_SPEF", "MARGIN_TOP_SDC", "MARGIN_TILE_LIB",
         "MARGIN_TILE_NETLIST", "MARGIN_TILE_SPEF", "MARGIN_TILE_SDC"]
COLUMN = re.compile(r"^gen_col\[(\d+)\]\.u_(north|south)$")
GROUPS = ("handshake", "data", "reset")


def group_of(pin, kind):
    if kind == "reset":
        return "reset"
    return "handshake" if pin in ("site_in_valid", "site_out_ready") else "data"


class Failure(Exception):
    pass


# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------
def run_session(args, paths, level, delay, out_dir):
    corner = SESSIONS[delay]
    libs = [str(lib) for lib in corner_libs(corner, args.vts)]
    if level == "top":
        libs.append(paths["MARGIN_TILE_LIB"].format(corner=corner))
        design, netlist, spef, sdc = (paths[f"MARGIN_TOP{part}"] for part in ("", "_NETLIST", "_SPEF", "_SDC"))
    else:
        design = "nassa_tile"
        netlist, spef, sdc = (paths[f"MARGIN_TILE{part}"] for part in ("_NETLIST", "_SPEF", "_SDC"))
    missing = [path for path in libs + [netlist, spef, sdc, args.script] if not pathlib.Path(path).is_file()]
    if missing:
        raise Failure(f"missing inputs: {' '.join(missing)}")
    env = dict(os.environ, MARGIN_LEVEL=level, MARGIN_DESIGN=design, MARGIN_DELAY=delay,
               MARGIN_LIBS=" ".join(libs), MARGIN_NETLIST=netlist, MARGIN_SPEF=spef, MARGIN_SDC=sdc)
    log = out_dir / f"port_margins_{level}_{corner}.log"
    with open(log, "w") as handle:
        try:
            code = subprocess.run([args.exe, "-no_init", "-no_splash", "-threads", str(args.threads),
                                   "-exit", args.script], stdout=handle, stderr=subprocess.STDOUT,
                                  env=env, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            raise Failure(f"{level} {corner}: no result within {args.timeout:.0f} s ({log})")
    if code != 0:
        raise Failure(f"{level} {corner}: the timer ended with {code} ({log})")

    data = {"reference": None, "clock": {}, "path": {}, "end": False}
    for line in log.read_text().splitlines():
        if not line.startswith("MARGIN "):
            continue
        words = line.split()[1:]
        try:
            if words[0] == "reference":
                data["reference"] = (words[1], float(words[2]), float(words[3]), float(words[4]))
            elif words[0] == "clock":
                data["clock"][words[1]] = (float(words[2]), float(words[3]))
            elif words[0] == "path":
                owner, pin, kind, slack, first, last, launch, holds, held, start = words[1:11]
                data["path"][(owner, pin)] = {
                    "kind": kind, "slack": float(slack), "first": float(first), "last": float(last),
                    "launch": None if launch == "-" else float(launch), "holds": int(holds),
                    "held": float(held), "start": start}
            elif words[0] == "nopath":
                raise Failure(f"{level} {corner}: no path at {words[1]} {words[2]}")
            elif words[0] == "end":
                data["end"] = True
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise Failure(f"{level} {corner}: unparsed line: {line}")
    if not data["end"] or data["reference"] is None or not data["path"]:
        raise Failure(f"{level} {corner}: the session's results end early or are empty ({log})")
    return data


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------
def spread(values):
    return f"{min(values):7.1f} {statistics.median(values):7.1f} {max(values):7.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--exe", required=True)
    parser.add_argument("--script", default=str(pathlib.Path(__file__).with_name("port_margins.tcl")))
    parser.add_argument("--vts", nargs="+", default=["LVT", "RVT", "SLVT"])
    parser.add_argument("--top-margin", type=float, default=14.0, help="the top's hold repair margin (ps)")
    parser.add_argument("--tile-margin", type=float, default=10.0, help="the tile's hold repair margin (ps)")
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=900)
    args = parser.parse_args()

    unset = [name for name in PATHS if not os.environ.get(name)]
    if unset:
        print(f"port margins: not set: {' '.join(unset)}", file=sys.stderr)
        return 1
    paths = {name: os.environ[name] for name in PATHS}
    report = pathlib.Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)

    try:
        tile = {delay: run_session(args, paths, "tile", delay, report.parent) for delay in SESSIONS}
        top = {delay: run_session(args, paths, "top", delay, report.parent) for delay in SESSIONS}
    except Failure as failure:
        print(f"port margins: {failure}", file=sys.stderr)
        return 1

    # every tile instance must show every input that the tile alone shows
    rows = []
    for delay in SESSIONS:
        names = {pin for _, pin in tile[delay]["path"]}
        owners = top[delay]["clock"]
        if not owners:
            print(f"port margins: no tile clock pin in the {SESSIONS[delay]} session", file=sys.stderr)
            return 1
        for owner in owners:
            found = {pin for who, pin in top[delay]["path"] if who == owner}
            if found != names or not COLUMN.match(owner):
                print(f"port margins: {owner} shows {len(found)} of the tile's {len(names)} inputs",
                      file=sys.stderr)
                return 1
    for (owner, pin), hold in sorted(top["min"]["path"].items()):
        setup = top["max"]["path"][(owner, pin)]
        alone_hold = tile["min"]["path"][("tile", pin)]
        alone_setup = tile["max"]["path"][("tile", pin)]
        # from the launching register's clock pin, or from the port
        launch_early = hold["first"] if hold["launch"] is None else hold["launch"]
        launch_late = setup["first"] if setup["launch"] is None else setup["launch"]
        bare = hold["slack"] - hold["held"]
        rows.append({
            "owner": owner, "column": int(COLUMN.match(owner).group(1)), "pin": pin,
            "group": group_of(pin, hold["kind"]),
            "clock_late_ff": top["min"]["clock"][owner][1], "clock_early_ss": top["max"]["clock"][owner][0],
            "delay_min": hold["last"] - launch_early, "delay_max": setup["last"] - launch_late,
            "hold": hold["slack"], "holds": hold["holds"], "held": hold["held"], "bare": bare,
            "alone_hold": alone_hold["slack"], "offset_hold": bare - alone_hold["slack"],
            "need": args.top_margin - (bare - alone_hold["slack"]),
            "setup": setup["slack"], "alone_setup": alone_setup["slack"],
            "offset_setup": setup["slack"] - alone_setup["slack"],
            "offset_setup_bare": setup["slack"] + setup["held"] - alone_setup["slack"]})

    table = report.with_suffix(".tsv")
    keys = list(rows[0])
    table.write_text("\t".join(keys) + "\n" + "".join(
        "\t".join(f"{row[key]:.3f}" if isinstance(row[key], float) else str(row[key]) for key in keys) + "\n"
        for row in rows))

    lines = [f"top {paths['MARGIN_TOP']}: netlist {paths['MARGIN_TOP_NETLIST']}",
             f"  SPEF {paths['MARGIN_TOP_SPEF']}", f"  SDC {paths['MARGIN_TOP_SDC']}",
             f"tile: netlist {paths['MARGIN_TILE_NETLIST']}", f"  SPEF {paths['MARGIN_TILE_SPEF']}",
             f"  SDC {paths['MARGIN_TILE_SDC']}, views {paths['MARGIN_TILE_LIB']}", ""]

    # references
    lines.append("Reference registers of the input budgets (ps): early at FF, late at SS, mean clock arrival")
    for level, data in (("top", top), ("tile", tile)):
        for delay, corner in SESSIONS.items():
            name, early, late, mean = data[delay]["reference"]
            value = early if delay == "min" else late
            lines.append(f"  {level:<5} {corner:<5} {name:<56} {value:8.1f}  mean {mean:8.1f}")
    lines.append("")

    # hold by column
    lines.append(f"Hold at FF by column (ps). Offset is the top's hold slack without its hold cells less "
                 f"the tile's own; need = {args.top_margin:g} - offset, the hold the tile must keep in hand")
    lines.append(f"{'column':>6} {'group':<9} {'pins':>4} {'clock pin':>9} {'delay min   median   max':>24} "
                 f"{'offset min   median   max':>25} {'need':>6} {'slack':>7} {'hold cells':>10}")
    for group in GROUPS:
        for column in sorted({row["column"] for row in rows}):
            part = [row for row in rows if row["column"] == column and row["group"] == group]
            lines.append(f"{column:6d} {group:<9} {len(part):4d} {max(row['clock_late_ff'] for row in part):9.1f} "
                         f"{spread([row['delay_min'] for row in part]):>24} "
                         f"{spread([row['offset_hold'] for row in part]):>25} "
                         f"{max(row['need'] for row in part):6.1f} {min(row['hold'] for row in part):7.1f} "
                         f"{sum(row['holds'] for row in part):10d}")
    lines.append("")

    # hold cells that a tile keeping the given hold in hand leaves the top
    lines.append(f"Top inputs below the top's {args.top_margin:g} ps hold margin, without its hold cells, "
                 f"if the tile keeps exactly this much in hand")
    for group in GROUPS:
        part = [row for row in rows if row["group"] == group]
        need = max(row["need"] for row in part)
        counts = [f"{keep:g} ps: {sum(1 for row in part if keep + row['offset_hold'] < args.top_margin)}"
                  for keep in (0, 10, 20, 30, 40)]
        built = sum(1 for row in part if row["bare"] < args.top_margin)
        lines.append(f"  {group:<9} {', '.join(counts)}; as built {built} of {len(part)}; "
                     f"all met at {need:.1f} ps, {need - args.tile_margin:+.1f} over the tile's "
                     f"{args.tile_margin:g} ps margin")
    lines.append("")

    # setup by column
    lines.append("Setup at SS by column (ps). Offset is the top's setup slack less the tile's own against "
                 "its budget; the tile must keep -offset in hand for the top to stay positive. Bare is the "
                 "worst offset without the top's hold cells")
    lines.append(f"{'column':>6} {'group':<9} {'pins':>4} {'clock pin':>9} {'delay min   median   max':>24} "
                 f"{'offset min   median   max':>25} {'need':>6} {'bare':>6} {'slack':>7}")
    for group in GROUPS:
        for column in sorted({row["column"] for row in rows}):
            part = [row for row in rows if row["column"] == column and row["group"] == group]
            lines.append(f"{column:6d} {group:<9} {len(part):4d} {min(row['clock_early_ss'] for row in part):9.1f} "
                         f"{spread([row['delay_max'] for row in part]):>24} "
                         f"{spread([row['offset_setup'] for row in part]):>25} "
                         f"{-min(row['offset_setup'] for row in part):6.1f} "
                         f"{-min(row['offset_setup_bare'] for row in part):6.1f} {min(row['setup'] for row in part):7.1f}")
    for group in GROUPS:
        part = [row for row in rows if row["group"] == group]
        worst = min(part, key=lambda row: row["offset_setup"])
        lines.append(f"  {group:<9} worst offset {worst['offset_setup']:+.1f} at {worst['owner']}/{worst['pin']} "
                     f"(top slack {worst['setup']:+.1f}, tile alone {worst['alone_setup']:+.1f}); tile alone "
                     f"{min(row['alone_setup'] for row in part):+.1f} at least; worst top slack "
                     f"{min(row['setup'] for row in part):+.1f}, {sum(1 for row in part if row['setup'] < 0)} "
                     f"negative")
    lines.append("")
    lines.append(f"pins {len(rows)}, per pin in {table}")

    text = "\n".join(lines) + "\n"
    report.write_text(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
