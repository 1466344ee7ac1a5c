#!/usr/bin/env python3
"""Placed cells and their area by unit, from a final database or its summary.

Give it an .odb, which is summarized first in an OpenROAD Python session, or such a summary
(.json). It exits non-zero when it cannot read the input, when an expected unit has no cells, or
when more cells than the bound could not be given a unit.
"""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter

# Synthesis and repair cells take the unit of the cells that they drive, or else of their drivers,
# so a cell left without one reaches no named register or macro, and none is expected. The bound is
# 1 in 2,000 placed cells (40 at 81,785): even if all of them belonged to one unit, they would move
# its size by less than half of the 100-cell step to which unit sizes are quoted.
UNASSIGNED_SHARE = 0.0005

# named registers, gates and macros, by hierarchical name, first match wins
UNIT_NAMES = [
    (r"^u_ingress\.", "ingress"),
    (r"^u_expand\.", "expansion"),
    (r"^u_session\.u_dispatch\.g_lane\[(\d+)\]\.", "dispatch lane {}"),
    (r"^u_session\.u_dispatch\.", "dispatch shared"),
    (r"^u_session\.g_bank\[\d+\]\.u_bank\.(g_entry\[|entry_|start_)", "session tracking"),
    (r"^u_session\.g_bank\[\d+\]\.u_bank\.(loop_|stage_|read_select)", "session loops"),
    (r"^u_session\.g_bank\[\d+\]\.", "session banks"),
    (r"^u_session\.", "session record and table access"),
    (r"^g_lane\[(\d+)\]\.", "lane {}"),
    (r"^u_egress\.g_port\[(\d+)\]\.", "egress port {}"),
    (r"^u_egress\.", "egress shared"),
    (r"^u_ctrl\.", "control"),
    (r"^u_reg_port\.", "register port"),
    (r"^u_(core|reg)_reset_sync\.", "reset synchronizers"),
    (r"^u_feed_stage\d\.", "feed stages"),
]

# cells that the flow names: clock tree, clock-gate copies, ECO, resizer and spares
CLOCK_NAMES = [
    (r"^clkbuf_macro_", "SRAM clock buffers"),
    (r"^(clkbuf_|delaybuf_)", "clock buffers"),
    (r"^clkload\d+$", "clock tree loads"),
]
GATE_CLONE = re.compile(r"_clone\d+$")
ECO_NAMES = [
    (r"^gate_skew_\d+$", "clock-gate skew buffers"),
    (r"^far_load_\d+$", "far-load buffers"),
    (r"^register_skew_\d+$", "register skew buffers"),
]
HOLD_NAME = re.compile(r"^hold\d+$")
PORT_NAME = re.compile(r"^((input|output)\d+|scan_out_\d+_buffer)$")
REPAIR_NAMES = [
    (r"^place\d+$", "placement"),
    (r"^(wire|load_slew|max_cap|max_length|fanout)\d+$", "design rules"),
    (r"^(rebuffer|split|clone)\d+$", "setup"),
]
SPARE_NAME = re.compile(r"^spare_")

NOT_ECO = "cells not named by the ECO"

# units that every database of the design holds
EXPECTED = ["ingress", "expansion", "session banks", "session tracking", "session loops",
            "dispatch shared", "control", "register port", "feed stages", "clock buffers",
            "SRAM clock buffers", "spares"]
MIN_LANES = 3

# picture groups
PICTURE_GROUP = [
    (r"^ingress$", "ingress"),
    (r"^expansion$", "expansion"),
    (r"^session ", "session"),
    (r"^dispatch ", "dispatch"),
    (r"^lane ", "lanes"),
    (r"^egress ", "egress"),
    (r"^(control|register port|reset synchronizers)$", "control and register port"),
    (r"^feed stages$", "feed stages"),
    (r"^spares$", "spares"),
]


def microns(value):
    return value / 1000.0


