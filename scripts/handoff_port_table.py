#!/usr/bin/env python3
"""Port timing table of the hand-off models"""

import argparse
import bisect
import re
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
PERIOD_PS = 1000.0
SETUP_UNCERTAINTY_PS = 30.0
HOLD_UNCERTAINTY_PS = 8.0
INPUT_BUDGET_PS = 380.0
OUTPUT_BUDGET_PS = 400.0
LOAD_FF = 5.0

# scan_en changes only between shift and capture, so the flow gives it ten functional cycles
# for setup and keeps its hold on the launching edge.
SETUP_CYCLES = {"scan_en": 10}

GROUP_OPEN = re.compile(r'^(\w+)\s*\(([^)]*)\)\s*\{$')
COMPLEX = re.compile(r'^(\w+)\s*\((.*)\)\s*;$')
SIMPLE = re.compile(r'^(\w+)\s*:\s*(.*?)\s*;?$')
ARRIVAL = re.compile(r'^# mean clock arrival at the registers at (\w+): ([-\d.]+) ps$', re.M)
DRIVER = re.compile(r'clock arcs less ([-\d.]+) ps rise and [-\d.]+ ps fall of (\S+) driving clk')


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def fail(message):
    print(f"handoff_port_table: FAIL, {message}")
    sys.exit(1)


def parse_liberty(path):
    text = path.read_text().replace("\\\n", " ")
    root = Group("file", path.name)
    stack = [root]
    for number, raw in enumerate(text.splitlines(), 1):
        line = re.sub(r'/\*.*?\*/', '', raw).strip()
        if not line:
            continue
        match = GROUP_OPEN.match(line)
        if match:
            group = Group(match.group(1), match.group(2).strip().strip('"'))
            stack[-1].groups.append(group)
            stack.append(group)
            continue
        if line == "}":
            if len(stack) == 1:
                fail(f"{path.name} line {number}: unbalanced brace")
            stack.pop()
            continue
        match = COMPLEX.match(line) or SIMPLE.match(line)
        if match:
            stack[-1].attributes[match.group(1)] = match.group(2).strip().strip('"')
            continue
        fail(f"{path.name} line {number}: unparsed line '{raw.strip()}'")
    if len(stack) != 1:
        fail(f"{path.name}: {len(stack) - 1} groups left open")
    return root


def numbers(text):
    return [float(value) for value in text.replace('"', '').split(",")]


# Look up a scalar or a load-indexed table, linear between points and beyond the ends.
def table_value(table, load):
    values = numbers(table.attributes["values"])
    if table.name == "scalar":
        return values[0]
    if "index_2" in table.attributes:
        fail(f"a two-dimensional table ({table.name}) where one index was expected")
    index = numbers(table.attributes["index_1"])
    position = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    low, high = index[position - 1], index[position]
    fraction = (load - low) / (high - low)
    return values[position - 1] + fraction * (values[position] - values[position - 1])


def arcs(pin, timing_type):
    return [timing for timing in pin.find("timing") if timing.attributes.get("timing_type") == timing_type]


def worst(pin, timing_type, tables, pick):
    found = [table_value(table, LOAD_FF) for timing in arcs(pin, timing_type)
             for table in timing.groups if table.kind in tables]
    return pick(found) if found else None


def read_pins(path):
    library = parse_liberty(path)
    cells = library.find("library")[0].find("cell") if library.find("library") else []
    if len(cells) != 1:
        fail(f"{path.name} holds {len(cells)} cells, not one")
    cell = cells[0]
    driver = DRIVER.search(library.find("library")[0].attributes.get("comment", ""))
    if not driver:
        fail(f"{path.name} does not say which clk driver its clock arcs leave out")
    pins = {pin.name: pin for pin in cell.find("pin")}
    for bus in cell.find("bus"):
        for pin in bus.find("pin"):
            pin.attributes.setdefault("direction", bus.attributes.get("direction"))
            pins[pin.name] = pin
    if "clk" not in pins:
        fail(f"{path.name} has no clk pin")
    return pins, driver


