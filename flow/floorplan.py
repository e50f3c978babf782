#!/usr/bin/env python3
import json
import math
import pathlib
import re
import sys

# GRID
PLACE_GRID = 0.864          # common multiple of the site, M5 and M7 pitches
MACRO_Y_GRID = 2.16         # common multiple of the row and the M4 pitch, so macro pins stay on track
TRACKS = {"M4": (0.012, 0.048), "M5": (0.012, 0.048), "M6": (0.016, 0.064), "M7": (0.016, 0.064)}

# MARGINS
TOP_MARGIN = 2.16           # die to core at the top, for its pins
PARTITION_MARGIN = 1.08     # die to core inside the partition
MEMORY_GAP = 4.0            # neighbour store to context memory
M5_OFFSET, M5_PITCH = 0.012, 0.048
PIN_TRACK_GAP = 0.004       # M5 track to the pins of a memory that faces west, um
STORE_LIFT = 5.4            # inter-layer stores above the partition's south edge
SCAN_FLOP_GROWTH = 0.3645 - 0.2916   # SDFHx1 over DFFHQNx1, um2
PLACE_GROWTH = 1.06         # taps, port buffers and repair in placement, on the synthesized cells


def up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def content(facts, level):
    """Cells at their scan size and placed, and memories of one level, um2."""
    areas = facts["areas"][level]
    area = (areas["cell_area"] + areas["flops"] * SCAN_FLOP_GROWTH) * PLACE_GROWTH
    return area + sum(facts["macro_sizes"][m][0] * facts["macro_sizes"][m][1]
                      for m in areas["macros"] if m != facts["partition_module"])


def outline(facts):
    """Core of the top from the cell and memory area of both levels at the target utilization, unless fixed."""
    area = sum(content(facts, level) for level in facts["areas"])
    if facts["core_size"]:
        width, height = (float(value) for value in facts["core_size"].split())
        return width, height, area
    core_area = area / (facts["utilization"] / 100.0)
    width = up(math.sqrt(core_area * facts["aspect"]), PLACE_GRID)
    height = up(core_area / width, 2 * MACRO_Y_GRID)
    return width, height, area


def fence_height(facts, height):
    """The partition's share of the core height, by default its share of the content, so that both levels
    fill alike. It stays on the macro grid and tall enough for the memories."""
    share = facts["fence_share"]
    if not share:
        share = content(facts, facts["partition"]) / sum(content(facts, level) for level in facts["areas"])
    tallest = max(facts["macro_sizes"][m][1] for m in facts["macro_sizes"])
    least = up(tallest + STORE_LIFT + 2 * PARTITION_MARGIN, MACRO_Y_GRID)
    return max(up(height * float(share), MACRO_Y_GRID), least)


def pin_column(x):
    """The nearest place at or west of x for a memory whose pins face west. An M5 track over
    the middle of its pins gets no via, because the memory's supply bars start 24 nm behind
    them, so the nearest track passes 4 nm outside the pins, as for a mirrored memory."""
    step = math.floor((x - M5_OFFSET - PIN_TRACK_GAP + 1e-9) / M5_PITCH)
    return M5_OFFSET + PIN_TRACK_GAP + step * M5_PITCH


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def tracks(layer, low, high):
    offset, pitch = TRACKS[layer]
    first = math.ceil((low - offset) / pitch)
    last = math.floor((high - offset) / pitch)
    return [round(offset + k * pitch, 4) for k in range(first, last + 1)]


def spread(ports, layers, low, high, step, used):
    """Every step-th free track of the layers in [low, high], taken from the middle outwards."""
    slots = sorted((position, layer) for layer in layers for position in tracks(layer, low, high)[::step]
                   if all(abs(position - other) >= step * TRACKS[layer][1] - 1e-6 for other in used.get(layer, ())))
    if len(slots) < len(ports):
        sys.exit(f"floorplan: {len(ports)} pins do not fit in {low:.2f} to {high:.2f} on {' '.join(layers)}")
    middle = (low + high) / 2
    chosen = sorted(sorted(slots, key=lambda slot: abs(slot[0] - middle))[:len(ports)])
    for position, layer in chosen:
        used.setdefault(layer, []).append(position)
    return list(zip(ports, chosen))


def bits(width, index):
    """A pattern for the bits of the index-th field of this width in a bus."""
    return "|".join(str(width * index + bit) for bit in range(width))


def pick(ports, patterns, taken):
    found = [name for name in ports if name not in taken and any(re.fullmatch(p, name) for p in patterns)]
    taken.update(found)
    return sorted(found, key=natural)


def edge_pins(ports, plan, die, taken):
    """Pins of each group in its stretch of an edge, in order of name."""
    width, height = die
    lines = []
    used = {}
    for edge, patterns, center, span, layers, step in plan:
        group = pick(ports, patterns, taken)
        if not group:
            continue
        length = width if edge in ("south", "north") else height
        low, high = max(center - span / 2, 1.0), min(center + span / 2, length - 1.0)
        for name, (position, layer) in spread(group, layers, low, high, step, used.setdefault(edge, {})):
            x, y = {"south": (position, 0.0), "north": (position, height),
                    "west": (0.0, position), "east": (width, position)}[edge]
            lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.4f} {y:.4f}}}"
                         " -force_to_die_boundary")
    return lines