def summarize(db_path, json_path, base_path):
    """Runs inside openroad -python: write the cells, their nets and the floorplan."""
    import odb

    def read(path):
        database = odb.dbDatabase.create()
        odb.read_db(database, path)
        return database.getChip().getBlock()

    block = read(db_path)
    base = None
    if base_path:
        base = sorted(inst.getName() for inst in read(base_path).getInsts())

    def box_of(rect):
        return [microns(rect.xMin()), microns(rect.yMin()), microns(rect.xMax()), microns(rect.yMax())]

    cells = []
    index = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = "block" if master.isBlock() else "sequential" if master.isSequential() else "logic"
        index[inst.getName()] = len(cells)
        cells.append([inst.getName(), master.getName(), kind,
                      microns(master.getWidth()) * microns(master.getHeight()), box_of(inst.getBBox())])

    # signal nets as driver and loads, each pin as [cell, pin name, clock pin]
    nets = []
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        driver = None
        loads = []
        for iterm in net.getITerms():
            mterm = iterm.getMTerm()
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            inst = iterm.getInst()
            pin = [index[inst.getName()], mterm.getName(),
                   mterm.getSigType() == "CLOCK" or (inst.getMaster().isBlock() and mterm.getName() == "clk")]
            if iterm.isOutputSignal():
                driver = pin
            elif iterm.isInputSignal():
                loads.append(pin)
        ports = [bterm.getName() for bterm in net.getBTerms()]
        nets.append({"name": net.getName(), "driver": driver, "loads": loads, "ports": ports})

    summary = {
        "database": db_path,
        "base": base_path,
        "base_cells": base,
        "die": box_of(block.getDieArea()),
        "core": box_of(block.getCoreArea()),
        "regions": [{"name": region.getName(), "boxes": [box_of(box) for box in region.getBoundaries()]}
                    for region in block.getRegions()],
        "cells": cells,
        "nets": nets,
    }
    with open(json_path, "w") as handle:
        json.dump(summary, handle)


def match(rules, name):
    for pattern, label in rules:
        found = re.search(pattern, name)
        if found:
            return label.format(*found.groups()) if "{}" in label else label
    return None


class Design:
    def __init__(self, summary):
        self.cells = summary["cells"]
        self.names = [cell[0].replace("\\", "") for cell in self.cells]
        self.masters = [cell[1] for cell in self.cells]
        self.kinds = [cell[2] for cell in self.cells]
        count = len(self.cells)
        self.loads = [[] for _ in range(count)]
        self.clock_loads = [[] for _ in range(count)]
        self.drivers = [[] for _ in range(count)]
        self.output_pins = [[] for _ in range(count)]
        for net in summary["nets"]:
            driver = net["driver"]
            if driver is None:
                continue
            source = driver[0]
            self.output_pins[source].append(net)
            for cell, pin, clock in net["loads"]:
                (self.clock_loads if clock else self.loads)[source].append(cell)
                if not clock:
                    self.drivers[cell].append(source)

    def is_gate(self, cell):
        return self.masters[cell].startswith("ICG")

    def fanout(self, cell):
        # a clock gate and a buffer ahead of one drive only clock pins
        return self.loads[cell] or self.clock_loads[cell]

    def hold_class(self, cell):
        """the endpoint class of a hold buffer, found as flow/cts.tcl finds it"""
        for _ in range(64):
            following = None
            pins = [pin for net in self.output_pins[cell] for pin in net["loads"]]
            for load, pin, _clock in pins:
                if HOLD_NAME.match(self.names[load]):
                    following = load
                    continue
                if self.kinds[load] == "block":
                    return "SRAM input"
                if self.is_gate(load):
                    return "clock gate enable"
                if pin == "SI":
                    return "scan input"
                if self.kinds[load] == "sequential":
                    return "register data input"
                return "logic"
            if following is None:
                return "port or none"
            cell = following
        return "chain over 64"


