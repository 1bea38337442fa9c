#!/usr/bin/env python3
# ==============================================================================
# eco1_design.py : design description of ECO 1's patched copy
# ==============================================================================
"""Rewrites the patched copy's design description so that its RTL and bench
files name the copy, as paths from the project's root. Test data, the
specification, the model and the flow settings stay the project's own."""

import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=Path, help="design description in the copy")
    parser.add_argument("copy", help="the copy's folder, from the project's root")
    args = parser.parse_args()

    design = json.loads(args.design.read_text())
    prefix = args.copy.rstrip("/") + "/"
    for name in design["files"] + design["bench"]["files"]:
        if not (Path(args.copy) / name).is_file():
            raise SystemExit(f"eco1_design: {name} is not in the copy {args.copy}")
    design["files"] = [prefix + name for name in design["files"]]
    design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
    args.design.write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco1_design: {len(design['files'])} RTL files and {len(design['bench']['files'])} bench files "
          f"in {prefix}, {len(design['bench']['plusargs'])} bench runs")


if __name__ == "__main__":
    main()
