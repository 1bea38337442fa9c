#!/usr/bin/env python3
# ==============================================================================
# floorplan.py : grid, readers and pin helpers shared by both levels' plans
# ==============================================================================

import fnmatch
import math
import re
import sys
from pathlib import Path

# ------------------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------------------

ROW = 0.27           # placement row
SITE = 0.054         # placement site
LATTICE = 1.728      # least common multiple of site, M5 and M7 pitches
M5_PITCH = 0.048
M5_OFFSET = 0.012
PIN_WIDTH = 0.024
PIN_LENGTH = 0.192
DBU = 1000

def snap_up(value, step):
    return math.ceil(round(value / step, 6)) * step


def snap_down(value, step):
    return math.floor(round(value / step, 6)) * step


def snap(value, step):
    return round(value / step) * step


def um(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_lef_macro(path, name):
    """Size and pin rectangles of one macro of a LEF."""
    size = None
    pins = {}
    inside = False
    pin = None
    layer = None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == name
            continue
        if not inside:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = []
        elif words[0] == "LAYER" and pin:
            layer = words[1]
        elif words[0] == "RECT" and pin:
            box = [float(v) for v in words[1:5]]
            pins[pin].append((layer, box))
        elif words[0] == "END" and len(words) > 1:
            if words[1] == pin:
                pin = None
            elif words[1] == name:
                break
    if size is None:
        sys.exit(f"floorplan: macro {name} not found in {path}")
    return size, pins


WORD = r"(\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^\s*" + WORD + r"\s+(?:#\(.*?\)\s*)?" + WORD + r"\s*\(", re.S)


def read_netlist(path):
    """Modules with their ports and instances, from a gate-level netlist."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
        name, body = match.group(1), match.group(2)
        ports = []
        for decl in re.finditer(r"\b(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", body):
            names = [n.strip() for n in decl.group(5).split(",")]
            for port in names:
                if decl.group(2):
                    high, low = int(decl.group(3)), int(decl.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports.append((f"{port}[{bit}]", decl.group(1)))
                else:
                    ports.append((port, decl.group(1)))
        instances = []
        for statement in body.split(";"):
            found = INSTANCE.match(statement)
            if not found or found.group(1) in ("input", "output", "inout", "wire", "assign", "reg"):
                continue
            cell, inst = found.group(1), found.group(2).lstrip("\\")
            pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", statement))
            instances.append((cell, inst, pins))
        modules[name] = {"ports": ports, "instances": instances}
    return modules


def cell_area(modules, top, sizes, stop=()):
    """Leaf area under top by top-level instance, hierarchy followed."""
    memo = {}

    def area(module):
        if module in memo:
            return memo[module]
        total = 0.0
        for cell, _, _ in modules[module]["instances"]:
            total += leaf(cell)
        memo[module] = total
        return total

    def leaf(cell):
        if cell in stop:
            return 0.0
        if cell in modules:
            return area(cell)
        if cell not in sizes:
            sys.exit(f"floorplan: no LEF size for cell {cell}")
        width, height = sizes[cell]
        return width * height

    return {inst: leaf(cell) for cell, inst, _ in modules[top]["instances"]}


def port_order(name):
    base, _, rest = name.partition("[")
    return (base, int(rest.rstrip("]")) if rest else -1)


def pick(ports, patterns):
    return sorted((p for p in ports if any(fnmatch.fnmatchcase(p, q) for q in patterns)),
                  key=port_order)


# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

def track(x):
    return snap(x - M5_OFFSET, M5_PITCH) + M5_OFFSET


def spread(names, low, high):
    """Names over [low, high] on M5 tracks, evenly."""
    if not names:
        return []
    tracks = int((high - low) / M5_PITCH)
    step = max(1, tracks // len(names))
    if step * (len(names) - 1) > tracks:
        sys.exit(f"floorplan: {len(names)} pins do not fit in {um(high - low)} um")
    first = track(low + (high - low - step * M5_PITCH * (len(names) - 1)) / 2)
    return [(name, first + i * step * M5_PITCH) for i, name in enumerate(names)]


def pin_command(name, x, edge, die_height):
    y = die_height - PIN_LENGTH / 2 if edge == "north" else PIN_LENGTH / 2
    return (f"place_pin -pin_name {{{name}}} -layer M5 -location {{{um(x)} {um(y)}}} "
            f"-pin_size {{{um(PIN_WIDTH)} {um(PIN_LENGTH)}}}")
