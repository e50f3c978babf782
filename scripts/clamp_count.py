#!/usr/bin/env python3
import argparse
import gzip
import itertools
import os
import re
import sys

import netlist
import upf_reader

MAX_SOURCES = 8


# LIBERTY FUNCTIONS
def read_liberty(paths):
    """Pins, output functions and whether the cell holds state, for every cell of the files."""
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            raise netlist.NetlistError(f"Liberty {path} does not exist")
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        depth = 0
        with opener(path, "rt") as handle:
            for line in handle:
                text = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text)
                if match and depth == 1:
                    cell = {"inputs": [], "functions": {}, "sequential": False}
                    cells[match.group(1)] = cell
                elif cell is not None:
                    match = re.match(r"pin\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", text)
                    if match and depth == 2:
                        pin = match.group(1)
                    elif re.match(r"(ff|latch|statetable|clock_gating_integrated_cell)\b", text):
                        cell["sequential"] = True
                    elif pin is not None and depth == 3:
                        match = re.match(r"direction\s*:\s*(\w+)", text)
                        if match and match.group(1) == "input":
                            cell["inputs"].append(pin)
                        match = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
                        if match:
                            cell["functions"][pin] = match.group(1)
                depth += text.count("{") - text.count("}")
                if depth <= 2:
                    pin = None
                if depth <= 1:
                    cell = None
    return cells


class Expression:
    """A Liberty function: ! and ' for NOT, * & or juxtaposition for AND, ^ for XOR, + | for OR."""

    TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&^+|()])")

    def __init__(self, text):
        self.tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = self.TOKEN.match(text, position)
            if not match:
                raise netlist.NetlistError(f"unreadable Liberty function '{text}'")
            self.tokens.append(match.group(1))
            position = match.end()
            while position < len(text) and text[position].isspace():
                position += 1
        self.text = text

    def evaluate(self, values):
        self.position = 0
        self.values = values
        result = self.sum()
        if self.position != len(self.tokens):
            raise netlist.NetlistError(f"unreadable Liberty function '{self.text}'")
        return result

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def sum(self):
        value = self.xor()
        while self.peek() in ("+", "|"):
            self.position += 1
            value = self.xor() | value
        return value

    def xor(self):
        value = self.product()
        while self.peek() == "^":
            self.position += 1
            value ^= self.product()
        return value

    def product(self):
        value = self.factor()
        while self.peek() is not None and self.peek() not in ("+", "|", "^", ")"):
            if self.peek() in ("*", "&"):
                self.position += 1
            value = self.factor() & value
        return value

    def factor(self):
        token = self.peek()
        self.position += 1
        if token == "!":
            value = 1 - self.factor()
        elif token == "(":
            value = self.sum()
            if self.peek() != ")":
                raise netlist.NetlistError(f"unbalanced Liberty function '{self.text}'")
            self.position += 1
        elif token in ("0", "1"):
            value = int(token)
        elif token is not None and token in self.values:
            value = self.values[token]
        else:
            raise netlist.NetlistError(f"Liberty function '{self.text}' uses an unknown name {token}")
        while self.peek() == "'":
            self.position += 1
            value = 1 - value
        return value


class Cells:
    def __init__(self, liberty):
        self.liberty = liberty
        self.expressions = {}

    def function(self, cell):
        """(inputs, output pin, expression) of a single-output combinational cell, else None."""
        data = self.liberty.get(cell)
        if data is None or data["sequential"] or len(data["functions"]) != 1:
            return None
        if cell not in self.expressions:
            pin, text = next(iter(data["functions"].items()))
            self.expressions[cell] = (data["inputs"], pin, Expression(text))
        return self.expressions[cell]

    def polarity(self, cell):
        """0 for a buffer, 1 for an inverter, None for any other cell."""
        found = self.function(cell)
        if found is None or len(found[0]) != 1:
            return None
        inputs, _, expression = found
        table = [expression.evaluate({inputs[0]: value}) for value in (0, 1)]
        return {(0, 1): 0, (1, 0): 1}.get(tuple(table))


