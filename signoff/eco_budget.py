#!/usr/bin/env python3
"""The second revision's gate and flop budget, from each level's base and second-revision layouts.

usage: eco_budget.py TILES TILE_BASE.def TILE_ECO.def TOP_BASE.def TOP_ECO.def
"""
import re
import sys

GATE_BUDGET = 100
FLOP_BUDGET = 4
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\b(.*?);", re.M)
PLACED = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
NET = re.compile(r"^\s*-\s+(\S+)(.*?);", re.M | re.S)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
FLOP = ("SDF", "DFF", "DHL", "DLL", "ICG")
SPARE = "spare_"


def section(path, text, name):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}", start)
    if start < 0 or end < 0:
        sys.exit(f"ECO BUDGET FAIL: no {name} section in {path}")
    return text[start:end]


def read(path):
    with open(path) as handle:
        text = handle.read()
    cells = {}
    for name, master, rest in COMPONENT.findall(section(path, text, "COMPONENTS")):
        placed = PLACED.search(rest)
        cells[name] = (master, placed.groups() if placed else None)
    if not cells:
        sys.exit(f"ECO BUDGET FAIL: no cells read from {path}")
    pins = {}
    for net, body in NET.findall(section(path, text, "NETS")):
        for cell, pin in CONNECTION.findall(body.split("+")[0]):
            if cell != "PIN":
                pins.setdefault(cell, {})[pin] = net
    return cells, pins


def compare(level, base_path, eco_path):
    base, base_pins = read(base_path)
    eco, eco_pins = read(eco_path)
    added = [name for name in eco if name not in base]
    removed = [name for name in base if name not in eco]
    resized = [name for name in eco if name in base and eco[name][0] != base[name][0]]
    moved = [name for name in eco if name in base and eco[name][1] != base[name][1]]
    rewired = [name for name in eco if name in base and eco_pins.get(name, {}) != base_pins.get(name, {})]
    spares = [name for name in base if name.startswith(SPARE)]
    used = [name for name in rewired if name.startswith(SPARE)]
    changed = used + added
    flops = [name for name in changed if eco[name][0].startswith(FLOP)]
    gates = [name for name in changed if name not in flops]
    print(f"{level}: {len(base)} cells, {len(spares)} spares, {len(used)} spares used, {len(added)} added, "
          f"{len(removed)} removed, {len(resized)} resized, {len(moved)} moved, "
          f"{len(rewired) - len(used)} other cells rewired")
    for name in sorted(changed):
        print(f"  {name} {eco[name][0]}{' (added)' if name in added else ''}")
    metal_only = not (added or removed or resized or moved)
    return len(gates), len(flops), metal_only


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    tiles = int(sys.argv[1])
    tile_gates, tile_flops, tile_metal = compare("tile", sys.argv[2], sys.argv[3])
    top_gates, top_flops, top_metal = compare("top", sys.argv[4], sys.argv[5])

    # Every tile instance carries the tile's change, so the budget counts it once a tile.
    gates = tiles * tile_gates + top_gates
    flops = tiles * tile_flops + top_flops
    print(f"chip: {gates} gates ({tiles} x {tile_gates} + {top_gates}), budget {GATE_BUDGET}; "
          f"{flops} flops ({tiles} x {tile_flops} + {top_flops}), budget {FLOP_BUDGET}")
    failed = gates > GATE_BUDGET or flops > FLOP_BUDGET
    if not (tile_metal and top_metal):
        print("a level's base cells were added, removed, resized or moved, so the change is not in metal only")
        failed = True
    print("ECO BUDGET FAIL" if failed else "ECO BUDGET PASS")
    sys.exit(1 if failed else 0)


main()
