#!/usr/bin/env python3
"""usage: power_table.py --level NAME=RUN [--level NAME=RUN]... [--lef FILE]... [--sram-mw MW]
[--bus NAME=PATTERN]... [--clock-mhz MHZ]

Power of sign-off power runs by level, unit, cell class and kind (internal, switching, leakage),
the hold cells by path class, and the toggle rate of the wide buses, from each run's
power/instances.tsv, activity/activity.tcl and layout/final.v."""

import argparse
import collections
import fnmatch
import json
import re
import sys
from pathlib import Path

KINDS = ("internal_w", "switching_w", "leakage_w", "total_w")
CELL_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
REPAIR_PREFIXES = ("rebuffer", "split", "input", "output", "wire", "max_length", "max_cap", "load_slew",
                   "fanout", "place", "gain", "clone", "buffer")
CLASSES = ("registers", "clock gates", "clock buffers and inverters", "combinational logic",
           "repair buffers and inverters", "hold cells", "spares", "SRAMs", "blocks")


def fail(message):
    print(f"POWER TABLE FAIL: {message}")
    sys.exit(1)


def read_lef_outputs(paths):
    outputs = collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1].split("[")[0]
            elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
    return outputs


def read_netlist(path):
    """instances as name -> (cell, {pin: net}), with escaped names unescaped"""
    text = Path(path).read_text()
    body = text.split(";", 1)[1]
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\)\s*;", re.S | re.M)
    for match in pattern.finditer(body):
        cell, name, ports = match.groups()
        if cell in ("wire", "input", "output", "assign", "module", "endmodule"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|\{[^{}]*\}|[^()]*?)\s*\)", ports):
            net = net.strip()
            # a block's bus pin takes a concatenation, most significant bit first
            if net.startswith("{"):
                bits = [bit.strip().lstrip("\\") for bit in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            else:
                pins[pin] = net.lstrip("\\")
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        fail(f"{path} has no instances")
    return instances


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in Path(path).read_text().splitlines():
        # the annotation loop follows the table
        if line.startswith("foreach"):
            break
        match = pattern.match(line)
        if not match:
            fail(f"{path}: cannot read line {line[:80]}")
        activity[match.group(1).replace("\\", "")] = float(match.group(2))
    if not activity:
        fail(f"{path} has no activity")
    return activity


def unit_of(name):
    for part in name.split("."):
        if part.startswith("u_"):
            return part
    return "(level's own)"


def cell_class(name, cell, clock_cells):
    if cell.startswith("fakeregfile"):
        return "SRAMs"
    if name.startswith("spare"):
        return "spares"
    if name.startswith("hold") or cell.startswith("HB"):
        return "hold cells"
    if cell.startswith("ICG"):
        return "clock gates"
    if re.match(r"(S?DFF|SDF|DHL|DLL|ASYNC)", cell):
        return "registers"
    if name in clock_cells:
        return "clock buffers and inverters"
    if re.match(r"(BUF|INV|CKINV)", cell) and not name.startswith("_") and "." not in name:
        if any(name.startswith(prefix) for prefix in REPAIR_PREFIXES):
            return "repair buffers and inverters"
    return "combinational logic"


def analyse(level, folder, lef_outputs, sram_mw):
    folder = Path(folder)
    for path in ("report.json", "power/instances.tsv", "activity/activity.tcl", "layout/final.v"):
        if not (folder / path).is_file():
            fail(f"{folder / path} is missing")
    figures = json.loads((folder / "report.json").read_text())["figures"]
    instances = read_netlist(folder / "layout/final.v")

    drivers = {}
    sinks = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        outputs = lef_outputs.get(cell, CELL_OUTPUTS)
        for pin, net in pins.items():
            if pin.split("[")[0] in outputs:
                drivers[net] = (name, pin)
            else:
                sinks[net].append((name, pin))

    # clock network from the clock port
    clock_cells = set()
    clock_nets = {"clk"}
    queue = ["clk"]
    while queue:
        net = queue.pop()
        for name, pin in sinks.get(net, []):
            cell, pins = instances[name]
            if re.match(r"(BUF|INV|CKINV|ICG)", cell) and pin in ("A", "CLK"):
                clock_cells.add(name)
                for out_pin in ("Y", "GCLK"):
                    out = pins.get(out_pin)
                    if out and out not in clock_nets:
                        clock_nets.add(out)
                        queue.append(out)

    power = {}
    with open(folder / "power/instances.tsv") as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or any(kind not in header for kind in KINDS):
            fail(f"{folder}/power/instances.tsv has an unknown header")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            row = dict(zip(header, fields))
            try:
                power[row["instance"]] = (row["cell"], [float(row[kind]) * 1000.0 for kind in KINDS])
            except ValueError:
                fail(f"{folder}/power/instances.tsv: no number for {row['instance']}")

    # each logic cell takes the unit of the first register or block that its output reaches
    unit = {}
    for name, (cell, pins) in instances.items():
        if re.match(r"(S?DFF|SDF|DHL|DLL|ICG)", cell) or name.startswith(("u_", "g_")):
            unit[name] = unit_of(name)

    def reach(name, seen):
        if name in unit:
            return unit[name]
        seen.add(name)
        cell, pins = instances[name]
        outputs = lef_outputs.get(cell, CELL_OUTPUTS)
        found = None
        for pin, net in pins.items():
            if pin.split("[")[0] not in outputs:
                continue
            for sink, _ in sinks.get(net, []):
                if sink in seen:
                    continue
                found = reach(sink, seen)
                if found:
                    break
            if not found and not sinks.get(net):
                found = "(outputs)"
            if found:
                break
        unit[name] = found or "(unreached)"
        return unit[name]

    sys.setrecursionlimit(100000)
    for name in instances:
        reach(name, set())

    rows = []
    for name, (cell, values) in power.items():
        if cell.startswith(("FILLER", "TAP", "DECAP", "FILL")) or name.startswith(("FILLER", "TAP", "PHY")):
            continue
        if name in instances and lef_outputs.get(cell) and not cell.startswith("fakeregfile"):
            klass = "blocks"
        else:
            klass = cell_class(name, cell, clock_cells)
        if klass == "clock buffers and inverters":
            owner = "(clock tree)"
        else:
            owner = unit.get(name, "(unreached)")
        rows.append((name, cell, klass, owner, values))

    # hold cells by path class: what drives the chain and what it ends at
    def endpoint(net, forward, depth=0):
        if depth > 40:
            return "(deep)"
        if forward:
            for sink, pin in sinks.get(net, []):
                cell = instances[sink][0]
                if sink.startswith("hold") or re.match(r"(BUF|HB|INV|CKINV)", cell):
                    return endpoint(instances[sink][1].get("Y", ""), True, depth + 1)
                return path_name(sink, pin)
            return path_name(net, None)
        if net not in drivers:
            return path_name(net, None)
        source, pin = drivers[net]
        cell = instances[source][0]
        if source.startswith("hold") or re.match(r"(BUF|HB|INV|CKINV)", cell):
            return endpoint(instances[source][1].get("A", ""), False, depth + 1)
        return path_name(source, pin)

    def path_name(name, pin):
        if pin is None:
            return re.sub(r"\[\d+\]", "[*]", name)
        cell = instances[name][0]
        if lef_outputs.get(cell) and not cell.startswith("fakeregfile"):
            block = re.sub(r"_[0-9]+$", "_*", name)
            return f"{block}/{re.sub(r'[[][0-9]+[]]', '[*]', pin)}"
        if cell.startswith("fakeregfile"):
            return f"SRAM/{pin}"
        return f"{unit_of(name)} register" if re.match(r"(S?DFF|SDF|DHL|DLL)", cell) else f"{unit_of(name)} logic"

    paths = {klass: collections.Counter() for klass in ("hold cells", "repair buffers and inverters")}
    path_power = {klass: collections.defaultdict(float) for klass in paths}
    for name, cell, klass, owner, values in rows:
        if klass not in paths:
            continue
        pins = instances[name][1] if name in instances else {}
        start = endpoint(pins.get("A", ""), False)
        end = endpoint(pins.get("Y", ""), True)
        paths[klass][(start, end)] += 1
        path_power[klass][(start, end)] += values[3]

    return figures, rows, paths, path_power, power


def add(table, key, values):
    totals = table.setdefault(key, [0.0] * (len(KINDS) + 1))
    for index, value in enumerate(values):
        totals[index] += value
    totals[-1] += 1


def show(title, table, scale, total=None):
    print(f"\n{title}")
    print(f"{'':44s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total mW':>9s}")
    for key, values in sorted(table.items(), key=lambda item: -item[1][3]):
        print(f"{key[:44]:44s} {int(values[-1] * scale):7d} " + " ".join(f"{v * scale:9.3f}" for v in values[:4]))
    if total is not None:
        print(f"{'sum':44s} {'':7s} {'':9s} {'':9s} {'':9s} {total:9.3f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, help="NAME=RUN[*COPIES]")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--sram-mw", type=float, required=True)
    parser.add_argument("--bus", action="append", default=[], help="NAME=LEVEL:PATTERN")
    parser.add_argument("--clock-mhz", type=float, required=True)
    arguments = parser.parse_args()

    lef_outputs = read_lef_outputs(arguments.lef)
    grand = {}
    block_class = {}
    activities = {}
    for entry in arguments.level:
        name, _, run = entry.partition("=")
        run, _, copies = run.partition("*")
        copies = int(copies or 1)
        figures, rows, paths, path_power, power = analyse(name, run, lef_outputs, arguments.sram_mw)
        activities[name] = read_activity(Path(run) / "activity/activity.tcl")

        own = [row for row in rows if row[2] != "blocks"]
        # sign-off adds the allowance of each SRAM to the model's power in the instance table
        sram_count = sum(1 for row in own if row[2] == "SRAMs")
        sram_model = sum(row[4][3] for row in own if row[2] == "SRAMs")
        sram_total = sram_model + sram_count * arguments.sram_mw
        logic_total = sum(row[4][3] for row in own if row[2] != "SRAMs")
        listed = sum(row[4][3] for row in rows) + sram_count * arguments.sram_mw
        if abs(listed - figures["power_mw"]) > 0.001 * figures["power_mw"]:
            fail(f"{name}: instances and allowance give {listed:.3f} mW, sign-off {figures['power_mw']:.3f} mW")
        print(f"== {name} ({run}), {copies} cop{'y' if copies == 1 else 'ies'} at the top")
        print(f"sign-off power_mw {figures['power_mw']:.3f}, clock {figures['clock_power_mw']:.3f}, "
              f"instances sum {sum(row[4][3] for row in rows):.3f}")
        print(f"own cells: logic and clock {logic_total:.3f} mW, SRAMs {sram_total:.3f} mW "
              f"({sram_count} macros: model {sram_total - sram_count * arguments.sram_mw:.3f} mW, "
              f"allowance {sram_count * arguments.sram_mw:.3f} mW)")
        add(grand, f"{name} logic and clock", [value * copies for value in (0, 0, 0, logic_total)])
        add(grand, f"{name} SRAM model", [value * copies for value in (0, 0, 0, sram_total - sram_count * arguments.sram_mw)])
        add(grand, f"{name} SRAM allowance", [value * copies for value in (0, 0, 0, sram_count * arguments.sram_mw)])

        by_class, by_unit, by_unit_class = {}, {}, {}
        for row_name, cell, klass, owner, values in own:
            add(by_class, klass, values)
            if klass != "SRAMs":
                add(by_unit, owner, values)
                add(by_unit_class, f"{owner}: {klass}", values)
        show(f"{name}: by cell class, mW of one copy", by_class, 1.0)
        for klass, values in by_class.items():
            add(block_class, klass, [value * copies for value in values[:4]])
            block_class[klass][-1] += values[-1] * copies - 1
        show(f"{name}: by unit, logic and clock, mW of one copy", by_unit, 1.0)
        show(f"{name}: by unit and class above 0.2 mW", {k: v for k, v in by_unit_class.items() if v[3] >= 0.2}, 1.0)

        for klass in paths:
            print(f"\n{name}: {klass} by path (start -> first end), top 15")
            for (start, end), count in sorted(paths[klass].items(), key=lambda item: -path_power[klass][item[0]])[:15]:
                print(f"{count:6d} {path_power[klass][(start, end)]:8.3f} mW  {start} -> {end}")
            print(f"{sum(paths[klass].values()):6d} {sum(path_power[klass].values()):8.3f} mW  all")

    show("== block by cell class, mW (copies counted)", block_class, 1.0)

    print("\n== levels, mW at the top (copies counted)")
    for key, values in grand.items():
        print(f"{key:40s} {values[3]:9.3f}")

    print("\n== toggle rate of the wide buses, transitions per bit and clock cycle")
    for entry in arguments.bus:
        bus, _, spec = entry.partition("=")
        level, _, pattern = spec.partition(":")
        if level not in activities:
            fail(f"bus {bus}: no level {level}")
        values = [rate for pin, rate in activities[level].items() if fnmatch.fnmatchcase(pin, pattern)]
        if not values:
            fail(f"bus {bus}: no pin matches {pattern}")
        mean = sum(values) / len(values) / (arguments.clock_mhz * 1e6)
        print(f"{bus:30s} {len(values):6d} bits  {mean:6.3f}")


if __name__ == "__main__":
    main()