# TRACING
def driver_behind(connectivity, cells, net):
    """The driver of a net behind buffers and inverters, with the count of inversions."""
    inversions = 0
    seen = set()
    while net not in seen:
        seen.add(net)
        if net.startswith("1'b"):
            return None, net, inversions
        drivers = connectivity.drivers.get(net, [])
        if len(drivers) != 1:
            return None, None, inversions
        instance, pin = drivers[0]
        if instance is None:
            return None, pin, inversions
        polarity = cells.polarity(connectivity.cell(instance))
        if polarity is None:
            return instance, pin, inversions
        inversions += polarity
        net = next(iter(connectivity.inputs(instance).values()))
    return None, None, inversions


def loads_behind(connectivity, cells, net):
    """Loads of a net through buffers and inverters, each as (instance, pin, inversions)."""
    found = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        net, inversions = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in connectivity.loads.get(net, []):
            polarity = None if instance in (None, "=") else cells.polarity(connectivity.cell(instance))
            if polarity is None:
                found.append((instance, pin, inversions))
            else:
                queue.append((connectivity.output(instance), inversions + polarity))
    return found


def rtl_driver(path, signal, library):
    """Instance and output pin of the kept cell that drives a net of the RTL, which synthesis renames."""
    if not os.path.isfile(path):
        raise netlist.NetlistError(f"RTL {path} does not exist")
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", " ", handle.read())
    found = []
    for match in re.finditer(r"\b([A-Za-z_]\w*)\s+([A-Za-z_]\w*)\s*\(((?:[^;()]|\([^()]*\))*)\)\s*;", text):
        cell, instance, pins = match.groups()
        if cell not in library:
            continue
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([\w\[\]]+)\s*\)", pins):
            if net == signal and library[cell]["pins"].get(pin, {}).get("direction") == "OUTPUT":
                found.append((instance, pin))
    return found


def cone_sources(connectivity, cells, net, stops):
    """Ports, constants and other cells that the combinational cone of a net starts from."""
    sources = set()
    queue = [net]
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("1'b"):
            sources.add(("constant", net))
            continue
        drivers = connectivity.drivers.get(net, [])
        if len(drivers) != 1:
            sources.add(("undriven", net))
            continue
        instance, pin = drivers[0]
        if instance is None:
            sources.add(("port", pin))
        elif instance in stops or cells.function(connectivity.cell(instance)) is None:
            sources.add(("cell", instance))
        else:
            queue.extend(connectivity.inputs(instance).values())
    return sources


def evaluate_net(connectivity, cells, net, ports, memo):
    if net in memo:
        return memo[net]
    if net.startswith("1'b"):
        value = int(net[3])
    else:
        instance, pin = connectivity.drivers[net][0]
        if instance is None:
            value = ports[pin]
        else:
            inputs, _, expression = cells.function(connectivity.cell(instance))
            values = {name: evaluate_net(connectivity, cells, connectivity.net(instance, name), ports, memo)
                      for name in inputs}
            value = expression.evaluate(values)
    memo[net] = value
    return value


# CLAMP CELL
def clamp_problem(cells, cell, data_pin, enable_pins, active, clamp_value):
    """Whether a cell gives the clamp value with its enables at the active level and passes data otherwise."""
    found = cells.function(cell)
    if found is None:
        return "no single combinational function"
    inputs, _, expression = found
    if set(inputs) != {data_pin, *enable_pins}:
        return f"inputs {', '.join(inputs)} are not the data pin and the isolation signal"
    for data in (0, 1):
        closed = expression.evaluate({pin: (active ^ level) for pin, level in enable_pins.items()} | {data_pin: data})
        opened = expression.evaluate({pin: (1 - active) ^ level for pin, level in enable_pins.items()}
                                     | {data_pin: data})
        if closed != clamp_value:
            return f"clamps to {closed} with data {data}, the UPF asks {clamp_value}"
        if opened != data:
            return f"does not pass data {data} when open"
    return None