# The late model gives setup, input hold and the latest clock-to-output; the early model, whose
# output arcs follow the earliest path, gives the earliest clock-to-output.
def read_corner(path, early_path):
    pins, driver = read_pins(path)
    early_pins, _ = read_pins(early_path)
    clock = pins["clk"]
    insertion = (worst(clock, "min_clock_tree_path", ("cell_rise",), min),
                 worst(clock, "max_clock_tree_path", ("cell_rise",), max))
    if None in insertion:
        fail(f"{path.name} gives no insertion delay for clk")

    ports = {}
    for name, pin in pins.items():
        if name in ("clk", "VDD", "VSS"):
            continue
        direction = pin.attributes.get("direction")
        if direction == "input":
            late = worst(pin, "setup_rising", ("rise_constraint", "fall_constraint"), max)
            early = worst(pin, "hold_rising", ("rise_constraint", "fall_constraint"), max)
        elif direction == "output":
            late = worst(pin, "rising_edge", ("cell_rise", "cell_fall"), max)
            if name not in early_pins:
                fail(f"{early_path.name} has no pin {name}")
            early = worst(early_pins[name], "rising_edge", ("cell_rise", "cell_fall"), min)
        else:
            fail(f"{path.name}: pin {name} has direction {direction}")
        ports[name] = (direction, late, early)
    return insertion, ports, float(driver.group(1))


def read_arrival(sdc):
    if not sdc.exists():
        fail(f"no hand-off constraints {sdc}")
    match = ARRIVAL.search(sdc.read_text())
    if not match:
        fail(f"{sdc.name} gives no mean clock arrival")
    return float(match.group(2))


# Margins at the boundary, counted from the clk pin, with uncertainty and without OCV
# Ports whose flat paths reach an SRAM, from the context check's results
def read_sram_ports(results, corner):
    path = results / f"flat_{corner}.txt"
    if not path.exists():
        fail(f"no flat timing results {path}")
    ports = set()
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) != 5:
            fail(f"{path.name}: unparsed '{line}'")
        if words[4] == "1":
            ports.add(words[0])
    return ports


def margins(name, direction, late, early, arrival):
    period = SETUP_CYCLES.get(name, 1) * PERIOD_PS
    if direction == "input":
        setup = period - SETUP_UNCERTAINTY_PS - (arrival + INPUT_BUDGET_PS) - late
        hold = arrival - early - HOLD_UNCERTAINTY_PS
    else:
        setup = period + arrival - OUTPUT_BUDGET_PS - SETUP_UNCERTAINTY_PS - late
        hold = early - arrival - HOLD_UNCERTAINTY_PS
    return setup, hold


def bus_name(name):
    return re.sub(r'\[\d+\]$', '', name)


def table_rows(ports, arrival, sram_ports):
    groups = {}
    for name, (direction, late, early) in ports.items():
        groups.setdefault(bus_name(name), []).append((name, direction, late, early))
    rows = []
    untimed = []
    for group, members in sorted(groups.items()):
        timed = [member for member in members if member[2] is not None and member[3] is not None]
        if len(timed) != len(members):
            if timed:
                missing = ", ".join(member[0] for member in members if member not in timed)
                fail(f"{group} has bits without arcs: {missing}")
            untimed.append(group)
            continue
        with_margins = [(member, *margins(*member, arrival)) for member in timed]
        worst_setup = min(with_margins, key=lambda item: item[1])
        worst_hold = min(with_margins, key=lambda item: item[2])
        rows.append({
            "port": group if len(members) == 1 else f"{group}[{len(members) - 1}:0]",
            "direction": members[0][1],
            "late": worst_setup[0][2],
            "late_bit": worst_setup[0][0],
            "early": worst_hold[0][3],
            "early_bit": worst_hold[0][0],
            "setup_margin": worst_setup[1],
            "hold_margin": worst_hold[2],
            "bus": len(members) > 1,
            "sram": any(member[0] in sram_ports for member in members),
        })
    return rows, untimed