def classify(summary):
    design = Design(summary)
    count = len(design.cells)
    base = set(summary["base_cells"]) if summary.get("base_cells") is not None else None

    retied = retied_spares(design)

    # rows: what each cell is counted as; unit: the unit it belongs to or serves
    row = [None] * count
    unit = [None] * count
    needs_unit = [False] * count
    for cell in range(count):
        name = design.names[cell]
        raw = design.cells[cell][0]
        master = design.masters[cell]
        if master.startswith(("FILLER", "DECAP")):
            row[cell] = ("not counted", "fillers")
            continue
        if master.startswith("TAPCELL"):
            row[cell] = ("not counted", "taps")
            continue
        if SPARE_NAME.match(name):
            row[cell] = ("spares", "spares")
            if cell in retied:
                needs_unit[cell] = True
            else:
                unit[cell] = "spares"
            continue
        named = match(UNIT_NAMES, name)
        if design.kinds[cell] == "block":
            row[cell] = ("not counted", "SRAM macros")
            unit[cell] = named
            continue
        eco = match(ECO_NAMES, name)
        if eco or (base is not None and raw not in base):
            if eco:
                row[cell] = ("ECO", eco)
            elif HOLD_NAME.match(name):
                row[cell] = ("ECO", f"hold buffers, {design.hold_class(cell)}")
            elif match(REPAIR_NAMES, name):
                row[cell] = ("ECO", "repair buffers")
            else:
                row[cell] = ("ECO", NOT_ECO)
            needs_unit[cell] = True
            continue
        clock = match(CLOCK_NAMES, name)
        if clock:
            row[cell] = ("clock tree", clock)
            continue
        if design.is_gate(cell) and GATE_CLONE.search(name):
            row[cell] = ("clock tree", "clock-gate clones")
            needs_unit[cell] = named is None
            unit[cell] = named
            continue
        if HOLD_NAME.match(name):
            row[cell] = ("hold buffers", design.hold_class(cell))
            needs_unit[cell] = True
            continue
        if PORT_NAME.match(name):
            row[cell] = ("port buffers", "port buffers")
            needs_unit[cell] = True
            continue
        repair = match(REPAIR_NAMES, name)
        if repair:
            row[cell] = ("timing repair", repair)
            needs_unit[cell] = True
            continue
        if named:
            row[cell] = ("units", named)
            unit[cell] = named
            continue
        row[cell] = ("units", None)
        needs_unit[cell] = True

    assign_by_connectivity(design, unit, needs_unit)

    for cell in range(count):
        if row[cell] == ("units", None) and unit[cell] is not None:
            row[cell] = ("units", unit[cell])
    return design, row, unit, needs_unit


def retied_spares(design):
    """Spares that the B0 ECO joined to the logic: those that drive a data pin of another cell,
    directly or through other spares. A spare flop's own place in its scan chain does not count."""
    spares = {cell for cell in range(len(design.names)) if SPARE_NAME.match(design.names[cell])}

    def on_chain(load, pin):
        return pin == "SI" or HOLD_NAME.match(design.names[load]) or PORT_NAME.match(design.names[load])

    retied = {cell for cell in spares
              if any(load not in spares and not on_chain(load, pin)
                     for net in design.output_pins[cell] for load, pin, clock in net["loads"] if not clock)}
    while True:
        more = {cell for cell in spares - retied if any(load in retied for load in design.loads[cell])}
        if not more:
            return retied
        retied |= more


def assign_by_connectivity(design, unit, needs_unit):
    """Give each cell without a unit the unit that most of its loads have, one logic level a pass so
    that the nearest named cells decide, and where no load has one, the unit of its drivers."""

    # a spare cell counts only where nothing else does
    def vote(cells):
        votes = Counter(unit[other] for other in cells if unit[other] is not None)
        if len(votes) > 1:
            votes.pop("spares", None)
        return min(votes.items(), key=lambda item: (-item[1], item[0]))[0] if votes else None

    pending = [cell for cell in range(len(unit)) if needs_unit[cell] and unit[cell] is None]
    while pending:
        found = {cell: vote(design.fanout(cell)) for cell in pending}
        found = {cell: label for cell, label in found.items() if label}
        if not found:
            found = {cell: vote(design.drivers[cell]) for cell in pending}
            found = {cell: label for cell, label in found.items() if label}
        if not found:
            break
        for cell, label in found.items():
            unit[cell] = label
        pending = [cell for cell in pending if unit[cell] is None]


def picture_group(row, unit):
    group, item = row
    if group in ("clock tree", "spares"):
        return group
    if group == "not counted":
        return "macros" if item == "SRAM macros" else None
    if group == "ECO" and item == "clock-gate skew buffers":
        return "clock tree"
    if unit is None:
        return "unassigned"
    return match(PICTURE_GROUP, unit) or "unassigned"


