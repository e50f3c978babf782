#!/usr/bin/env python3
import argparse
import os
import re
import sys

import netlist

SLVT_LIMIT_PCT = 28.0
UTILIZATION_PCT = 53.0
UTILIZATION_ROUNDING = 0.5     # the target is a whole percentage
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")


# DEF
def read_def(path):
    if not os.path.isfile(path):
        raise netlist.NetlistError(f"DEF {path} does not exist")
    with open(path) as handle:
        text = handle.read()
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s", text, re.M)
    for name, found in (("DESIGN", design), ("UNITS", units), ("DIEAREA", die), ("COMPONENTS", section),
                        ("ROW", rows)):
        if not found:
            raise netlist.NetlistError(f"{path}: no {name} statement")
    scale = float(units.group(1))
    components = []
    for entry in section.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise netlist.NetlistError(f"{path}: unreadable component '{' '.join(words[:6])}'")
        placed = any(word in ("PLACED", "FIXED", "COVER") for word in words)
        components.append((words[1], words[2], placed))
    if len(components) != int(section.group(1)):
        raise netlist.NetlistError(f"{path}: {section.group(1)} components declared, {len(components)} read")
    # Rows stop under macros, so the core is the die less the margin at the rows' south-west corner.
    die = [int(value) / scale for value in die.groups()]
    margin_x = min(int(x) for x, y in rows) / scale - die[0]
    margin_y = min(int(y) for x, y in rows) / scale - die[1]
    core = (die[2] - die[0] - 2 * margin_x) * (die[3] - die[1] - 2 * margin_y)
    return {"design": design.group(1), "components": components, "core": core}


def tally(layout, library, blocks):
    counts = {"R": 0, "L": 0, "SL": 0, "SRAM": 0}
    cell_area = 0.0
    memory_area = 0.0
    unplaced = []
    for name, master_name, placed in layout["components"]:
        master = library.get(master_name)
        if master is None:
            raise netlist.NetlistError(f"no LEF for {master_name}")
        if not placed:
            unplaced.append(name)
        width, height = master["size"]
        if master_name in blocks:
            continue
        if master["class"].startswith("BLOCK"):
            memory_area += width * height
        elif master["class"].startswith("CORE") and "SPACER" not in master["class"]:
            cell_area += width * height
            if master["class"] in ("CORE", "CORE TIEHIGH", "CORE TIELOW"):
                flavour = FLAVOUR.search(master_name)
                if flavour is None:
                    raise netlist.NetlistError(f"cell {master_name} has no Vt flavour in its name")
                counts[flavour.group(1)] += 1
    return counts, cell_area, memory_area, unplaced


def main():
    parser = argparse.ArgumentParser(description="SLVT share and utilization over both levels.")
    parser.add_argument("--def", dest="top_def", required=True, help="the top's placed or routed DEF")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=DEF",
                        help="a hardened block, counted by its own content")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    arguments = parser.parse_args()

    try:
        library = netlist.read_lef(netlist.kit_lefs(arguments.platform) + arguments.lef)
        top = read_def(arguments.top_def)
        blocks = {}
        for item in arguments.block:
            master, path = item.split("=", 1)
            blocks[master] = read_def(path)
        levels = []
        for master, layout in list(blocks.items()) + [(None, top)]:
            levels.append((layout["design"], *tally(layout, library, blocks)))
        used = {master_name for name, master_name, placed in top["components"]}
        for master in blocks:
            if master not in used:
                raise netlist.NetlistError(f"{arguments.top_def} holds no instance of {master}")
        for name, master_name, placed in top["components"]:
            master = library[master_name]
            if master["class"].startswith("BLOCK") and master_name not in blocks \
                    and not netlist.from_kit(master, arguments.platform):
                raise netlist.NetlistError(f"block {name} ({master_name}) needs its DEF (--block {master_name}=DEF)")
    except netlist.NetlistError as error:
        print(f"FAIL  cells: {error}")
        return 1

    problems = []
    total = {"R": 0, "L": 0, "SL": 0, "SRAM": 0}
    cell_area = memory_area = 0.0
    print(f"{'level':14} {'cells':>7} {'RVT':>7} {'LVT':>7} {'SLVT':>7} {'SLVT %':>7} {'cells um2':>10} {'SRAM um2':>9}")
    for design, counts, cells, memories, unplaced in levels:
        count = sum(counts.values())
        share = 100.0 * counts["SL"] / count if count else 0.0
        print(f"{design:14} {count:7d} {counts['R']:7d} {counts['L']:7d} {counts['SL']:7d} {share:7.1f} "
              f"{cells:10.1f} {memories:9.1f}")
        for key in total:
            total[key] += counts[key]
        cell_area += cells
        memory_area += memories
        if unplaced:
            problems.append(f"{len(unplaced)} instances of {design} are not placed, such as {unplaced[0]}")
    count = sum(total.values())
    share = 100.0 * total["SL"] / count if count else 0.0
    utilization = 100.0 * (cell_area + memory_area) / top["core"]
    print(f"{'both':14} {count:7d} {total['R']:7d} {total['L']:7d} {total['SL']:7d} {share:7.1f} "
          f"{cell_area:10.1f} {memory_area:9.1f}")
    print(f"cells: SLVT {share:.1f}% of {count} cells (at most {SLVT_LIMIT_PCT:g}%), utilization {utilization:.2f}% "
          f"of the top's core of {top['core']:.1f} um2 (target {UTILIZATION_PCT:g}%)")
    if count == 0:
        problems.append("no standard cell found")
    if share > SLVT_LIMIT_PCT:
        problems.append(f"SLVT is {share:.1f}% of cells, over {SLVT_LIMIT_PCT:g}%")
    if abs(utilization - UTILIZATION_PCT) > UTILIZATION_ROUNDING:
        problems.append(f"utilization is {utilization:.2f}%, not {UTILIZATION_PCT:g}%")
    for problem in problems:
        print(f"FAIL  cells: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
