import os
import re


class UpfError(Exception):
    pass


# COMMANDS
# Options of each command: a value option takes one word, a flag none. A command or option
# missing here stops the reader, so that no line of the file goes unread.
VALUE = "value"
FLAG = "flag"
REPEATED = "repeated"

COMMANDS = {
    "create_power_domain": {"-elements": VALUE, "-include_scope": FLAG},
    "create_supply_port": {"-direction": VALUE},
    "create_supply_net": {"-domain": VALUE, "-reuse": FLAG},
    "connect_supply_net": {"-ports": VALUE},
    "set_domain_supply_net": {"-primary_power_net": VALUE, "-primary_ground_net": VALUE},
    "set_isolation": {"-domain": VALUE, "-applies_to": VALUE, "-clamp_value": VALUE, "-isolation_signal": VALUE,
                      "-isolation_sense": VALUE, "-location": VALUE, "-isolation_power_net": VALUE,
                      "-isolation_ground_net": VALUE, "-elements": VALUE},
    "use_interface_cell": {"-domain": VALUE, "-strategy": VALUE, "-lib_cells": VALUE},
    "map_isolation_cell": {"-domain": VALUE, "-lib_cells": VALUE},
    "add_port_state": {"-state": REPEATED},
    "create_pst": {"-supplies": VALUE},
    "add_pst_state": {"-pst": VALUE, "-state": VALUE},
}


class Command:
    def __init__(self, name, line, arguments, options):
        self.name = name
        self.line = line
        self.arguments = arguments
        self.options = options

    def option(self, name, default=None):
        return self.options.get(name, default)