def breakdown(summary):
    design, row, unit, needs_unit = classify(summary)
    rows = {}
    served = {}
    for cell in range(len(row)):
        group, item = row[cell]
        entry = rows.setdefault(group, {}).setdefault(item or "unassigned", {"cells": 0, "area": 0.0})
        entry["cells"] += 1
        entry["area"] += design.cells[cell][3]
        if group in ("hold buffers", "ECO", "timing repair", "port buffers") and needs_unit[cell]:
            key = unit[cell] or "unassigned"
            served.setdefault(key, Counter())[group] += 1
    unassigned = [design.names[cell] for cell in range(len(row)) if needs_unit[cell] and unit[cell] is None]

    x0, y0, x1, y1 = summary["core"]
    core_area = (x1 - x0) * (y1 - y0)
    placed = sum(entry["cells"] for group, items in rows.items() if group != "not counted" for entry in items.values())
    placed_area = sum(entry["area"] for group, items in rows.items() if group != "not counted"
                      for entry in items.values())
    taps = rows.get("not counted", {}).get("taps", {"cells": 0, "area": 0.0})
    macros = rows.get("not counted", {}).get("SRAM macros", {"cells": 0, "area": 0.0})
    result = {
        "generated": "by scripts/size_breakdown.py",
        "database": summary["database"],
        "base": summary.get("base"),
        "placed_cells": placed,
        "placed_area": placed_area,
        "core_area": core_area,
        "utilization": (placed_area + taps["area"] + macros["area"]) / core_area,
        "rows": rows,
        "served": {key: dict(value) for key, value in served.items()},
        "needed_unit": sum(needs_unit),
        "unassigned": unassigned,
    }
    picture = {"die": summary["die"], "core": summary["core"], "regions": summary["regions"], "groups": {}}
    for cell in range(len(row)):
        group = picture_group(row[cell], unit[cell])
        if group:
            picture["groups"].setdefault(group, []).append([round(value, 3) for value in design.cells[cell][4]])
    return result, picture


def lane_numbers(rows):
    return sorted(int(item.split()[1]) for item in rows.get("units", {}) if re.match(r"^lane \d+$", item))


def report(result):
    rows = result["rows"]
    placed = result["placed_cells"]
    lines = [f"{'group':<16}{'item':<34}{'cells':>8}{'area um2':>11}{'share':>8}"]

    def line(group, item, entry):
        lines.append(f"{group:<16}{item:<34}{entry['cells']:>8,}{entry['area']:>11,.1f}"
                     f"{100 * entry['cells'] / placed:>7.1f}%")

    def subtotal(group):
        items = rows.get(group, {})
        total = {"cells": sum(entry["cells"] for entry in items.values()),
                 "area": sum(entry["area"] for entry in items.values())}
        line(group, "total", total)

    unit_order = ["ingress", "expansion", "session banks", "session tracking", "session loops",
                  "session record and table access"]
    lanes = lane_numbers(rows)
    unit_order += [f"dispatch lane {lane}" for lane in lanes] + ["dispatch shared"]
    unit_order += [f"lane {lane}" for lane in lanes]
    unit_order += [f"egress port {port}" for port in range(4)] + ["egress shared"]
    unit_order += ["control", "register port", "reset synchronizers", "feed stages", "unassigned"]
    units = rows.get("units", {})
    for item in unit_order + sorted(set(units) - set(unit_order)):
        if item in units:
            line("units", item, units[item])
    subtotal("units")
    for group in ("clock tree", "hold buffers", "ECO", "timing repair", "port buffers", "spares"):
        items = rows.get(group, {})
        for item in sorted(items, key=lambda key: -items[key]["cells"]):
            line(group, item, items[item])
        if len(items) > 1:
            subtotal(group)
    lines.append(f"{'placed cells':<50}{placed:>8,}{result['placed_area']:>11,.1f}")
    for item, entry in sorted(rows.get("not counted", {}).items()):
        lines.append(f"{'not counted':<16}{item:<34}{entry['cells']:>8,}{entry['area']:>11,.1f}")
    lines.append(f"utilization {100 * result['utilization']:.1f}% (placed cells, taps and macros over the "
                 f"core of {result['core_area']:,.0f} um2)")

    # each lane with its dispatch share and its port, lane i driving port i modulo 4
    lines.append("")
    lines.append(f"{'lane':<8}{'lane':>8}{'dispatch':>10}{'port':>6}{'egress':>8}{'total':>8}")
    for lane in lanes:
        parts = [units.get(f"lane {lane}", {}).get("cells", 0),
                 units.get(f"dispatch lane {lane}", {}).get("cells", 0),
                 units.get(f"egress port {lane % 4}", {}).get("cells", 0)]
        lines.append(f"{lane:<8}{parts[0]:>8,}{parts[1]:>10,}{lane % 4:>6}{parts[2]:>8,}{sum(parts):>8,}")
    if len(lanes) > 4:
        lines.append("note  lanes: lanes 0 and 4 share port 0, whose cells are shown with each")

    # buffers by the unit they serve
    lines.append("")
    groups = ["hold buffers", "ECO", "timing repair", "port buffers"]
    lines.append(f"{'served unit':<34}" + "".join(f"{group:>15}" for group in groups))
    for key in sorted(result["served"], key=lambda key: (key == "unassigned", key)):
        counts = result["served"][key]
        lines.append(f"{key:<34}" + "".join(f"{counts.get(group, 0):>15,}" for group in groups))
    return lines