def main():
    parser = argparse.ArgumentParser(description="Check the clamps of the switched domain against the UPF.")
    parser.add_argument("--upf", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl", required=True, help="the top's RTL, where the UPF's isolation signal is named")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--closed-when", action="append", default=[], metavar="PORT=VALUE",
                        help="the clamps are closed exactly when every such port has its value")
    arguments = parser.parse_args()

    try:
        intent = upf_reader.PowerIntent(arguments.upf)
    except upf_reader.UpfError as error:
        print(f"FAIL  UPF: {error}")
        return 1
    try:
        library = netlist.read_lef(netlist.kit_lefs(arguments.platform) + arguments.lef)
        cells = Cells(read_liberty(arguments.liberty))
        connectivity = netlist.Connectivity(netlist.read_top(arguments.netlist, arguments.top), library)
    except netlist.NetlistError as error:
        print(f"FAIL  clamps: {error}")
        return 1
    failures = []
    notes = []
    summary = []

    # SWITCHED DOMAIN AND ITS STRATEGY
    switched = intent.switched_domains()
    if not switched:
        print(f"FAIL  UPF: no domain of {arguments.upf} has a supply that a power state turns off")
        return 1
    for domain_name in switched:
        domain = intent.domains[domain_name]
        if domain["include_scope"]:
            failures.append(f"{domain_name}: a switched domain over the whole scope is not checked")
            continue
        strategies = {name: options for name, options in intent.strategies_of(domain_name).items()
                      if options["-applies_to"] in ("outputs", "both")}
        if len(strategies) != 1:
            failures.append(f"{domain_name}: {len(strategies)} isolation strategies on its outputs, 1 is checked")
            continue
        strategy, options = next(iter(strategies.items()))
        location = options["-location"]
        power = options["-isolation_power_net"]
        if location != "parent":
            failures.append(f"{strategy}: location {location}, only clamps in the parent are checked")
            continue
        if intent.can_be_off(power):
            failures.append(f"{strategy}: isolation supply {power} can be off")
        clamp_value = int(options["-clamp_value"])
        active = 0 if options["-isolation_sense"] == "low" else 1
        signal = options["-isolation_signal"]
        lib_cells = set(intent.interface_cells[strategy])
        unknown = sorted(cell for cell in lib_cells if cell not in cells.liberty)
        if unknown:
            failures.append(f"{strategy}: interface cell {', '.join(unknown)} is in no Liberty read")
            continue
        print(f"upf: {domain_name} holds {', '.join(domain['elements'])} on {domain['power']}; {strategy} on its "
              f"{options['-applies_to']}, clamp {clamp_value}, {signal} active {options['-isolation_sense']}, "
              f"in the {location} on {power}, cells {', '.join(sorted(lib_cells))}")

        # ISOLATION SIGNAL
        if signal in connectivity.drivers:
            signal_net = signal
            where = f"net {signal}"
        else:
            drivers = rtl_driver(arguments.rtl, signal, library)
            if len(drivers) != 1:
                failures.append(f"{signal}: {len(drivers)} kept cells drive it in {arguments.rtl}, 1 is needed")
                continue
            instance, pin = drivers[0]
            if instance not in connectivity.module.instances:
                failures.append(f"{signal}: its driver {instance} is not in {arguments.netlist}")
                continue
            signal_net = connectivity.net(instance, pin)
            where = f"{instance}/{pin} (net {signal_net})"
        elements = set(domain["elements"])
        missing = sorted(elements - set(connectivity.module.instances))
        if missing:
            failures.append(f"{domain_name}: no instance {', '.join(missing)} in {arguments.netlist}")
            continue
        sources = cone_sources(connectivity, cells, signal_net, elements)
        for kind, name in sorted(sources):
            if kind == "cell" and name in elements:
                failures.append(f"{signal}: comes from the switched domain through {name}")
            elif kind != "port":
                failures.append(f"{signal}: comes from {kind} {name}, not from ports through gates")
        ports = sorted(name for kind, name in sources if kind == "port")
        print(f"upf: {signal} is {where}, from the ports {', '.join(ports) or 'none'}")
        if arguments.closed_when and all(kind == "port" for kind, _ in sources):
            wanted = dict(item.split("=", 1) for item in arguments.closed_when)
            if set(wanted) != set(ports) or len(ports) > MAX_SOURCES:
                failures.append(f"{signal}: comes from {', '.join(ports)}, expected {', '.join(sorted(wanted))}")
            else:
                for values in itertools.product((0, 1), repeat=len(ports)):
                    assignment = dict(zip(ports, values))
                    closed = evaluate_net(connectivity, cells, signal_net, assignment, {}) == active
                    expected = all(assignment[port] == int(value) for port, value in wanted.items())
                    if closed != expected:
                        state = " ".join(f"{port}={value}" for port, value in assignment.items())
                        failures.append(f"{signal}: clamps {'closed' if closed else 'open'} with {state}")

        # OUTPUTS OF THE DOMAIN
        clamps = {}
        on_outputs = set()
        counts = {"outputs": 0, "clamped": 0, "unclamped": 0, "unused": 0}
        for element in sorted(elements):
            master = library[connectivity.cell(element)]
            outputs = sorted(pin for pin, data in master["pins"].items()
                             if data["direction"] == "OUTPUT" and data["use"] == "SIGNAL")
            if not outputs:
                failures.append(f"{element}: no outputs in the LEF of {master['name']}")
            for pin in outputs:
                counts["outputs"] += 1
                net = connectivity.net(element, pin)
                loads = loads_behind(connectivity, cells, net) if net else []
                if not loads:
                    counts["unused"] += 1
                    notes.append(f"{element}/{pin} drives nothing")
                    continue
                problems = []
                for instance, load_pin, inversions in loads:
                    if instance in (None, "="):
                        problems.append(f"reaches {load_pin} unclamped")
                        continue
                    cell = connectivity.cell(instance)
                    on_outputs.add(instance)
                    found = []
                    enables = {}
                    for other, other_net in connectivity.inputs(instance).items():
                        if other == load_pin:
                            continue
                        driver, driver_pin, flips = driver_behind(connectivity, cells, other_net)
                        if driver is None or connectivity.net(driver, driver_pin) != signal_net:
                            source = f"{driver}/{driver_pin}" if driver else (driver_pin or "no single driver")
                            found.append(f"{other} comes from {source}, not {signal}")
                        enables[other] = flips % 2
                    if cell not in lib_cells and (found or not enables):
                        reason = f": {found[0]}" if len(enables) == 1 else ""
                        problems.append(f"drives {instance}/{load_pin} ({cell}), no clamp{reason}")
                        continue
                    if cell not in lib_cells:
                        found.append(f"is {cell}, no interface cell of {strategy}")
                    if inversions % 2:
                        found.append("reached through an odd number of inverters")
                    if not any("comes from" in text for text in found):
                        problem = clamp_problem(cells, cell, load_pin, enables, active, clamp_value)
                        if problem:
                            found.append(problem)
                    if found:
                        problems.append(f"{instance}: {'; '.join(found)}")
                    else:
                        clamps[instance] = f"{element}/{pin}"
                if problems:
                    counts["unclamped"] += 1
                    failures.append(f"{element}/{pin}: {'; '.join(problems[:3])}")
                else:
                    counts["clamped"] += 1

        # CLAMPS ON OTHER NETS
        others = 0
        for instance, pin, _ in loads_behind(connectivity, cells, signal_net):
            if instance in on_outputs:
                continue
            others += 1
            if instance in (None, "="):
                failures.append(f"{signal}: reaches {pin}")
            elif connectivity.cell(instance) in lib_cells:
                inputs = ", ".join(f"{name}={net}" for name, net in connectivity.inputs(instance).items())
                failures.append(f"{instance}: a clamp on a net that is no output of {domain_name} ({inputs})")
            else:
                failures.append(f"{signal}: drives {instance}/{pin} ({connectivity.cell(instance)}), no clamp")
        summary.append(f"clamps: {counts['outputs']} outputs of {', '.join(sorted(elements))}, {counts['clamped']} "
                       f"clamped as the UPF gives, {counts['unclamped']} not, {counts['unused']} unused; {len(clamps)} clamp "
                       f"cells, {others} other loads of {signal}")

    for failure in failures:
        print(f"FAIL  {failure}")
    for note in notes:
        print(f"note  {note}")
    for line in summary:
        print(line)
    return 1 if failures or not summary else 0


if __name__ == "__main__":
    sys.exit(main())
