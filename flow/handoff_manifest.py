#!/usr/bin/env python3
# ==============================================================================
# handoff_manifest.py : manifest of one level's hand-off files
# ==============================================================================

import argparse
import csv
import datetime
import hashlib
import subprocess
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def checkout():
    """Commit of the checkout, and whether its tree differs from that commit."""
    try:
        commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        described = subprocess.run(["git", "describe", "--always", "--tags"], capture_output=True, text=True,
                                   check=True).stdout.strip()
        status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        sys.exit(f"handoff manifest: no git checkout here ({error})")
    return commit, described, bool(status.strip())


def stamp(seconds):
    return datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--run", required=True, help="name of this hand-off run")
    parser.add_argument("--entry", action="append", required=True, metavar="FILE,KIND,VIEW,SOURCE",
                        help="hand-off file, its kind, its corner or mode (or -), and what it was made from")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    commit, described, dirty = checkout()
    state = f"{described} modified" if dirty else described
    rows = []
    missing = []
    for entry in args.entry:
        name, kind, view, source = entry.split(",", 3)
        path = Path(name)
        if not path.is_file():
            missing.append(name)
            continue
        source_path = Path(source.split(" ")[0])
        made = stamp(source_path.stat().st_mtime) if source_path.is_file() else "-"
        rows.append([path.name, kind, view, sha256(path), path.stat().st_size, source, made, args.run, state])
    if missing:
        sys.exit("handoff manifest: missing files\n" + "".join(f"  {name}\n" for name in missing))

    out = Path(args.out)
    with open(out, "w", newline="") as handle:
        handle.write(f"# Hand-off of {args.design}, run {args.run}, written {stamp(datetime.datetime.now().timestamp())}\n")
        handle.write(f"# Checkout {commit}{' with uncommitted changes (modified)' if dirty else ''}\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["file", "kind", "corner_or_mode", "sha256", "bytes", "source", "source_time", "run", "commit"])
        writer.writerows(rows)
    print(f"manifest: {out}, {len(rows)} files, run {args.run}, checkout {state}")


if __name__ == "__main__":
    main()