def owner(name):
    """The engine instance that holds a memory, else the memory's own wrapper."""
    found = re.match(r"(.*?engine[^.]*)\.", name)
    return found.group(1) if found else name.rsplit(".", 1)[0]


def engines(macros, kind):
    """Memories of one kind, grouped by the engine that holds them, in order of name."""
    groups = {}
    for macro in macros:
        if macro["kind"] == kind:
            groups.setdefault(owner(macro["name"]), []).append(macro)
    return [groups[key] for key in sorted(groups, key=natural)]


def classify(macros):
    for macro in macros:
        if macro["master"] == "fakeregfile_128x64":
            macro["kind"] = "context"
        elif "il_ram" in macro["name"]:
            macro["kind"] = "inter_layer"
        elif macro["master"] == "fakeram_256x64":
            macro["kind"] = "neighbour"
        else:
            macro["kind"] = "partition"


def memory_columns(macros, core, top_aligned):
    """Each engine's neighbour store against its edge and its context memory inboard, pins facing the engine."""
    left, bottom, right, top = core
    lines = []
    by_engine = [n + c for n, c in zip(engines(macros, "neighbour"), engines(macros, "context"))]
    if any(owner(group[0]["name"]) != owner(group[-1]["name"]) for group in by_engine):
        sys.exit("floorplan: the neighbour stores and context memories do not pair up by engine")
    if len(by_engine) not in (1, 2):
        sys.exit(f"floorplan: memory columns are planned for one or two engines, not {len(by_engine)}")
    for side, group in zip(("west", "east"), by_engine):
        store = next(m for m in group if m["kind"] == "neighbour")
        context = next(m for m in group if m["kind"] == "context")
        if side == "west":
            places = [(store, left, "MY"), (context, up(left + store["width"] + MEMORY_GAP, PLACE_GRID), "MY")]
        else:
            store_x = pin_column(right - store["width"])
            context_x = pin_column(down(store_x - MEMORY_GAP - context["width"], PLACE_GRID))
            places = [(store, store_x, "R0"), (context, context_x, "R0")]
        for macro, x, orient in places:
            y = down(top - macro["height"], MACRO_Y_GRID) if top_aligned else up(bottom, MACRO_Y_GRID)
            macro.update(x=x, y=y, orient=orient)
            lines.append(f"place_macro -macro_name {{{macro['name']}}} -location {{{x:.4f} {y:.4f}}}"
                         f" -orientation {orient} -exact")
    return lines


def partition_plan(facts, width, fence):
    """The partition takes the north of the top's core."""
    die = (width, fence)
    margin = PARTITION_MARGIN
    core = (margin, margin, die[0] - margin, die[1] - margin)
    lines = [f"initialize_floorplan -site asap7sc7p5t -die_area {{0 0 {die[0]:.4f} {die[1]:.4f}}}"
             f" -core_area {{{core[0]:.4f} {core[1]:.4f} {core[2]:.4f} {core[3]:.4f}}}"]
    macros = facts["macros"]
    lines += memory_columns(macros, core, top_aligned=True)
    count = len(engines(macros, "context"))

    # INTER-LAYER STORES
    # Store k stands on the south side in the middle of its pair's half, west for pair 0,
    # close to both engines of the pair, with its pins towards the middle of the die.
    w = die[0]
    y = up(core[1] + STORE_LIFT, MACRO_Y_GRID)
    stores = [group[0] for group in engines(macros, "inter_layer")]
    for index, store in enumerate(stores):
        if index == 0:
            x, orient = down(w / 4 - store["width"] / 2, PLACE_GRID), "MY"
        else:
            x, orient = up(3 * w / 4 - store["width"] / 2, PLACE_GRID), "R0"
        store.update(x=x, y=y, orient=orient)
        lines.append(f"place_macro -macro_name {{{store['name']}}} -location {{{x:.4f} {y:.4f}}}"
                     f" -orientation {orient} -exact")

    # PINS
    # All on the south edge, facing the clamp row. Each engine's own signals sit under
    # it, each pair's inter-layer writes under its store, and the shared beat, clock,
    # reset and scan in the middle.
    own = r"(in_valid|in_credit|rec_valid|rec_last|rec_credit|busy|bin_pulse|error_valid|engine_enable)"
    pair = r"(il_wr_valid|il_start|il_au_start|il_hold|coupling_enable)"
    shared = [r"core_clk", r"rst_n", r"scan_en", r"test_mode", r"scan_in\[.*\]", r"scan_out\[.*\]",
              r"in_data\[.*\]", r"in_last", r"in_error"]
    pin_plan = [("south", shared, w / 2, 0.3 * w, ["M5"], 2)]
    for index in range(count):
        group = [rf"{own}\[{index}\]", rf"rec_data\[({bits(32, index)})\]", rf"error_code\[({bits(4, index)})\]",
                 rf"error_slice_id\[({bits(8, index)})\]"]
        pin_plan.append(("south", group, (2 * index + 1) * w / (2 * count), 0.2 * w, ["M5"], 2))
    for index, store in enumerate(stores):
        group = [rf"{pair}\[{index}\]", rf"il_wr_mb\[({bits(13, index)})\]", rf"il_wr_data\[({bits(64, index)})\]",
                 rf"il_width\[({bits(8, index)})\]"]
        pin_plan.append(("south", group, store["x"] + store["width"] / 2, 0.1 * w, ["M5"], 2))
    return lines, pin_plan, die, core