def bit_label(row, key):
    return re.sub(r'^.*(\[\d+\])$', r'\1', row[key]) if row["bus"] else ""


def write_table(out, handoff, results):
    libraries = ", ".join(f"barinas_ltm_{corner}.lib and _early.lib" for corner in CORNERS)
    lines = [
        f".. Generated by scripts/handoff_port_table.py from {libraries}",
        "   and the mean clock arrivals in barinas_ltm_func_{SS,TT,FF}.sdc; do not edit.",
        "   A port marked as an estimate has paths through an SRAM, whose model is typical only.",
        "",
    ]
    for corner in CORNERS:
        insertion, arrival, rows, untimed = results[corner]
        lines += [
            f".. list-table:: Port timing at {corner}: insertion delay {insertion[0]:.1f} to "
            f"{insertion[1]:.1f} ps, mean register arrival {arrival:.1f} ps behind the clk pin",
            "   :header-rows: 1",
            "",
            "   * - Port",
            "     - Dir",
            "     - Setup or clock-to-output, max (ps)",
            "     - Hold or clock-to-output, min (ps)",
            "     - Setup margin (ps)",
            "     - Hold margin (ps)",
        ]
        for row in rows:
            late = f"{row['late']:.1f} {bit_label(row, 'late_bit')}".strip()
            early = f"{row['early']:.1f} {bit_label(row, 'early_bit')}".strip()
            label = f"{row['port']} (estimate)" if row["sram"] else row["port"]
            lines += [
                f"   * - {label}",
                f"     - {'in' if row['direction'] == 'input' else 'out'}",
                f"     - {late}",
                f"     - {early}",
                f"     - {row['setup_margin']:.1f}",
                f"     - {row['hold_margin']:.1f}",
            ]
        if untimed:
            lines += ["", f"No arc at {corner}: {', '.join(untimed)}."]
        lines.append("")
    out.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("handoff", type=Path, help="hand-off folder")
    parser.add_argument("--out", type=Path, help="table file (default HANDOFF/barinas_ltm_ports.rst)")
    parser.add_argument("--results", type=Path, required=True,
                        help="context check results, for the ports whose paths reach an SRAM")
    args = parser.parse_args()
    out = args.out or args.handoff / "barinas_ltm_ports.rst"

    results = {}
    failed = []
    for corner in CORNERS:
        library = args.handoff / f"barinas_ltm_{corner}.lib"
        early_library = args.handoff / f"barinas_ltm_{corner}_early.lib"
        for path in (library, early_library):
            if not path.exists():
                fail(f"no timing model {path}")
        print(f"handoff_port_table: reading {library.name} and {early_library.name}")
        insertion, ports, driver_delay = read_corner(library, early_library)
        arrival = read_arrival(args.handoff / f"barinas_ltm_func_{corner}.sdc") - driver_delay
        rows, untimed = table_rows(ports, arrival, read_sram_ports(args.results, corner))
        results[corner] = (insertion, arrival, rows, untimed)
        worst_setup = min(rows, key=lambda row: row["setup_margin"])
        worst_hold = min(rows, key=lambda row: row["hold_margin"])
        print(f"handoff_port_table: {corner} {len(ports)} ports, insertion {insertion[0]:.1f} to "
              f"{insertion[1]:.1f} ps, worst setup margin {worst_setup['setup_margin']:.1f} ps "
              f"({worst_setup['late_bit']}), worst hold margin {worst_hold['hold_margin']:.1f} ps "
              f"({worst_hold['early_bit']})")
        if untimed:
            print(f"handoff_port_table: {corner} ports without arcs: {', '.join(untimed)}")
        failed += [f"{corner} {row['port']}" for row in rows if min(row["setup_margin"], row["hold_margin"]) < 0]

    write_table(out, args.handoff, results)
    print(f"handoff_port_table: wrote {out}")
    if failed:
        fail(f"ports over their budget: {', '.join(failed)}")
    print("handoff_port_table: PASS")


if __name__ == "__main__":
    main()