def words_of(text, where):
    """Tcl words of one command: braces give a list, quotes a string."""
    words = []
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        if text[position] == "{":
            depth = 0
            for end in range(position, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            if depth:
                raise UpfError(f"{where}: unbalanced brace")
            words.append(text[position + 1:end].split())
            position = end + 1
        elif text[position] == '"':
            end = text.find('"', position + 1)
            if end < 0:
                raise UpfError(f"{where}: unbalanced quote")
            words.append(text[position + 1:end])
            position = end + 1
        elif text[position] in "[$;\\":
            raise UpfError(f"{where}: '{text[position]}' (substitution or several commands) is not read")
        else:
            match = re.match(r"[^\s{}\"]+", text[position:])
            words.append(match.group(0))
            position += len(match.group(0))
    return words


def commands_of(path):
    if not os.path.isfile(path):
        raise UpfError(f"UPF {path} does not exist")
    commands = []
    pending = ""
    first = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.rstrip("\n")
            if not pending and line.strip().startswith("#"):
                continue
            if first is None:
                first = number
            if line.endswith("\\"):
                pending += line[:-1] + " "
                continue
            text = pending + line
            pending = ""
            where = f"{path}:{first}"
            first = None
            if not text.strip():
                continue
            words = words_of(text, where)
            commands.append(parse_command(words, where))
    if pending:
        raise UpfError(f"{path}: the file ends in a continued line")
    return commands


def parse_command(words, where):
    name = words[0]
    if not isinstance(name, str) or name not in COMMANDS:
        raise UpfError(f"{where}: command '{name}' is not read by this reader")
    known = COMMANDS[name]
    arguments = []
    options = {}
    index = 1
    while index < len(words):
        word = words[index]
        if isinstance(word, str) and word.startswith("-"):
            kind = known.get(word)
            if kind is None:
                raise UpfError(f"{where}: option {word} of {name} is not read by this reader")
            if kind == FLAG:
                options[word] = True
                index += 1
                continue
            if index + 1 >= len(words):
                raise UpfError(f"{where}: option {word} of {name} has no value")
            value = words[index + 1]
            if kind == REPEATED:
                options.setdefault(word, []).append(value)
            elif word in options:
                raise UpfError(f"{where}: option {word} of {name} is given twice")
            else:
                options[word] = value
            index += 2
        else:
            arguments.append(word)
            index += 1
    if len(arguments) != 1 or not isinstance(arguments[0], str):
        raise UpfError(f"{where}: {name} takes one name, found {arguments}")
    return Command(name, where, arguments, options)


def as_list(value):
    return value if isinstance(value, list) else [value]


# POWER INTENT
class PowerIntent:
    def __init__(self, path):
        self.path = path
        self.domains = {}        # name: {"elements", "include_scope", "power", "ground"}
        self.supply_ports = []
        self.supply_nets = []
        self.net_ports = {}      # supply net: [ports]
        self.port_states = {}    # supply port: {state: value}
        self.psts = {}           # name: {"supplies", "states": {name: [states]}}
        self.isolations = {}     # strategy: options
        self.interface_cells = {}  # strategy: [lib cells]
        for command in commands_of(path):
            getattr(self, "read_" + command.name)(command)
        self.validate()

    def fail(self, command, message):
        raise UpfError(f"{command.line}: {message}")

    def read_create_power_domain(self, command):
        name = command.arguments[0]
        if name in self.domains:
            self.fail(command, f"domain {name} is created twice")
        elements = as_list(command.option("-elements", []))
        include_scope = bool(command.option("-include_scope"))
        if include_scope == bool(elements):
            self.fail(command, f"domain {name} needs exactly one of -include_scope and -elements")
        self.domains[name] = {"elements": elements, "include_scope": include_scope, "power": None, "ground": None}

    def read_create_supply_port(self, command):
        direction = command.option("-direction", "in")
        if direction != "in":
            self.fail(command, f"supply port direction {direction} is not read")
        self.supply_ports.append(command.arguments[0])

    def read_create_supply_net(self, command):
        self.supply_nets.append(command.arguments[0])

    def read_connect_supply_net(self, command):
        net = command.arguments[0]
        if net not in self.supply_nets:
            self.fail(command, f"supply net {net} is not created")
        ports = as_list(command.option("-ports", []))
        for port in ports:
            if port not in self.supply_ports:
                self.fail(command, f"supply port {port} is not created")
        self.net_ports.setdefault(net, []).extend(ports)

    def read_set_domain_supply_net(self, command):
        domain = self.domain_of(command, command.arguments[0])
        for option, key in (("-primary_power_net", "power"), ("-primary_ground_net", "ground")):
            net = command.option(option)
            if net is None or net not in self.supply_nets:
                self.fail(command, f"{option} of {command.arguments[0]} names no created supply net")
            domain[key] = net

    def read_set_isolation(self, command):
        name = command.arguments[0]
        self.domain_of(command, command.option("-domain"))
        checks = {"-applies_to": ("inputs", "outputs", "both"), "-clamp_value": ("0", "1"),
                  "-isolation_sense": ("high", "low"), "-location": ("self", "parent", "fanout", "automatic")}
        for option, allowed in checks.items():
            value = command.option(option)
            if value is None:
                self.fail(command, f"set_isolation {name} has no {option}")
            if value not in allowed:
                self.fail(command, f"{option} {value} of {name} is not one of {', '.join(allowed)}")
        for option in ("-isolation_signal", "-isolation_power_net", "-isolation_ground_net"):
            if not isinstance(command.option(option), str):
                self.fail(command, f"set_isolation {name} needs one {option}")
        for option in ("-isolation_power_net", "-isolation_ground_net"):
            if command.option(option) not in self.supply_nets:
                self.fail(command, f"{option} of {name} names no created supply net")
        if command.option("-elements") is not None:
            self.fail(command, f"set_isolation {name}: -elements is not checked against the netlist")
        self.isolations[name] = dict(command.options)

    def read_use_interface_cell(self, command):
        self.domain_of(command, command.option("-domain"))
        for strategy in as_list(command.option("-strategy", [])):
            if strategy not in self.isolations:
                self.fail(command, f"strategy {strategy} is not set before its interface cell")
            self.interface_cells.setdefault(strategy, []).extend(as_list(command.option("-lib_cells", [])))

    def read_map_isolation_cell(self, command):
        self.domain_of(command, command.option("-domain"))
        strategy = command.arguments[0]
        if strategy not in self.isolations:
            self.fail(command, f"strategy {strategy} is not set before its cell map")
        self.interface_cells.setdefault(strategy, []).extend(as_list(command.option("-lib_cells", [])))

    def read_add_port_state(self, command):
        port = command.arguments[0]
        if port not in self.supply_ports:
            self.fail(command, f"supply port {port} is not created")
        states = self.port_states.setdefault(port, {})
        for state in command.option("-state", []):
            if not isinstance(state, list) or len(state) != 2:
                self.fail(command, f"state {state} of {port} is not {{NAME VALUE}}")
            states[state[0]] = state[1]

    def read_create_pst(self, command):
        supplies = as_list(command.option("-supplies", []))
        for supply in supplies:
            if supply not in self.port_states:
                self.fail(command, f"supply {supply} of the table has no port state")
        self.psts[command.arguments[0]] = {"supplies": supplies, "states": {}}

    def read_add_pst_state(self, command):
        pst = self.psts.get(command.option("-pst"))
        if pst is None:
            self.fail(command, f"table {command.option('-pst')} is not created")
        states = as_list(command.option("-state", []))
        if len(states) != len(pst["supplies"]):
            self.fail(command, f"state {command.arguments[0]} gives {len(states)} of {len(pst['supplies'])} supplies")
        for supply, state in zip(pst["supplies"], states):
            if state not in self.port_states[supply]:
                self.fail(command, f"state {state} is not a state of {supply}")
        pst["states"][command.arguments[0]] = states

    def domain_of(self, command, name):
        if name not in self.domains:
            self.fail(command, f"domain {name} is not created")
        return self.domains[name]

    def validate(self):
        for name, domain in self.domains.items():
            if domain["power"] is None:
                raise UpfError(f"{self.path}: domain {name} has no primary supply")
            if len(self.net_ports.get(domain["power"], [])) != 1:
                raise UpfError(f"{self.path}: supply net {domain['power']} of {name} is not on one supply port")
        for strategy in self.isolations:
            if not self.interface_cells.get(strategy):
                raise UpfError(f"{self.path}: isolation {strategy} names no interface cell")
        if not self.psts:
            raise UpfError(f"{self.path}: no power state table")

    # Queries
    def can_be_off(self, net):
        """A supply net is switched if some state of a table turns its port off."""
        port = self.net_ports[net][0]
        off = {state for state, value in self.port_states.get(port, {}).items() if value == "off"}
        for pst in self.psts.values():
            if port in pst["supplies"]:
                column = pst["supplies"].index(port)
                if any(states[column] in off for states in pst["states"].values()):
                    return True
        return False

    def switched_domains(self):
        return [name for name, domain in self.domains.items() if self.can_be_off(domain["power"])]

    def strategies_of(self, domain):
        return {name: options for name, options in self.isolations.items() if options["-domain"] == domain}
