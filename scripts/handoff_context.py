#!/usr/bin/env python3
"""Context check of the abstract and the timing models"""

import argparse
import re
import sys
import tomllib
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
TOLERANCE_PS = 10.0
OBSTRUCTED_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8")
SUPPLY_LAYER = "M9"
SIDES = (
    ("north", r"s_grid_.*|s_pix_.*"),
    ("south", r"m_gain_.*|solve_done"),
    ("west", r"clk|rst_n|scan_en|scan_in\[\d+\]|scan_out\[\d+\]"),
)

failures = []


def report(ok, text):
    print(f"handoff_context: {'ok' if ok else 'FAIL'} {text}")
    if not ok:
        failures.append(text)


def stop(text):
    print(f"handoff_context: FAIL, {text}")
    sys.exit(1)


def read_lef(path):
    size = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    section = None
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        words = raw.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = words[1]
            pins[pin] = {"use": "SIGNAL", "rects": []}
            section = "pin"
        elif keyword == "USE" and section == "pin":
            pins[pin]["use"] = words[1]
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            try:
                rect = tuple(float(value) for value in words[1:5])
            except ValueError:
                stop(f"{path.name} line {number}: unparsed rectangle")
            if section == "pin":
                pins[pin]["rects"].append((layer, rect))
            elif section == "obs":
                obstructions.setdefault(layer, []).append(rect)
            else:
                stop(f"{path.name} line {number}: rectangle outside a pin or obstruction")
        elif keyword == "END" and len(words) > 1 and words[1] == pin:
            section = None
        elif keyword == "END" and section == "obs" and len(words) == 1:
            section = None
        elif keyword == "POLYGON":
            stop(f"{path.name} line {number}: polygons are not read")
    if size is None or not pins:
        stop(f"{path.name} holds no macro size or no pins")
    return size, pins, obstructions


# Placement rows' bounding box from the DEF, which lists them ahead of the components. A row is
# one site high, and the rows abut, so the row pitch gives the site height.
def read_rows(path):
    units = None
    rows = []
    with path.open() as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "ROW":
                x, y = float(words[3]), float(words[4])
                rows.append((x, y, x + int(words[7]) * float(words[11])))
            elif words[0] == "COMPONENTS":
                break
    heights = sorted({round(b - a, 3) for a, b in zip(sorted({row[1] for row in rows}), sorted({row[1] for row in rows})[1:])})
    if units is None or not heights:
        stop(f"no rows in {path}")
    box = (min(row[0] for row in rows), min(row[1] for row in rows),
           max(row[2] for row in rows), max(row[1] for row in rows) + heights[0])
    return tuple(value / units for value in box)


def covered(target, rects):
    xs = sorted({target[0], target[2], *[value for rect in rects for value in (rect[0], rect[2]) if target[0] < value < target[2]]})
    ys = sorted({target[1], target[3], *[value for rect in rects for value in (rect[1], rect[3]) if target[1] < value < target[3]]})
    gaps = []
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            x, y = (left + right) / 2, (bottom + top) / 2
            if not any(rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3] for rect in rects):
                gaps.append((left, bottom, right, top))
    return gaps


def side_of(rect, size):
    left, bottom, right, top = rect
    width, height = size
    touching = []
    if abs(left) < 1e-6:
        touching.append("west")
    if abs(right - width) < 1e-6:
        touching.append("east")
    if abs(bottom) < 1e-6:
        touching.append("south")
    if abs(top - height) < 1e-6:
        touching.append("north")
    return touching


def check_abstract(lef, rows, bumps):
    size, pins, obstructions = read_lef(lef)
    print(f"handoff_context: {lef.name}, {size[0]} x {size[1]} um, {len(pins)} pins")

    wrong = []
    for name, pin in pins.items():
        if pin["use"] != "SIGNAL":
            continue
        expected = next((side for side, pattern in SIDES if re.fullmatch(pattern, name)), None)
        sides = {side for _, rect in pin["rects"] for side in side_of(rect, size)}
        if expected is None or sides != {expected}:
            wrong.append(f"{name} on {'/'.join(sorted(sides)) or 'no edge'}, expected {expected or 'no pin'}")
    signal_pins = sum(1 for pin in pins.values() if pin["use"] == "SIGNAL")
    report(not wrong, f"pin sides: {signal_pins} signal pins" + (f"; {'; '.join(wrong)}" if wrong else ""))

    for layer in OBSTRUCTED_LAYERS:
        gaps = covered(rows, obstructions.get(layer, []))
        area = sum((gap[2] - gap[0]) * (gap[3] - gap[1]) for gap in gaps)
        report(not gaps, f"obstruction on {layer} over the rows ({rows[0]:.2f}, {rows[1]:.2f}) to "
               f"({rows[2]:.2f}, {rows[3]:.2f})" + (f": {area:.1f} um2 open" if gaps else ""))

    sources = tomllib.loads(bumps.read_text()).get("power", {}).get("sources", {})
    for rail in ("VDD", "VSS"):
        rects = [rect for layer, rect in pins.get(rail, {"rects": []})["rects"] if layer == SUPPLY_LAYER]
        points = sources.get(rail, [])
        off = [point for point in points
               if point[0] != SUPPLY_LAYER or not any(rect[0] <= point[1] <= rect[2] and rect[1] <= point[2] <= rect[3] for rect in rects)]
        report(points and rects and not off,
               f"{rail}: {len(rects)} {SUPPLY_LAYER} pin shapes, {len(points) - len(off)} of {len(points)} bump feed points on them"
               + (f"; first off a pin at {off[0]}" if off else ""))


