#!/usr/bin/env python3
"""Tables of a level's worst endpoints at one corner, by sign-off and by the flow's timings of the same layout.

Usage: endpoint_table.py CORNER SIGNOFF_STA_TSV [HEADING=TABLE ...] [--count N]

Each TABLE comes from runs/endpoint_slacks.tcl; SIGNOFF_STA_TSV is sign-off's sta.tsv of the corner.
Writes reStructuredText to standard output; the run records mark the text that it made.
"""
import argparse
import sys


def flow_table(path):
    slacks = {"setup": {}, "hold": {}}
    with open(path) as table:
        for line in table:
            kind, slack, endpoint, startpoint = line.rstrip("\n").split("\t")
            slacks[kind][endpoint] = float(slack)
    if not slacks["setup"] or not slacks["hold"]:
        sys.exit(f"{path}: no setup or no hold endpoints")
    return slacks


def signoff_table(path):
    slacks = {"setup": {}, "hold": {}}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            kind = {"max": "setup", "min": "hold"}[fields[1]]
            slacks[kind][fields[5]] = (float(fields[4]) * 1000.0, fields[6])
    if not slacks["setup"] or not slacks["hold"]:
        sys.exit(f"{path}: no slack lines")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("corner")
    parser.add_argument("signoff")
    parser.add_argument("sources", nargs="*")
    parser.add_argument("--count", type=int, default=20)
    arguments = parser.parse_args()
    signoff = signoff_table(arguments.signoff)
    sources = []
    for source in arguments.sources:
        heading, path = source.split("=", 1)
        sources.append((heading, flow_table(path)))
    for kind in ("setup", "hold"):
        ends = sorted(signoff[kind], key=lambda end: signoff[kind][end][0])[:arguments.count]
        headings = ["Endpoint", "Start"] + [heading for heading, _ in sources] + ["Sign-off"]
        rows = []
        for end in ends:
            slack, start = signoff[kind][end]
            row = [f"``{end}``", f"``{start}``"]
            for _, table in sources:
                row.append(f"{table[kind][end]:.1f}" if end in table[kind] else "not timed")
            row.append(f"{slack:.1f}")
            rows.append(row)
        widths = [max(len(cell) for cell in column) for column in zip(headings, *rows)]
        rule = "  ".join("=" * width for width in widths)
        print(f"{arguments.count} worst {kind} endpoints, {arguments.corner} corner (ps)")
        print()
        print(rule)
        print("  ".join(cell.ljust(width) for cell, width in zip(headings, widths)).rstrip())
        print(rule)
        for row in rows:
            print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        print(rule)
        print()
        worst = [f"{heading.lower()} {min(table[kind].values()):.1f}" for heading, table in sources]
        worst.append(f"sign-off {min(value[0] for value in signoff[kind].values()):.1f}")
        print(f"Worst {kind} at the {arguments.corner} corner over every endpoint: {', '.join(worst)} ps.")
        print()


if __name__ == "__main__":
    main()
