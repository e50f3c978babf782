#!/usr/bin/env python3
import argparse
import os
import re
import sys

import netlist
import upf_reader

SEQUENTIAL = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL|ICG)\w*_ASAP7_75t_(\w+)$")
MEMORY = re.compile(r"^fake\w*_(\d+)x(\d+)$")
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def reference(name):
    return name if SIMPLE_NAME.match(name) else f"\\{name} "


def port_names(master):
    names = []
    for pin, data in sorted(master["pins"].items()):
        if data["direction"] == "OUTPUT" and data["use"] == "SIGNAL":
            name = pin.split("[", 1)[0]
            if name not in names:
                names.append(name)
    return names


def state_lines(path, module_name, library, prefix):
    """Statements that turn every flop, latch, clock gate and memory word of a netlist unknown."""
    module = netlist.read_top(path, module_name)
    lines = []
    counts = {"cells": 0, "memories": 0}
    for name, (cell, _) in sorted(module.instances.items()):
        match = SEQUENTIAL.match(cell)
        if match:
            # The kit's state tables go unknown on any change of their notifier. Other Vt
            # flavours wrap the RVT model as rvt.
            inner = "" if match.group(2) == "R" else "rvt."
            lines.append(f"    {prefix}.{reference(name)}.{inner}notifier = level;")
            counts["cells"] += 1
            continue
        match = MEMORY.match(cell)
        if match:
            path_name = f"{prefix}.{reference(name)}"
            lines.append(f"    for (int word = 0; word < {match.group(1)}; word++) {path_name}.mem[word] = 'x;")
            for output in port_names(library[cell]):
                lines.append(f"    {path_name}.{output} = 'x;")
            counts["memories"] += 1
    return lines, counts


def main():
    parser = argparse.ArgumentParser(
        description="Write a bench module that forces the outputs of the UPF's switched domain in copies of the top.")
    parser.add_argument("--upf", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--copy", action="append", required=True, metavar="NAME=PATH",
                        help="tasks NAME_rail_off, NAME_clamped and NAME_rail_on act on this copy of the top")
    parser.add_argument("--state", metavar="NETLIST",
                        help="the partition's netlist, for a task NAME_lose_state of each copy")
    parser.add_argument("--clear-memories", action="store_true",
                        help="a task NAME_clear_memories of each copy writes 0 to every memory of the top")
    parser.add_argument("--module", required=True)
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    try:
        intent = upf_reader.PowerIntent(arguments.upf)
        library = netlist.read_lef(netlist.kit_lefs(arguments.platform) + arguments.lef)
        top = netlist.read_top(arguments.netlist, arguments.top)
    except (upf_reader.UpfError, netlist.NetlistError) as error:
        print(f"FAIL  domain: {error}")
        return 1
    switched = intent.switched_domains()
    if len(switched) != 1 or intent.domains[switched[0]]["include_scope"]:
        print(f"FAIL  domain: {arguments.upf} has {len(switched)} switched domains of elements, 1 is handled")
        return 1
    domain = switched[0]
    strategies = [options for options in intent.strategies_of(domain).values()
                  if options["-applies_to"] in ("outputs", "both")]
    if len(strategies) != 1:
        print(f"FAIL  domain: {domain} has {len(strategies)} isolation strategies on its outputs, 1 is handled")
        return 1
    clamp_value = strategies[0]["-clamp_value"]

    ports = []
    bits = 0
    for element in intent.domains[domain]["elements"]:
        if element not in top.instances:
            print(f"FAIL  domain: no instance {element} in {arguments.netlist}")
            return 1
        master = library.get(top.instances[element][0])
        if master is None:
            print(f"FAIL  domain: no LEF for {top.instances[element][0]}")
            return 1
        names = port_names(master)
        if not names:
            print(f"FAIL  domain: {element} has no outputs in its LEF")
            return 1
        ports.extend((element, name) for name in names)
        bits += sum(1 for pin, data in master["pins"].items()
                    if data["direction"] == "OUTPUT" and data["use"] == "SIGNAL")

    lines = [f"module {arguments.module};", ""]
    lines.append(f"  localparam int OUTPUT_BITS = {bits};")
    lines.append(f"  localparam logic CLAMP_VALUE = 1'b{clamp_value};")
    lines.append(f"  string outputs = \"{' '.join(f'{element}.{name}' for element, name in ports)}\";")
    lines.append("  logic level = 1'b0;")
    lines.append("")
    counts = None
    for item in arguments.copy:
        copy, path = item.split("=", 1)
        targets = [f"{path}.{reference(element)}.{name}" for element, name in ports]
        lines.append(f"  task automatic {copy}_rail_off();")
        lines.extend(f"    force {target} = 'x;" for target in targets)
        lines.append("  endtask")
        lines.append("")
        lines.append(f"  task automatic {copy}_clamped();")
        lines.extend(f"    force {target} = '{clamp_value};" for target in targets)
        lines.append("  endtask")
        lines.append("")
        lines.append(f"  task automatic {copy}_rail_on();")
        lines.extend(f"    release {target};" for target in targets)
        lines.append("  endtask")
        lines.append("")
        if arguments.clear_memories:
            lines.append(f"  task automatic {copy}_clear_memories();")
            for name, (cell, _) in sorted(top.instances.items()):
                match = MEMORY.match(cell)
                if match:
                    lines.append(f"    for (int word = 0; word < {match.group(1)}; word++) "
                                 f"{path}.{reference(name)}.mem[word] = '0;")
            lines.append("  endtask")
            lines.append("")
        if arguments.state:
            lines.append(f"  task automatic {copy}_lose_state();")
            for element in intent.domains[domain]["elements"]:
                try:
                    state, counts = state_lines(arguments.state, top.instances[element][0], library,
                                                f"{path}.{reference(element)}")
                except netlist.NetlistError as error:
                    print(f"FAIL  domain: {error}")
                    return 1
                lines.extend(state)
            lines.append("    level = !level;")
            lines.append("  endtask")
            lines.append("")
    lines.append("endmodule")
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    state = f", {counts['cells']} state cells and {counts['memories']} memories" if counts else ""
    print(f"domain: {domain}, {len(ports)} output ports ({bits} bits) of "
          f"{', '.join(intent.domains[domain]['elements'])}, clamp {clamp_value}{state}, in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