def read_timing(path):
    if not path.exists():
        stop(f"no timing results {path}")
    ports = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 5:
            stop(f"{path.name} line {number}: unparsed '{line}'")
        name, direction, setup, hold, sram = words
        ports[name] = (direction, None if setup == "none" else float(setup), None if hold == "none" else float(hold), sram == "1")
    if not ports:
        stop(f"{path.name} lists no port")
    return ports


def bus_name(name):
    return re.sub(r'\[\d+\]$', '', name)


def compare(corner, model, flat):
    rows = {}
    missing = []
    worst = 0.0
    for name in sorted(set(model) | set(flat)):
        if name not in model or name not in flat:
            missing.append(f"{name} only in the {'flat block' if name in flat else 'model'}")
            continue
        direction, flat_setup, flat_hold, sram = flat[name]
        _, model_setup, model_hold, _ = model[name]
        for kind, flat_value, model_value in (("setup", flat_setup, model_setup), ("hold", flat_hold, model_hold)):
            if (flat_value is None) != (model_value is None):
                missing.append(f"{name} {kind} {'has no arc in the model' if model_value is None else 'is timed only in the model'}")
        entry = rows.setdefault(bus_name(name), {"bits": 0, "direction": direction, "sram": False})
        entry["bits"] += 1
        entry["sram"] |= sram
        for kind, flat_value, model_value in (("setup", flat_setup, model_setup), ("hold", flat_hold, model_hold)):
            if flat_value is None or model_value is None:
                continue
            difference = model_value - flat_value
            worst = max(worst, abs(difference))
            if kind not in entry or abs(difference) > abs(entry[kind][2]):
                entry[kind] = (flat_value, model_value, difference, name)
    report(not missing, f"{corner} arcs: {len(flat)} ports" + (f"; {'; '.join(missing[:6])}" if missing else ""))
    over = [f"{name} {kind} {entry[kind][2]:+.1f} ps ({entry[kind][3]})" for name, entry in rows.items()
            for kind in ("setup", "hold") if kind in entry and abs(entry[kind][2]) > TOLERANCE_PS]
    report(not over, f"{corner} model against flat: worst difference {worst:.1f} ps, tolerance {TOLERANCE_PS:.1f} ps"
           + (f"; {'; '.join(over[:6])}" if over else ""))
    return rows


def cell(entry, kind, index):
    if kind not in entry:
        return "no arc"
    return f"{entry[kind][index]:+.1f}" if index == 2 else f"{entry[kind][index]:.1f}"


def write_table(path, tables):
    lines = [
        ".. Generated by scripts/handoff_context.py from the abstract, the timing models and",
        "   6_final.odb with 6_final.spef, timed by scripts/handoff_timing.tcl; do not edit.",
        "",
    ]
    for corner, rows in tables.items():
        lines += [
            f".. list-table:: Port slack at {corner}, model against flat block (ps, worst bit of each bus)",
            "   :header-rows: 1",
            "",
            "   * - Port",
            "     - Setup, flat",
            "     - Setup, model",
            "     - Difference",
            "     - Hold, flat",
            "     - Hold, model",
            "     - Difference",
        ]
        for name, entry in sorted(rows.items()):
            label = name if entry["bits"] == 1 else f"{name}[{entry['bits'] - 1}:0]"
            if entry["sram"]:
                label += " (estimate)"
            lines.append(f"   * - {label}")
            lines += [f"     - {cell(entry, kind, index)}" for kind in ("setup", "hold") for index in (0, 1, 2)]
        lines.append("")
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="final DEF, for the rows")
    parser.add_argument("--bumps", type=Path, required=True)
    parser.add_argument("--results", type=Path, required=True, help="folder of model_CORNER.txt and flat_CORNER.txt")
    parser.add_argument("--table", type=Path, required=True)
    args = parser.parse_args()

    for path in (args.lef, args.def_file, args.bumps):
        if not path.exists():
            stop(f"no file {path}")
    rows = read_rows(args.def_file)
    check_abstract(args.lef, rows, args.bumps)

    tables = {}
    for corner in CORNERS:
        print(f"handoff_context: comparing the {corner} model with the flat block")
        tables[corner] = compare(corner, read_timing(args.results / f"model_{corner}.txt"),
                                 read_timing(args.results / f"flat_{corner}.txt"))
    write_table(args.table, tables)
    print(f"handoff_context: wrote {args.table}")

    if failures:
        print(f"handoff_context: FAIL, {len(failures)} of the checks above")
        sys.exit(1)
    print("handoff_context: PASS")


if __name__ == "__main__":
    main()
