#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import os
import re
import subprocess
import sys
import tempfile

# TARGETS
SOUTH_TOP = ["bs_*", "ahb_*", "enh_*", "core_clk", "fabric_clk", "core_rst_n",
             "fabric_rst_n", "scan_*", "test_mode"]

TARGETS = {
    "iwerne_cabac": {
        "utilization_pct": (50.0, 56.0),
        "aspect": (1.5, 1.7),          # width over height
        "max_layer": "M7",
        "chains": "fabric_clk:0 core_clk:1-13 u_enh:14-19",   # domain of each chain
        "blocks": ["cabac_enh"],       # counted by their own content, not their outline
        "pin_sides": [("south", SOUTH_TOP),
                      ("east", ["se_*", "ref_out_*"]),
                      ("west", ["ref_in_*"])],
    },
    "cabac_enh": {
        # The outline is a share of the top's, and only the figure over both levels is
        # held to 53%. This band keeps the partition routable.
        "utilization_pct": (40.0, 70.0),
        "aspect": (1.6, None),         # a band across the north of the top
        "max_layer": "M6",
        "chains": "core_clk:0-5",
        "blocks": [],
        "pin_sides": [("south", ["*"])],
    },
}

# The four-engine levels keep the same targets, with six more chains in the partition.
TARGETS["iwerne_cabac_x4"] = dict(TARGETS["iwerne_cabac"], chains="fabric_clk:0 core_clk:1-13 u_enh:14-25")
TARGETS["cabac_enh_x4"] = dict(TARGETS["cabac_enh"], chains="core_clk:0-11")

MAX_CHAIN_FLOPS = 1000
SETTINGS_NAMES = ["DESIGN_NAME", "PLATFORM", "PLATFORM_DIR", "CORE_UTILIZATION",
                  "CORE_ASPECT", "CORE_ASPECT_RATIO", "MACRO_PLACE_HALO", "MACRO_ROWS_HALO",
                  "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y", "MIN_ROUTING_LAYER",
                  "MAX_ROUTING_LAYER", "SCAN_CHAINS", "SCAN_PLAN", "ADDITIONAL_LEFS"]


class InputError(Exception):
    pass


