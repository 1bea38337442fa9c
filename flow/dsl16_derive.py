#!/usr/bin/env python3
# ==============================================================================
# dsl16_derive.py : sources of nassa_dsl16, made from release 1.4's files
# ==============================================================================
"""Writes the derivative nassa_dsl16 (Nassa-DSL Design Specification, section
15) as a project of its own, from the files that the top builds from.

The steps, in order:

1. copy the top's RTL, bench, tests, model, constraints, flow, tool setup,
   design descriptions and Makefile into the copy's folder, with the tile's
   and the derivative's sign-off configurations, which the hand-off check
   reads (ECO 1's own flow, the other configurations and the documents stay
   out);
2. apply the patches in order: the top bench's saturation tests
   (eco/eco1_tb.patch) to the locked bench, then the derivative's
   (dsl16/*.patch): sixteen tiles, its ID and TILES register, its bench and
   its flow settings;
3. rename the top level: every file name and every word ``nassa_dsl`` not
   followed by a digit becomes ``nassa_dsl16``, so that the macro, its module,
   its views and its build folders carry the derivative's name;
4. write a design description for sign-off beside the copy, whose RTL and
   bench files name the copy as paths from the project's root; the bench is
   the copy's patched top bench (--bench), since the project's own is
   written into its build folder.

The copy is then built with its own Makefile, from its own folder, and reads
release 1.4's tile through a link (flow/dsl16.mk)."""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

COPIED = ["Makefile", "design.json", "designs", "rtl", "tb", "tests", "model",
          "constraints", "flow", "tools", "signoff/nassa_tile.toml", "signoff/nassa_dsl16.toml"]
LEFT_OUT = [re.compile(p) for p in (r"^flow/eco1[^/]*$", r"^flow/dsl16[^/]*$")]
OLD_NAME = re.compile(r"nassa_dsl(?![0-9])")
NEW_NAME = "nassa_dsl16"


def tracked(root):
    """Files under the copied folders, as git lists them where it can."""
    try:
        out = subprocess.run(["git", "ls-files", "--", *COPIED], cwd=root, check=True,
                             capture_output=True, text=True).stdout.split()
        if out:
            return sorted(out)
    except (OSError, subprocess.CalledProcessError):
        pass
    files = []
    for top in COPIED:
        path = root / top
        if path.is_file():
            files.append(top)
        else:
            files += [str(p.relative_to(root)) for p in path.rglob("*")
                      if p.is_file() and "__pycache__" not in p.parts]
    return sorted(files)


def patch(copy, patch_file):
    result = subprocess.run(["patch", "-s", "-p1", "--no-backup-if-mismatch", "-d", str(copy)],
                            input=patch_file.read_bytes(), capture_output=True)
    if result.returncode != 0:
        sys.exit(f"dsl16_derive: {patch_file} does not apply:\n"
                 f"{result.stdout.decode()}{result.stderr.decode()}")


def rename(copy):
    """Top level's name in file names and contents; counts what changed."""
    files = changed = 0
    for path in sorted(p for p in copy.rglob("*") if p.is_file()):
        data = path.read_bytes()
        try:
            text = data.decode()
        except UnicodeDecodeError:
            text = None
        if text is not None:
            new = OLD_NAME.sub(NEW_NAME, text)
            if new != text:
                path.write_text(new)
                changed += 1
        if OLD_NAME.search(path.name):
            target = path.with_name(OLD_NAME.sub(NEW_NAME, path.name))
            if target.exists():
                sys.exit(f"dsl16_derive: renaming {path} would overwrite {target}")
            path.rename(target)
            files += 1
    for path in sorted((p for p in copy.rglob("*") if p.is_dir()), key=lambda p: -len(p.parts)):
        if OLD_NAME.search(path.name):
            path.rename(path.with_name(OLD_NAME.sub(NEW_NAME, path.name)))
            files += 1
    return files, changed


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("copy", type=Path, help="the copy's folder, from the project's root")
    parser.add_argument("--design", type=Path, required=True,
                        help="design description for sign-off, written beside the copy")
    parser.add_argument("--patch", type=Path, action="append", default=[],
                        help="patch to apply, in order (the top bench's first, then the derivative's)")
    parser.add_argument("--bench", action="append", default=[],
                        help="bench file of the copy, from the copy's root, in place of the design's")
    args = parser.parse_args()

    root = Path.cwd()
    if args.copy.exists():
        shutil.rmtree(args.copy)
    args.copy.mkdir(parents=True)
    count = 0
    for name in tracked(root):
        if any(p.match(name) for p in LEFT_OUT):
            continue
        target = args.copy / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(root / name, target)
        count += 1
    for patch_file in args.patch:
        patch(args.copy, patch_file)
    files, changed = rename(args.copy)

    design = json.loads((args.copy / "design.json").read_text())
    if design.get("top") != NEW_NAME:
        sys.exit(f"dsl16_derive: the copy's top is {design.get('top')}, not {NEW_NAME}")
    prefix = str(args.copy).rstrip("/") + "/"
    if args.bench:
        design["bench"]["files"] = args.bench
    for name in design["files"] + design["bench"]["files"]:
        if not (args.copy / name).is_file():
            sys.exit(f"dsl16_derive: {name} is not in the copy {args.copy}")
    design["files"] = [prefix + name for name in design["files"]]
    design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
    design["flow"]["config"] = prefix + design["flow"]["config"]
    design["flow"]["sdc"] = [prefix + name for name in design["flow"]["sdc"]]
    args.design.write_text(json.dumps(design, indent=2) + "\n")
    print(f"dsl16_derive: {count} files copied, {len(args.patch)} patches, {files} renamed, "
          f"{changed} with the name changed; {len(design['files'])} RTL files, "
          f"{len(design['bench']['plusargs'])} bench runs")


if __name__ == "__main__":
    main()