def check(result, lines):
    failures = []
    units = result["rows"].get("units", {})
    present = set(units) | {item for items in result["rows"].values() for item in items}
    for item in EXPECTED:
        if item not in present:
            failures.append(f"FAIL  units: no cells of {item}")
    lanes = lane_numbers(result["rows"])
    if len(lanes) < MIN_LANES:
        failures.append(f"FAIL  units: {len(lanes)} lanes found, at least {MIN_LANES} expected")

    # a base from another build leaves cells of its own design among the ECO's
    stray = result["rows"].get("ECO", {}).get(NOT_ECO, {}).get("cells", 0)
    if stray:
        failures.append(f"FAIL  base: {stray} cells missing from {result['base']} are neither the ECO's buffers "
                        f"nor the resizer's, so it is not the ECO's input database")

    unassigned = len(result["unassigned"])
    bound = int(UNASSIGNED_SHARE * result["placed_cells"])
    detail = (f"{unassigned} of {result['needed_unit']} cells without a unit in their name could not be "
              f"assigned (bound {bound}, {100 * UNASSIGNED_SHARE:.2f}% of {result['placed_cells']} placed cells)")
    if unassigned > bound:
        failures.append(f"FAIL  assignment: {detail}: {' '.join(result['unassigned'][:5])}")
    else:
        lines.append(f"pass  assignment: {detail}")
    if result.get("base") is None:
        lines.append("note  ECO: no base database, so the ECO's hold and repair buffers are counted with the "
                     "earlier stages' and only its named buffers apart")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", nargs="?", help="database (.odb) or its summary (.json)")
    parser.add_argument("--base", help="the ECO's input database, whose cells tell the ECO's own apart")
    parser.add_argument("--summary", help="also keep the summary of an .odb here")
    parser.add_argument("--json", help="write the breakdown here")
    parser.add_argument("--picture", help="write the cell boxes of each picture group here")
    parser.add_argument("--dump", nargs=3, metavar=("ODB", "BASE", "JSON"), help=argparse.SUPPRESS)
    arguments = parser.parse_args()

    if arguments.dump:
        database, base, path = arguments.dump
        summarize(database, path, base if base != "-" else None)
        return 0
    if not arguments.layout:
        parser.error("give a database or a summary")

    try:
        if arguments.layout.endswith(".odb"):
            for path in (arguments.layout, arguments.base):
                if path and not os.path.exists(path):
                    raise OSError(f"no database {path}")
            with tempfile.TemporaryDirectory() as folder:
                path = arguments.summary or os.path.join(folder, "cells.json")
                base = os.path.abspath(arguments.base) if arguments.base else "-"
                run = subprocess.run(["openroad", "-python", "-no_init", "-exit", os.path.abspath(__file__),
                                      "--dump", os.path.abspath(arguments.layout), base, path],
                                     capture_output=True, text=True)
                if run.returncode != 0 or not os.path.exists(path):
                    print(run.stdout[-2000:] + run.stderr[-2000:])
                    raise OSError("the database could not be summarized")
                with open(path) as handle:
                    summary = json.load(handle)
        else:
            with open(arguments.layout) as handle:
                summary = json.load(handle)
        result, picture = breakdown(summary)
    except (OSError, ValueError, KeyError, TypeError, IndexError) as error:
        print(f"FAIL  read {arguments.layout}: {type(error).__name__} {error}")
        return 2

    if result["placed_cells"] == 0:
        print(f"FAIL  read {arguments.layout}: no placed cells")
        return 2
    lines = report(result)
    failures = check(result, lines)
    for text in lines + failures:
        print(text)
    result["failures"] = failures
    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump(result, handle, indent=1)
    if arguments.picture:
        with open(arguments.picture, "w") as handle:
            json.dump(picture, handle)
    print(f"size_breakdown: {result['placed_cells']} placed cells, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