# SETTINGS
def read_settings(paths):
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"settings file {path} does not exist")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    environment = dict(os.environ)
    environment.setdefault("FLOW_HOME", flow_home)
    environment.setdefault("PLATFORM_DIR", os.path.join(flow_home, "platforms", "asap7"))
    lines = [f"include {os.path.abspath(path)}" for path in paths]
    for name in SETTINGS_NAMES:
        lines.append(f"$(info @@{name}@@$(origin {name})@@$(strip $({name})))")
    lines.append(".PHONY: settings-dump")
    lines.append("settings-dump: ; @:")
    with tempfile.NamedTemporaryFile("w", suffix=".mk", delete=False) as dump:
        dump.write("\n".join(lines) + "\n")
    try:
        result = subprocess.run(["make", "--no-print-directory", "-s", "-f", dump.name,
                                 "settings-dump"], capture_output=True, text=True,
                                env=environment, cwd=os.getcwd())
    finally:
        os.unlink(dump.name)
    if result.returncode != 0:
        raise InputError(f"make could not read {' '.join(paths)}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        match = re.match(r"@@(\w+)@@([^@]*)@@(.*)$", line)
        if not match:
            raise InputError(f"unexpected output while reading the settings: {line}")
        name, origin, value = match.groups()
        if origin not in ("undefined", "environment", "default"):
            settings[name] = value
        elif name == "PLATFORM_DIR":
            settings[name] = environment["PLATFORM_DIR"]
    return settings


# LEF
def read_lef(path, library):
    if not os.path.isfile(path):
        raise InputError(f"LEF {path} does not exist")
    macro = None
    site = None
    pin = None
    skipping = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            words = raw.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            key = words[0]
            if skipping:
                if key == "END" and words[1:2] == skipping[1:]:
                    skipping = None
                continue
            if macro is None and site is None:
                if key == "PROPERTYDEFINITIONS":
                    skipping = ["END", "PROPERTYDEFINITIONS"]
                elif key == "SITE" and len(words) == 2:
                    site = words[1]
                elif key == "MACRO":
                    macro = {"name": words[1], "class": "", "size": None, "pins": {}}
                continue
            if site is not None:
                if key == "SIZE":
                    library["sites"][site] = (float(words[1]), float(words[3]))
                elif key == "END":
                    site = None
                continue
            if pin is not None:
                if key == "DIRECTION":
                    pin["direction"] = words[1]
                elif key == "USE":
                    pin["use"] = words[1]
                elif key == "LAYER":
                    pin["layer"] = words[1]
                elif key in ("RECT", "POLYGON"):
                    values = [float(word) for word in words[1:]
                              if re.fullmatch(r"-?[0-9.]+", word)]
                    if key == "RECT" and "MASK" in words:
                        values = values[1:]
                    if len(values) < 4:
                        raise InputError(f"{path}:{number}: unreadable {key}")
                    xs, ys = values[0::2], values[1::2]
                    pin["rects"].append((min(xs), min(ys), max(xs), max(ys)))
                elif key == "END" and words[1:2] == [pin["name"]]:
                    macro["pins"][pin["name"]] = pin
                    pin = None
                continue
            if key == "CLASS":
                macro["class"] = " ".join(word for word in words[1:] if word != ";")
            elif key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = {"name": words[1], "direction": "INPUT", "use": "SIGNAL",
                       "layer": None, "rects": []}
            elif key == "OBS":
                skipping = ["END"]
            elif key == "END" and words[1:2] == [macro["name"]]:
                if macro["size"] is None:
                    raise InputError(f"{path}: macro {macro['name']} has no SIZE")
                library["macros"][macro["name"]] = macro
                macro = None
    if macro is not None or pin is not None or site is not None:
        raise InputError(f"{path}: a MACRO, PIN or SITE block is not closed")


# DEF
def tokenize(path):
    tokens = []
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            for word in raw.split():
                if word.startswith("#"):
                    break
                tokens.append((word, number))
    return tokens


class DefReader:
    SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS",
                        "GROUPS", "BLOCKAGES", "SPECIALNETS", "FILLS", "STYLES",
                        "SCANCHAINS", "EXTENSION"}
    SIMPLE_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "TECHNOLOGY", "HISTORY",
                         "TRACKS", "GCELLGRID", "NAMESCASESENSITIVE", "COMPONENTMASKSHIFT"}

    def __init__(self, path):
        if not os.path.isfile(path):
            raise InputError(f"DEF {path} does not exist")
        self.path = path
        self.tokens = tokenize(path)
        self.position = 0
        self.design = None
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.sections = set()
        self.parse()

    def error(self, message):
        line = self.tokens[min(self.position, len(self.tokens) - 1)][1] if self.tokens else 0
        raise InputError(f"{self.path}:{line}: {message}")

    def next(self):
        if self.position >= len(self.tokens):
            self.error("unexpected end of file")
        token = self.tokens[self.position][0]
        self.position += 1
        return token

    def statement(self):
        words = []
        while True:
            token = self.next()
            if token == ";":
                return words
            if token.endswith(";") and len(token) > 1 and not token.startswith('"'):
                words.append(token[:-1])
                return words
            words.append(token)

    def point(self, words, index):
        if words[index] != "(" or words[index + 3] != ")":
            self.error(f"expected a point, found {' '.join(words[index:index + 4])}")
        return float(words[index + 1]), float(words[index + 2])

    def parse(self):
        ended = False
        while self.position < len(self.tokens):
            key = self.next()
            if key == "END":
                word = self.next()
                if word != "DESIGN":
                    self.error(f"END {word} outside its section")
                ended = True
                break
            if key in self.SIMPLE_STATEMENTS:
                self.statement()
            elif key == "DESIGN":
                self.design = self.statement()[0]
            elif key == "UNITS":
                words = self.statement()
                if words[:2] != ["DISTANCE", "MICRONS"]:
                    self.error("unreadable UNITS")
                self.units = float(words[2])
            elif key == "DIEAREA":
                words = self.statement()
                points = [self.point(words, index) for index in range(0, len(words), 4)]
                xs = [point[0] for point in points]
                ys = [point[1] for point in points]
                self.die = (min(xs), min(ys), max(xs), max(ys))
            elif key == "ROW":
                self.rows.append(self.statement())
            elif key == "COMPONENTS":
                self.read_components(int(self.statement()[0]))
            elif key == "PINS":
                self.read_pins(int(self.statement()[0]))
            elif key == "NETS":
                self.read_nets(int(self.statement()[0]))
            elif key in self.SKIPPED_SECTIONS:
                self.skip_section(key)
            else:
                self.error(f"unknown statement {key}")
        if not ended:
            self.error("no END DESIGN")
        for name, present in (("DESIGN", self.design), ("UNITS", self.units),
                              ("DIEAREA", self.die), ("ROW", self.rows)):
            if not present:
                raise InputError(f"{self.path}: no {name} statement")
        for section in ("COMPONENTS", "PINS", "NETS"):
            if section not in self.sections:
                raise InputError(f"{self.path}: no {section} section")

    def skip_section(self, name):
        while True:
            token = self.next()
            if token == "END" and self.tokens[self.position][0] == name:
                self.position += 1
                return

    def entries(self, name, count):
        self.sections.add(name)
        entries = []
        while True:
            token = self.next()
            if token == "END":
                if self.next() != name:
                    self.error(f"{name} section is not closed")
                break
            if token != "-":
                self.error(f"{name} entry does not start with '-'")
            entries.append(self.statement())
        if len(entries) != count:
            self.error(f"{name} declares {count} entries and holds {len(entries)}")
        return entries

    @staticmethod
    def attributes(words):
        groups = []
        for word in words:
            if word == "+":
                groups.append([])
            elif groups:
                groups[-1].append(word)
        return groups

    def placement(self, group):
        if group[0] in ("PLACED", "FIXED", "COVER"):
            x, y = self.point(group, 1)
            return (x, y, group[5])
        return None

    def read_components(self, count):
        for words in self.entries("COMPONENTS", count):
            name, master = words[0], words[1]
            place = None
            for group in self.attributes(words[2:]):
                if group and group[0] in ("PLACED", "FIXED", "COVER"):
                    place = self.placement(group)
            self.components[name] = {"master": master, "place": place}

    def read_pins(self, count):
        for words in self.entries("PINS", count):
            pin = {"name": words[0], "net": None, "direction": None, "use": "SIGNAL",
                   "layer": None, "rect": None, "place": None}
            for group in self.attributes(words[1:]):
                if not group:
                    continue
                if group[0] == "NET":
                    pin["net"] = group[1]
                elif group[0] == "DIRECTION":
                    pin["direction"] = group[1]
                elif group[0] == "USE":
                    pin["use"] = group[1]
                elif group[0] == "LAYER" and pin["layer"] is None:
                    pin["layer"] = group[1]
                    index = group.index("(")
                    low = self.point(group, index)
                    high = self.point(group, index + 4)
                    pin["rect"] = (low[0], low[1], high[0], high[1])
                elif group[0] in ("PLACED", "FIXED", "COVER") and pin["place"] is None:
                    pin["place"] = self.placement(group)
            self.pins[pin["name"]] = pin

    def read_nets(self, count):
        for words in self.entries("NETS", count):
            name = words[0]
            connections = []
            index = 1
            while index < len(words) and words[index] == "(":
                close = words.index(")", index)
                item = words[index + 1:close]
                if len(item) < 2:
                    self.error(f"net {name} has an unreadable connection")
                if item[0] != "*":
                    connections.append((item[0], item[1]))
                index = close + 1
            self.nets[name] = connections


