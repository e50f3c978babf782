import os
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}       # name: (direction, msb, lsb), msb None for a scalar
        self.order = []
        self.ranges = {}      # vector wires and ports: (msb, lsb)
        self.instances = {}   # name: (cell, {pin: [bit nets, msb first]})
        self.assigns = []     # (left bit, right bit)

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction):
        found = []
        for name in self.order:
            if self.ports[name][0] == direction:
                found.extend(self.bits(name))
        return found


def plain(name):
    return name[1:] if name.startswith("\\") else name


def tokens_of(path):
    if not os.path.isfile(path):
        raise NetlistError(f"netlist {path} does not exist")
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


class Reader:
    def __init__(self, path):
        self.path = path
        self.tokens = tokens_of(path)
        self.position = 0
        self.modules = {}

    def error(self, message):
        near = " ".join(self.tokens[self.position:self.position + 8])
        raise NetlistError(f"{self.path}: {message} near '{near}'")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            self.error("unexpected end of file")
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            self.error(f"expected '{expected}', found '{token}'")
        self.position += 1
        return token

    def read(self):
        while self.peek() is not None:
            if self.take() != "module":
                self.error("text outside a module")
            self.read_module()
        if not self.modules:
            raise NetlistError(f"{self.path}: no module")
        return self.modules

    def read_range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def read_module(self):
        module = Module(plain(self.take()))
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.order.append(plain(token))
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                span = self.read_range() if self.peek() == "[" else None
                names = []
                while True:
                    names.append(plain(self.take()))
                    if self.take() == ";":
                        break
                for name in names:
                    if span:
                        module.ranges[name] = span
                    if token != "wire":
                        module.ports[name] = (token, *(span or (None, None)))
            elif token == "assign":
                left = self.read_bits(module)
                self.take("=")
                right = self.read_bits(module)
                self.take(";")
                if len(left) != len(right):
                    self.error("assignment of unequal widths")
                module.assigns.extend(zip(left, right))
            else:
                self.read_instance(module, plain(token))
        for name in module.order:
            if name not in module.ports:
                raise NetlistError(f"{self.path}: port {name} of {module.name} has no direction")
        self.modules[module.name] = module

    def read_bits(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.read_bits(module))
                separator = self.take()
                if separator == "}":
                    return bits
                if separator != ",":
                    self.error("unreadable concatenation")
        if "'" in token:
            width, value = token.split("'")
            base, digits = value[0].lower(), value[1:].replace("_", "")
            if base != "b":
                number = int(digits, {"h": 16, "d": 10, "o": 8}[base])
                digits = format(number, "b")
            digits = digits.lower().rjust(int(width), "0")[-int(width):]
            return [f"1'b{digit}" for digit in digits]
        name = plain(token)
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            if self.peek() == ":":
                self.take()
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{name}[{msb}]"]
        return module.bits(name)

    def read_instance(self, module, cell):
        if self.peek() == "#":
            self.error("parameterized instance")
        name = plain(self.take())
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = plain(self.take())
            self.take("(")
            pins[pin] = self.read_bits(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        if name in module.instances:
            self.error(f"instance {name} declared twice")
        module.instances[name] = (cell, pins)


def read(path):
    return Reader(path).read()


def read_top(path, top):
    modules = read(path)
    if top not in modules:
        raise NetlistError(f"{path} holds no module {top} (found {', '.join(sorted(modules))})")
    return modules[top]


# LEF
def read_lef(paths):
    library = {}
    for path in paths:
        if not os.path.isfile(path):
            raise NetlistError(f"LEF {path} does not exist")
        macro = None
        pin = None
        skip_until = None
        with open(path) as handle:
            for raw in handle:
                words = raw.split("#", 1)[0].replace(";", " ").split()
                if not words:
                    continue
                if skip_until:
                    if words == skip_until:
                        skip_until = None
                    continue
                key = words[0]
                if macro is None:
                    if key == "MACRO":
                        macro = {"name": words[1], "class": "", "size": None, "pins": {},
                                 "lef": os.path.abspath(path)}
                    elif key == "PROPERTYDEFINITIONS":
                        skip_until = ["END", "PROPERTYDEFINITIONS"]
                    continue
                if pin is not None:
                    if key == "DIRECTION":
                        macro["pins"][pin]["direction"] = words[1]
                    elif key == "USE":
                        macro["pins"][pin]["use"] = words[1]
                    elif key == "END" and words[1:2] == [pin]:
                        pin = None
                    continue
                if key == "CLASS":
                    macro["class"] = " ".join(words[1:])
                elif key == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif key == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif key == "OBS":
                    skip_until = ["END"]
                elif key == "END" and words[1:2] == [macro["name"]]:
                    library[macro["name"]] = macro
                    macro = None
        if macro is not None:
            raise NetlistError(f"{path}: macro {macro['name']} is not closed")
    return library


def pin_bits(master, pin, width):
    if width == 1 and pin in master["pins"]:
        return [pin]
    names = [f"{pin}[{index}]" for index in range(width - 1, -1, -1)]
    missing = [name for name in names if name not in master["pins"]]
    if missing:
        raise NetlistError(f"{master['name']} has no pin {missing[0]}")
    return names


# CONNECTIVITY
# Drivers and loads of every net of one module, by the pin directions of the LEF.
class Connectivity:
    def __init__(self, module, library):
        self.module = module
        self.library = library
        self.drivers = {}
        self.loads = {}
        self.pins = {}      # instance: {pin bit: net}
        for name, (cell, pins) in module.instances.items():
            master = library.get(cell)
            if master is None:
                raise NetlistError(f"no LEF for cell {cell} of instance {name}")
            connected = self.pins.setdefault(name, {})
            for pin, nets in pins.items():
                for bit, net in zip(pin_bits(master, pin, len(nets)), nets):
                    connected[bit] = net
                    direction = master["pins"][bit]["direction"]
                    if direction == "OUTPUT":
                        self.drivers.setdefault(net, []).append((name, bit))
                    else:
                        self.loads.setdefault(net, []).append((name, bit))
        for port in module.port_bits("input"):
            self.drivers.setdefault(port, []).append((None, port))
        for port in module.port_bits("output"):
            self.loads.setdefault(port, []).append((None, port))
        for left, right in module.assigns:
            self.loads.setdefault(right, []).append(("=", left))

    def cell(self, instance):
        return self.module.instances[instance][0]

    def net(self, instance, pin):
        return self.pins[instance].get(pin)

    def inputs(self, instance):
        master = self.library[self.cell(instance)]
        return {pin: net for pin, net in self.pins[instance].items()
                if master["pins"][pin]["direction"] != "OUTPUT"}

    def output(self, instance):
        master = self.library[self.cell(instance)]
        found = [pin for pin, data in master["pins"].items()
                 if data["direction"] == "OUTPUT" and data["use"] == "SIGNAL"]
        if len(found) != 1:
            raise NetlistError(f"{self.cell(instance)} has {len(found)} signal outputs")
        return self.net(instance, found[0])


def kit_lefs(platform):
    found = [os.path.join(platform, "lef", name) for name in sorted(os.listdir(os.path.join(platform, "lef")))
             if name.endswith(".lef") and "_1x_" in name and "tech" not in name]
    if not found:
        raise NetlistError(f"no cell LEF under {platform}/lef")
    return found


def from_kit(master, platform):
    return master["lef"].startswith(os.path.abspath(platform) + os.sep)
