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
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
FLOP = ("SDF", "DFF", "DHL", "DLL", "ICG")
REPAIR = ("BUF", "HB")


def components(path):
    with open(path) as handle:
        text = handle.read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        sys.exit(f"ECO BUDGET FAIL: no COMPONENTS section in {path}")
    cells = {}
    for name, master, rest in COMPONENT.findall(text[start:end]):
        if master.startswith(PHYSICAL):
            continue
        placed = PLACED.search(rest)
        cells[name] = (master, placed.groups() if placed else None)
    if not cells:
        sys.exit(f"ECO BUDGET FAIL: no cells read from {path}")
    return cells


def compare(level, base_path, eco_path):
    base = components(base_path)
    eco = components(eco_path)
    added = [name for name in eco if name not in base]
    removed = [name for name in base if name not in eco]
    resized = [name for name in eco if name in base and eco[name][0] != base[name][0]]
    moved = [name for name in eco if name in base and eco[name][1] != base[name][1]]
    flops = [name for name in added if eco[name][0].startswith(FLOP)]
    buffers = [name for name in added if eco[name][0].startswith(REPAIR) and name not in flops]
    gates = [name for name in added if name not in flops and name not in buffers]
    print(f"{level}: {len(base)} cells, {len(added)} added ({len(gates)} gates, {len(flops)} flops, "
          f"{len(buffers)} buffers), {len(removed)} removed, {len(resized)} resized, {len(moved)} moved")
    for name in sorted(gates + flops):
        print(f"  {name} {eco[name][0]}")
    return len(gates), len(flops)


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    tiles = int(sys.argv[1])
    tile_gates, tile_flops = compare("tile", sys.argv[2], sys.argv[3])
    top_gates, top_flops = compare("top", sys.argv[4], sys.argv[5])

    # Every tile instance carries the tile's change, so the budget counts it once a tile.
    gates = tiles * tile_gates + top_gates
    flops = tiles * tile_flops + top_flops
    print(f"chip: {gates} gates ({tiles} x {tile_gates} + {top_gates}), budget {GATE_BUDGET}; "
          f"{flops} flops ({tiles} x {tile_flops} + {top_flops}), budget {FLOP_BUDGET}")
    if gates > GATE_BUDGET or flops > FLOP_BUDGET:
        print("ECO BUDGET FAIL")
        sys.exit(1)
    print("ECO BUDGET PASS")


main()