# GEOMETRY
def transform(orientation, width, height, x, y):
    table = {
        "N": (x, y), "S": (width - x, height - y),
        "W": (height - y, x), "E": (y, width - x),
        "FN": (width - x, y), "FS": (x, height - y),
        "FW": (y, x), "FE": (height - y, width - x),
    }
    return table[orientation]


def placed_size(orientation, width, height):
    return (height, width) if orientation in ("W", "E", "FW", "FE") else (width, height)


def overlap(first, second, tolerance=0.001):
    return (first[0] < second[2] - tolerance and second[0] < first[2] - tolerance
            and first[1] < second[3] - tolerance and second[1] < first[3] - tolerance)


def layer_index(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match.group(1)) if match else None


# CHECK
class Check:
    def __init__(self, def_path, settings_paths, design, block_defs, lefs, level=None):
        self.results = []
        self.level = level or design
        self.lefs = lefs
        self.block_defs = block_defs
        self.def_path = def_path
        self.settings_paths = settings_paths
        self.design = design

    def record(self, name, passed, detail):
        self.results.append((name, passed, detail))

    def load(self):
        self.settings = read_settings(self.settings_paths)
        self.layout = DefReader(self.def_path)
        if self.layout.design != self.design:
            raise InputError(f"the DEF holds design {self.layout.design}, not {self.design}")
        self.targets = TARGETS[self.level]
        self.library = {"macros": {}, "sites": {}}
        lef_files = sorted(glob.glob(os.path.join(self.settings["PLATFORM_DIR"], "lef", "*.lef")))
        if not lef_files:
            raise InputError(f"no LEF files under {self.settings['PLATFORM_DIR']}/lef")
        lef_files += self.settings.get("ADDITIONAL_LEFS", "").split() + self.lefs
        for path in lef_files:
            read_lef(path, self.library)
        self.scale = self.layout.units
        missing = sorted({component["master"] for component in self.layout.components.values()
                          if component["master"] not in self.library["macros"]})
        if missing:
            raise InputError(f"no LEF for {', '.join(missing[:5])}")

    def box(self, name):
        component = self.layout.components[name]
        master = self.library["macros"][component["master"]]
        x, y, orientation = component["place"]
        width, height = placed_size(orientation, *master["size"])
        x, y = x / self.scale, y / self.scale
        return (x, y, x + width, y + height)

    def run(self):
        self.check_settings()
        placed = self.check_placed()
        self.core = self.core_box()
        if placed:
            self.check_utilization()
            self.check_aspect()
            self.check_macros()
            self.check_keepout()
            self.check_orientation()
            self.check_pin_sides()
        self.check_layers()
        self.check_chains()

    # SETTINGS
    def check_settings(self):
        name = self.settings.get("DESIGN_NAME")
        platform = self.settings.get("PLATFORM", "asap7")
        self.record("settings", name == self.design and platform == "asap7",
                    f"DESIGN_NAME {name}, platform {platform}")

    # PLACEMENT
    def check_placed(self):
        unplaced = [name for name, component in self.layout.components.items()
                    if component["place"] is None]
        unplaced_pins = [name for name, pin in self.layout.pins.items()
                         if pin["place"] is None and pin["use"] not in ("POWER", "GROUND")]
        passed = not unplaced and not unplaced_pins
        detail = f"{len(self.layout.components)} instances, {len(self.layout.pins)} pins"
        if unplaced:
            detail += f"; unplaced instances: {len(unplaced)} ({', '.join(unplaced[:3])})"
        if unplaced_pins:
            detail += f"; unplaced pins: {len(unplaced_pins)} ({', '.join(unplaced_pins[:3])})"
        self.record("placed", passed, detail)
        return passed

    def core_box(self):
        boxes = []
        for words in self.layout.rows:
            site = self.library["sites"].get(words[1])
            if site is None:
                raise InputError(f"row {words[0]} uses site {words[1]}, which no LEF defines")
            x, y = float(words[2]) / self.scale, float(words[3]) / self.scale
            columns, lines, step_x, step_y = 1, 1, 0.0, 0.0
            if "DO" in words:
                index = words.index("DO")
                columns, lines = int(words[index + 1]), int(words[index + 3])
            if "STEP" in words:
                index = words.index("STEP")
                step_x, step_y = float(words[index + 1]) / self.scale, float(words[index + 2]) / self.scale
            width = (columns - 1) * step_x + site[0]
            height = (lines - 1) * step_y + site[1]
            boxes.append((x, y, x + width, y + height))
        # Rows are cut under macros, so the core is the die less the rows' margin at its
        # south-west corner, as the floorplan sets it.
        die = [value / self.scale for value in self.layout.die]
        margin_x = min(box[0] for box in boxes) - die[0]
        margin_y = min(box[1] for box in boxes) - die[1]
        core = (die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y)
        if max(box[2] for box in boxes) > core[2] + 0.001 or max(box[3] for box in boxes) > core[3] + 0.001:
            raise InputError("the rows reach past a core with equal margins")
        return core

    def macros(self):
        return sorted(name for name, component in self.layout.components.items()
                      if self.library["macros"][component["master"]]["class"].startswith("BLOCK"))

    # UTILIZATION
    def content_area(self, layout, blocks):
        area = 0.0
        for component in layout.components.values():
            master = self.library["macros"].get(component["master"])
            if master is None:
                raise InputError(f"no LEF for {component['master']}")
            if master["name"] in blocks:
                area += blocks[master["name"]]
            elif master["class"].startswith(("CORE", "BLOCK")) and "SPACER" not in master["class"]:
                area += master["size"][0] * master["size"][1]
        return area

    def check_utilization(self):
        low, high = self.targets["utilization_pct"]
        blocks = {}
        for block in self.targets["blocks"]:
            used = any(component["master"] == block for component in self.layout.components.values())
            if not used:
                continue
            if block not in self.block_defs:
                raise InputError(f"the utilization of both levels needs the DEF of {block} (--block {block}=DEF)")
            blocks[block] = self.content_area(DefReader(self.block_defs[block]), {})
        area = self.content_area(self.layout, blocks)
        core = self.core
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        measured = 100.0 * area / core_area
        passed = low <= measured <= high
        detail = f"{measured:.1f}% of {core_area:.0f} um2 (target {low:g} to {high:g}%)"
        setting = self.settings.get("CORE_UTILIZATION")
        if setting:
            passed = passed and low <= float(setting) <= high
            detail += f", CORE_UTILIZATION {setting}"
        self.record("utilization", passed, detail)

    # ASPECT
    def check_aspect(self):
        low, high = self.targets["aspect"]
        die = [value / self.scale for value in self.layout.die]
        width, height = die[2] - die[0], die[3] - die[1]
        ratio = width / height
        passed = ratio >= low and (high is None or ratio <= high)
        detail = f"die {width:.1f} by {height:.1f} um, {ratio:.2f}:1 (target {low:g}"
        detail += f" to {high:g})" if high else " or wider)"
        # CORE_ASPECT is width over height, the flow's CORE_ASPECT_RATIO height over width.
        for name, value in (("CORE_ASPECT", self.settings.get("CORE_ASPECT")),
                            ("CORE_ASPECT_RATIO", self.settings.get("CORE_ASPECT_RATIO"))):
            if value:
                setting = float(value) if name == "CORE_ASPECT" else 1.0 / float(value)
                passed = passed and setting >= low and (high is None or setting <= high)
                detail += f", {name} {value}"
        self.record("aspect", passed, detail)

    # MACROS
    def check_macros(self):
        problems = []
        names = self.macros()
        core = self.core
        for name in names:
            box = self.box(name)
            if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
                problems.append(f"{name} leaves the core")
        for index, first in enumerate(names):
            for second in names[index + 1:]:
                if overlap(self.box(first), self.box(second)):
                    problems.append(f"{first} overlaps {second}")
        self.record("macros", not problems and bool(names),
                    "; ".join(problems) if problems else f"{len(names)} macros inside the core" if names else "no macro found")

    # KEEP-OUT
    def halo(self):
        value = self.settings.get("MACRO_PLACE_HALO") or self.settings.get("MACRO_ROWS_HALO")
        if value:
            numbers = [float(word) for word in value.split()]
            return (numbers[0], numbers[-1])
        x = self.settings.get("MACRO_ROWS_HALO_X")
        y = self.settings.get("MACRO_ROWS_HALO_Y")
        if x and y:
            return (float(x), float(y))
        return None

    def check_keepout(self):
        halo = self.halo()
        if halo is None or min(halo) <= 0:
            self.record("keepout", False, "the settings give no keep-out around macros")
            return
        zones = {}
        for name in self.macros():
            box = self.box(name)
            zones[name] = (box[0] - halo[0], box[1] - halo[1], box[2] + halo[0], box[3] + halo[1])
        intruders = []
        for name, component in self.layout.components.items():
            master = self.library["macros"][component["master"]]
            if not master["class"].startswith("CORE"):
                continue
            box = self.box(name)
            for macro, zone in zones.items():
                if overlap(box, zone):
                    intruders.append(f"{name} near {macro}")
        detail = f"halo {halo[0]:g} by {halo[1]:g} um"
        if intruders:
            detail += f"; {len(intruders)} cells inside it ({', '.join(intruders[:3])})"
        self.record("keepout", not intruders, detail)

    # ORIENTATION
    def pin_edge(self, name):
        component = self.layout.components[name]
        master = self.library["macros"][component["master"]]
        width, height = master["size"]
        orientation = component["place"][2]
        placed_width, placed_height = placed_size(orientation, width, height)
        centres = []
        for pin in master["pins"].values():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            for rect in pin["rects"]:
                x, y = transform(orientation, width, height, (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)
                centres.append((x, y))
        if not centres:
            return None
        distances = {
            "west": sum(x for x, _ in centres),
            "east": sum(placed_width - x for x, _ in centres),
            "south": sum(y for _, y in centres),
            "north": sum(placed_height - y for _, y in centres),
        }
        return min(distances, key=distances.get)

    def check_orientation(self):
        normals = {"west": (-1, 0), "east": (1, 0), "south": (0, -1), "north": (0, 1)}
        centre = ((self.core[0] + self.core[2]) / 2, (self.core[1] + self.core[3]) / 2)
        wrong = []
        names = self.macros()
        for name in names:
            edge = self.pin_edge(name)
            if edge is None:
                wrong.append(f"{name} has no signal pins")
                continue
            box = self.box(name)
            towards = (centre[0] - (box[0] + box[2]) / 2, centre[1] - (box[1] + box[3]) / 2)
            normal = normals[edge]
            if towards[0] * normal[0] + towards[1] * normal[1] <= 0:
                wrong.append(f"{name} ({self.layout.components[name]['place'][2]}) faces {edge}")
        self.record("orientation", not wrong and bool(names),
                    "; ".join(wrong) if wrong else f"{len(names)} macros face the core centre")

    # PINS
    def pin_side(self, pin):
        x, y, _ = pin["place"]
        die = self.layout.die
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        return min(distances, key=distances.get)

    def check_pin_sides(self):
        wrong = []
        unassigned = []
        counted = 0
        for name, pin in sorted(self.layout.pins.items()):
            if pin["use"] in ("POWER", "GROUND"):
                continue
            port = re.sub(r"\[\d+\]$", "", name.replace("\\", ""))
            wanted = None
            for side, patterns in self.targets["pin_sides"]:
                if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
                    wanted = side
                    break
            if wanted is None:
                unassigned.append(name)
                continue
            counted += 1
            side = self.pin_side(pin)
            if side != wanted:
                wrong.append(f"{name} on {side}, wanted {wanted}")
        detail = f"{counted} signal pins"
        if wrong:
            detail += f"; {len(wrong)} on the wrong side ({'; '.join(wrong[:4])})"
        if unassigned:
            detail += f"; no side for {', '.join(unassigned[:4])}"
        self.record("pin_sides", not wrong and not unassigned and counted > 0, detail)

    # LAYERS
    def check_layers(self):
        wanted = self.targets["max_layer"]
        setting = self.settings.get("MAX_ROUTING_LAYER")
        problems = []
        if setting != wanted:
            problems.append(f"MAX_ROUTING_LAYER is {setting}, wanted {wanted}")
        lowest = self.settings.get("MIN_ROUTING_LAYER")
        if lowest and layer_index(lowest) is None:
            problems.append(f"MIN_ROUTING_LAYER {lowest} is not a metal")
        high = layer_index(wanted)
        above = [name for name, pin in self.layout.pins.items()
                 if pin["use"] not in ("POWER", "GROUND")
                 and (layer_index(pin["layer"]) is None or layer_index(pin["layer"]) > high)]
        if above:
            problems.append(f"{len(above)} signal pins above {wanted} ({', '.join(above[:3])})")
        self.record("layers", not problems,
                    "; ".join(problems) if problems else f"signals on M1 to {wanted}")

    # SCAN CHAINS
    def master(self, instance):
        return self.library["macros"][self.layout.components[instance]["master"]]

    def direction(self, instance, pin):
        entry = self.master(instance)["pins"].get(pin)
        return entry["direction"] if entry else None

    def build_connectivity(self):
        self.instance_pins = {}
        self.port_nets = {}
        for net, connections in self.layout.nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    self.port_nets[pin] = net
                elif instance in self.layout.components:
                    self.instance_pins.setdefault(instance, {})[pin] = net
                else:
                    raise InputError(f"net {net} names instance {instance}, which COMPONENTS lacks")

    def is_scan_flop(self, instance):
        pins = self.master(instance)["pins"]
        return "SI" in pins and "SE" in pins and "CLK" in pins

    def outputs(self, instance):
        return [net for pin, net in self.instance_pins.get(instance, {}).items()
                if self.direction(instance, pin) == "OUTPUT"]

    def signal_inputs(self, instance):
        pins = self.master(instance)["pins"]
        return [name for name, pin in pins.items()
                if pin["direction"] == "INPUT" and pin["use"] not in ("POWER", "GROUND")]

    def sinks(self, net):
        return [(instance, pin) for instance, pin in self.layout.nets.get(net, [])
                if instance != "PIN" and self.direction(instance, pin) == "INPUT"]

    def ports_on(self, net):
        return [pin for instance, pin in self.layout.nets.get(net, []) if instance == "PIN"]

    def follow(self, net, port):
        # Repair buffers the functional fanout of a chain's flops, so the next scan
        # input can sit anywhere in a tree of buffers and inverters.
        frontier = [net]
        seen = set()
        scan_inputs, blocks, reached = [], [], False
        for _ in range(24):
            following = []
            for current in frontier:
                if current in seen:
                    continue
                seen.add(current)
                reached = reached or port in self.ports_on(current)
                for instance, pin in self.sinks(current):
                    if pin == "SI" and self.is_scan_flop(instance):
                        scan_inputs.append(instance)
                    elif self.master(instance)["class"].startswith("BLOCK"):
                        if re.fullmatch(r"scan_in\[\d+\]", pin):
                            blocks.append((instance, pin))
                    elif len(self.signal_inputs(instance)) == 1:
                        following += self.outputs(instance)
            frontier = following
        return scan_inputs, blocks, reached

    def clock_source(self, instance):
        net = self.instance_pins.get(instance, {}).get("CLK")
        for _ in range(64):
            if net is None:
                return None
            ports = [pin for pin in self.ports_on(net)
                     if self.layout.pins.get(pin, {}).get("direction") == "INPUT"]
            if ports:
                return ports[0]
            drivers = [(name, pin) for name, pin in self.layout.nets.get(net, [])
                       if name != "PIN" and self.direction(name, pin) == "OUTPUT"]
            if len(drivers) != 1:
                return None
            driver = drivers[0][0]
            pins = self.instance_pins.get(driver, {})
            if "GCLK" in self.master(driver)["pins"]:
                net = pins.get("CLK")
            elif len(self.signal_inputs(driver)) == 1:
                net = pins.get(self.signal_inputs(driver)[0])
            else:
                return None
        return None

    def trace_chain(self, index):
        start = self.port_nets.get(f"scan_in[{index}]")
        end = f"scan_out[{index}]"
        if start is None or end not in self.port_nets:
            return None, "has no scan_in or scan_out port net"
        flops = []
        self.passed_blocks = []
        net = start
        visited = set()
        while True:
            if net in visited:
                return flops, "loops back on itself"
            visited.add(net)
            scan_inputs, blocks, reached = self.follow(net, end)
            if len(scan_inputs) > 1:
                return flops, f"net {net} reaches {len(scan_inputs)} scan inputs"
            if scan_inputs:
                flop = scan_inputs[0]
                flops.append(flop)
                outputs = self.outputs(flop)
                if len(outputs) != 1:
                    return flops, f"{flop} has {len(outputs)} connected outputs"
                net = outputs[0]
                continue
            if reached:
                return flops, None
            if len(blocks) == 1:
                instance, pin = blocks[0]
                self.passed_blocks.append(instance)
                net = self.instance_pins.get(instance, {}).get(pin.replace("scan_in", "scan_out"))
                if net is None:
                    return flops, f"{instance} has no net on the scan output that matches {pin}"
                continue
            sinks = self.sinks(net)
            if len(sinks) == 1 and not self.master(sinks[0][0])["class"].startswith("BLOCK"):
                outputs = self.outputs(sinks[0][0])
                if len(outputs) == 1:
                    net = outputs[0]
                    continue
            if not flops and not sinks:
                return flops, "is not stitched"
            return flops, f"stops at net {net}"

    def check_chains(self):
        self.build_connectivity()
        plan = chain_plan(self.targets["chains"])
        count = len(plan)
        problems = []
        if self.settings.get("SCAN_CHAINS") not in (None, str(count)):
            problems.append(f"SCAN_CHAINS is {self.settings['SCAN_CHAINS']}, wanted {count}")
        if "SCAN_PLAN" in self.settings and chain_plan(self.settings["SCAN_PLAN"]) != plan:
            problems.append(f"SCAN_PLAN is {self.settings['SCAN_PLAN']}, wanted {self.targets['chains']}")
        chained = set()
        lengths = []
        for index in range(count):
            flops, problem = self.trace_chain(index)
            if problem:
                problems.append(f"chain {index} {problem}")
                continue
            lengths.append(len(flops))
            chained.update(flops)
            if len(flops) > MAX_CHAIN_FLOPS:
                problems.append(f"chain {index} holds {len(flops)} flops")
            domains = {self.clock_source(flop) for flop in flops}
            domains.update(self.passed_blocks)
            if None in domains:
                problems.append(f"chain {index} has a flop whose clock is not traced to a port")
            elif domains != {plan[index]}:
                problems.append(f"chain {index} runs in {', '.join(sorted(domains)) or 'no domain'}, wanted {plan[index]}")
        extra = [f"scan_in[{index}]" for index in range(count, count + 64)
                 if f"scan_in[{index}]" in self.port_nets or f"scan_in[{index}]" in self.layout.pins]
        if extra:
            problems.append(f"ports past the {count} chains: {', '.join(extra[:3])}")
        scan_flops = [name for name in self.layout.components
                      if self.is_scan_flop(name)]
        left_out = [name for name in scan_flops if name not in chained]
        if left_out and not problems:
            problems.append(f"{len(left_out)} scan flops are in no chain ({', '.join(left_out[:3])})")
        detail = f"{count} chains, {len(scan_flops)} scan flops"
        if lengths:
            detail += f", longest {max(lengths)} flops"
        if problems:
            detail += "; " + "; ".join(problems[:6])
            if len(problems) > 6:
                detail += f"; {len(problems) - 6} more"
        self.record("scan_chains", not problems, detail)


def chain_plan(text):
    plan = {}
    for item in text.split():
        domain, ranges = item.rsplit(":", 1)
        for part in ranges.split(","):
            first, _, last = part.partition("-")
            for index in range(int(first), int(last or first) + 1):
                plan[index] = domain
    if sorted(plan) != list(range(len(plan))):
        raise InputError(f"the chain plan {text} leaves out a chain")
    return plan


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF and the flow settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF")
    parser.add_argument("--settings", required=True, action="append",
                        help="the flow's settings in make syntax, read in the order given")
    parser.add_argument("--design", required=True, choices=["cabac_enh", "iwerne_cabac"])
    parser.add_argument("--level", choices=sorted(TARGETS),
                        help="level whose targets apply, by default the one named as the design")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=DEF",
                        help="placed DEF of a hardened block, whose cells and memories count at this level")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF beside the kit's, such as a hardened block's abstract")
    arguments = parser.parse_args()

    block_defs = dict(item.split("=", 1) for item in arguments.block)
    check = Check(arguments.def_path, arguments.settings, arguments.design, block_defs, arguments.lef, arguments.level)
    try:
        check.load()
        check.run()
    except (InputError, ValueError, IndexError, KeyError) as problem:
        check.record("input", False, f"{type(problem).__name__}: {problem}")

    for name, passed, detail in check.results:
        print(f"{'PASS' if passed else 'FAIL'}  {name:12s} {detail}")
    failed = sum(1 for _, passed, _ in check.results if not passed)
    print(f"floorplan: {len(check.results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