def top_plan(facts, width, height, fence):
    die = (width + 2 * TOP_MARGIN, height + 2 * TOP_MARGIN)
    core = (TOP_MARGIN, TOP_MARGIN, TOP_MARGIN + width, TOP_MARGIN + height)
    lines = [f"initialize_floorplan -site asap7sc7p5t -die_area {{0 0 {die[0]:.4f} {die[1]:.4f}}}"
             f" -core_area {{{core[0]:.4f} {core[1]:.4f} {core[2]:.4f} {core[3]:.4f}}}"]
    macros = facts["macros"]
    lines += memory_columns(macros, core, top_aligned=False)

    # PARTITION
    partition = next(m for m in macros if m["kind"] == "partition")
    if abs(partition["width"] - width) > 1e-3 or abs(partition["height"] - fence) > 1e-3:
        sys.exit(f"floorplan: the partition's abstract is {partition['width']} by {partition['height']},"
                 f" the outline asks for {width:.3f} by {fence:.3f}")
    fence_y = core[1] + height - fence
    lines.append(f"place_macro -macro_name {{{partition['name']}}} -location {{{core[0]:.4f} {fence_y:.4f}}}"
                 " -orientation R0 -exact")

    # BUS BAND
    # Between the base memories and the fence, on both side edges.
    band_low = max(m["y"] + m["height"] for m in macros if m["kind"] == "neighbour")
    band = (band_low, fence_y)
    middle = (band[0] + band[1]) / 2
    chains = sorted(int(port["name"][8:-1]) for port in facts["ports"] if port["name"].startswith("scan_in["))
    west_chains = "|".join(str(index) for index in chains[:len(chains) // 2])
    span = band[1] - band[0] - 1.0
    w = die[0]
    pin_plan = [
        ("west", [r"ref_in_(data|ctrl)\[.*\]"], middle, span, ["M4", "M6"], 1),
        ("east", [r"ref_out_(data|ctrl)\[.*\]", r"se_.*"], middle, span, ["M4", "M6"], 1),
        ("south", [r"core_clk", r"fabric_clk", r"core_rst_n", r"fabric_rst_n", r"enh_.*", r"scan_en",
                   r"test_mode"], 0.5 * w, 0.06 * w, ["M5"], 4),
        ("south", [r"bs_.*"], 0.36 * w, 0.2 * w, ["M5"], 2),
        ("south", [r"ahb_.*"], 0.64 * w, 0.2 * w, ["M5"], 2),
        ("south", [rf"scan_(in|out)\[({west_chains})\]"], 0.14 * w, 0.12 * w, ["M5"], 4),
        ("south", [r"scan_(in|out)\[.*\]"], 0.86 * w, 0.12 * w, ["M5"], 4),
    ]
    regions = {
        "stage_a": (core[0], band[0] + 1.08, core[0] + 24.0, band[1] - 1.08),
        "stage_b": (core[2] - 24.0, band[0] + 1.08, core[2], band[1] - 1.08),
        "band": (core[0] + 24.0, band[0], core[2] - 24.0, band[1]),
    }
    return lines, pin_plan, die, core, regions


def main():
    facts = json.load(open(sys.argv[1]))
    classify(facts["macros"])
    width, height, area = outline(facts)
    fence = fence_height(facts, height)
    regions = {}
    if facts["level"] == facts["partition"]:
        lines, pin_plan, die, core = partition_plan(facts, width, fence)
    else:
        lines, pin_plan, die, core, regions = top_plan(facts, width, height, fence)
    taken = set()
    ports = [port["name"] for port in facts["ports"]]
    lines += edge_pins(ports, pin_plan, die, taken)
    left = sorted(set(ports) - taken)
    if left:
        sys.exit(f"floorplan: no place planned for {len(left)} ports, such as {' '.join(left[:5])}")
    regions["core"] = core
    folder = pathlib.Path(sys.argv[2])
    (folder / "outline.tcl").write_text(lines[0] + "\n")
    (folder / "macros.tcl").write_text("\n".join(l for l in lines if l.startswith("place_macro")) + "\n")
    (folder / "pins.tcl").write_text("\n".join(l for l in lines if l.startswith("place_pin")) + "\n")
    (folder / "regions.tcl").write_text("".join(f"set floorplan_{name} {{{' '.join(f'{v:.4f}' for v in box)}}}\n"
                                                for name, box in regions.items()))
    print(f"top core {width:.3f} x {height:.3f} um for {area:.1f} um2 of cells and memories"
          f" at {facts['utilization']}% utilization")


if __name__ == "__main__":
    main()
