#!/usr/bin/env python3
import argparse
import os
import re
import sys

# INTERFACES
# First match wins, so enh_rst_n stays with the enhancement control and not the resets.
GROUPS = [
    ("bitstream in", r"bs_.*"),
    ("syntax out", r"se_.*"),
    ("reference bus in", r"ref_in_.*"),
    ("reference bus out", r"ref_out_.*"),
    ("AHB-Lite", r"ahb_.*"),
    ("enhancement control", r"enh_.*"),
    ("scan", r"scan_.*|test_mode"),
    ("clocks", r".*_clk"),
    ("resets", r"(.*_)?rst_n"),
    ("other", r".*"),
]
CLUSTER_GAP = 5.0      # um along an edge that splits one interface into two places
EDGE_TOLERANCE = 0.5   # um from the die edge


# DEF
def read_pins(path):
    if not os.path.isfile(path):
        sys.exit(f"pin table: DEF {path} does not exist")
    with open(path) as handle:
        text = handle.read()
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    for name, found in (("DESIGN", design), ("UNITS", units), ("DIEAREA", die), ("PINS", section)):
        if not found:
            sys.exit(f"pin table: {path} has no {name} statement")
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) / scale for value in die.groups())

    pins = []
    for entry in re.split(r"^\s*-\s+", section.group(2), flags=re.M)[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", entry)
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        shapes = []
        for port in re.split(r"\+\s+PORT", entry)[1:] or [entry]:
            layers = re.findall(r"LAYER\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            origin = re.search(r"(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
            if not layers or not origin:
                sys.exit(f"pin table: pin {name} has a port without a layer or a place")
            if origin.group(3) != "N":
                sys.exit(f"pin table: pin {name} is placed {origin.group(3)}, only N is read")
            ox, oy = int(origin.group(1)), int(origin.group(2))
            for layer, lx0, ly0, lx1, ly1 in layers:
                shapes.append((layer, (ox + int(lx0)) / scale, (oy + int(ly0)) / scale,
                               (ox + int(lx1)) / scale, (oy + int(ly1)) / scale))
        pins.append({"name": name, "direction": direction.group(1) if direction else "",
                     "use": use.group(1) if use else "SIGNAL", "shapes": shapes})
    if len(pins) != int(section.group(1)):
        sys.exit(f"pin table: {section.group(1)} pins declared, {len(pins)} read")
    return design.group(1), (x0, y0, x1, y1), pins


def edge_of(pin, die):
    x0, y0, x1, y1 = die
    layer, a, b, c, d = pin["shapes"][0]
    x, y = (a + c) / 2, (b + d) / 2
    if b - y0 < EDGE_TOLERANCE:
        return "south", x
    if y1 - d < EDGE_TOLERANCE:
        return "north", x
    if a - x0 < EDGE_TOLERANCE:
        return "west", y
    if x1 - c < EDGE_TOLERANCE:
        return "east", y
    sys.exit(f"pin table: pin {pin['name']} lies on no die edge")


# NAMES
def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def compact(names):
    """Bus bits as ranges, highest bit first, in order of name."""
    buses = {}
    for name in names:
        found = re.fullmatch(r"(.*)\[(\d+)\]", name)
        base, index = (found.group(1), int(found.group(2))) if found else (name, None)
        buses.setdefault(base, []).append(index)
    words = []
    for base in sorted(buses, key=natural):
        indexes = sorted(index for index in buses[base] if index is not None)
        if not indexes:
            words.append(f"``{base}``")
            continue
        runs = []
        for index in indexes:
            if runs and index == runs[-1][1] + 1:
                runs[-1][1] = index
            else:
                runs.append([index, index])
        for low, high in reversed(runs):
            words.append(f"``{base}[{high}:{low}]``" if high > low else f"``{base}[{low}]``")
    return ", ".join(words)


# TABLES
def signal_rows(pins, die):
    rows = []
    taken = set()
    for interface, pattern in GROUPS:
        group = [pin for pin in pins if pin["use"] == "SIGNAL" and pin["name"] not in taken
                 and re.fullmatch(pattern, re.sub(r"\[\d+\]$", "", pin["name"]))]
        taken.update(pin["name"] for pin in group)
        places = {}
        for pin in group:
            edge, position = edge_of(pin, die)
            places.setdefault(edge, []).append((position, pin))
        for edge in sorted(places):
            clusters = []
            for position, pin in sorted(places[edge], key=lambda item: item[0]):
                if clusters and position - clusters[-1][-1][0] > CLUSTER_GAP:
                    clusters.append([])
                elif not clusters:
                    clusters.append([])
                clusters[-1].append((position, pin))
            for cluster in clusters:
                layers = {}
                for position, pin in cluster:
                    layers[pin["shapes"][0][0]] = layers.get(pin["shapes"][0][0], 0) + 1
                layer_text = ", ".join(f"{layer} ({count})" if len(layers) > 1 else layer
                                       for layer, count in sorted(layers.items()))
                rows.append([interface, compact(pin["name"] for position, pin in cluster), edge, layer_text,
                             str(len(cluster)), f"{cluster[0][0]:.3f}", f"{cluster[-1][0]:.3f}"])
    return rows


def supply_rows(pins):
    rows = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        for layer in sorted({shape[0] for shape in pin["shapes"]}):
            boxes = [shape for shape in pin["shapes"] if shape[0] == layer]
            centres = sorted((a + c) / 2 for _, a, b, c, d in boxes)
            steps = [high - low for low, high in zip(centres, centres[1:])] or [0.0]
            pitch = f"{steps[0]:.3f}" if max(steps) - min(steps) < 1e-3 else f"{min(steps):.3f} to {max(steps):.3f}"
            rows.append([f"``{pin['name']}``", layer, str(len(boxes)), f"{boxes[0][3] - boxes[0][1]:.3f}", pitch, f"{centres[0]:.3f}", f"{centres[-1]:.3f}",
                         f"{min(b for _, a, b, c, d in boxes):.3f}", f"{max(d for _, a, b, c, d in boxes):.3f}"])
    return rows


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Pins of a routed level by interface, edge and layer, as RST tables.")
    parser.add_argument("def_file", help="routed DEF, such as build/iwerne_cabac/final.def")
    arguments = parser.parse_args()

    design, die, pins = read_pins(arguments.def_file)
    source = f"generated by scripts/pin_table.py from {design}'s final.def"
    print(list_table(f"Signal pins ({source})",
                     ["interface", "ports", "edge", "layer", "pins", "from (um)", "to (um)"],
                     signal_rows(pins, die)))
    supplies = supply_rows(pins)
    if supplies:
        print(list_table(f"Supply pins ({source})",
                         ["net", "layer", "straps", "width (um)", "pitch (um)", "first x (um)", "last x (um)",
                          "from y (um)", "to y (um)"],
                         supplies))
    return 0


if __name__ == "__main__":
    sys.exit(main())
