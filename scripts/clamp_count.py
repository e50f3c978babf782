#!/usr/bin/env python3
import argparse
import os
import re
import sys

import netlist

BUFFER = re.compile(r"^(BUF|HB)")
CLAMP = re.compile(r"^AND2x")
NAND = re.compile(r"^NAND2x")
INVERTER = re.compile(r"^(INV|CKINV)")


def through_buffers(connectivity, net):
    """The driver of a net behind any buffers, as (instance, pin); instance None for a port."""
    seen = set()
    while net not in seen:
        seen.add(net)
        if net.startswith("1'b"):
            return None, net
        drivers = connectivity.drivers.get(net, [])
        if len(drivers) != 1:
            return None, None
        instance, pin = drivers[0]
        if instance is None or not BUFFER.match(connectivity.cell(instance)):
            return instance, pin
        net = connectivity.inputs(instance)["A"]
    return None, None


def loads_through_buffers(connectivity, net):
    found = []
    queue = [net]
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in connectivity.loads.get(net, []):
            if instance not in (None, "=") and BUFFER.match(connectivity.cell(instance)):
                queue.append(connectivity.output(instance))
            else:
                found.append((instance, pin))
    return found


def port_behind(connectivity, net):
    instance, pin = through_buffers(connectivity, net)
    return pin if instance is None and pin and not pin.startswith("1'b") else None


# The clamp enable is NAND(enh_iso_en, NOT test_mode): low closes the clamps.
def enable_problem(connectivity, net):
    instance, pin = through_buffers(connectivity, net)
    if instance is None:
        if pin is None:
            return "enable has no single driver"
        return f"enable is tied to {pin}" if pin.startswith("1'b") else f"enable comes from port {pin}"
    if not NAND.match(connectivity.cell(instance)):
        return f"enable comes from {instance} ({connectivity.cell(instance)})"
    sources = set()
    for input_net in connectivity.inputs(instance).values():
        port = port_behind(connectivity, input_net)
        if port is not None:
            sources.add(port)
            continue
        inverter, _ = through_buffers(connectivity, input_net)
        if inverter is not None and INVERTER.match(connectivity.cell(inverter)):
            port = port_behind(connectivity, connectivity.inputs(inverter)["A"])
            if port is not None:
                sources.add(f"!{port}")
                continue
        sources.add("logic")
    if sources != {"enh_iso_en", "!test_mode"}:
        return f"enable {instance} is NAND of {', '.join(sorted(sources))}"
    return None


def main():
    parser = argparse.ArgumentParser(description="Count the clamps on the outputs of the switched partition.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--instance", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    arguments = parser.parse_args()

    try:
        library = netlist.read_lef(netlist.kit_lefs(arguments.platform) + arguments.lef)
        connectivity = netlist.Connectivity(netlist.read_top(arguments.netlist, arguments.top), library)
    except netlist.NetlistError as error:
        print(f"FAIL  clamps: {error}")
        return 1
    if arguments.instance not in connectivity.module.instances:
        print(f"FAIL  clamps: {arguments.netlist} has no instance {arguments.instance}")
        return 1
    block = library[connectivity.cell(arguments.instance)]
    outputs = sorted(pin for pin, data in block["pins"].items()
                     if data["direction"] == "OUTPUT" and data["use"] == "SIGNAL")

    clamped = []
    unclamped = []
    unused = []
    enables = set()
    for pin in outputs:
        net = connectivity.net(arguments.instance, pin)
        loads = loads_through_buffers(connectivity, net) if net else []
        if not loads:
            unused.append(pin)
            continue
        problems = []
        for instance, load_pin in loads:
            if instance in (None, "="):
                problems.append(f"reaches {load_pin} unclamped")
                continue
            cell = connectivity.cell(instance)
            if not CLAMP.match(cell):
                problems.append(f"drives {instance}/{load_pin} ({cell})")
                continue
            others = [other for name, other in connectivity.inputs(instance).items() if name != load_pin]
            problem = enable_problem(connectivity, others[0]) if len(others) == 1 else "clamp has no second input"
            if problem:
                problems.append(f"{instance}: {problem}")
            else:
                enables.add(through_buffers(connectivity, others[0])[0])
        if problems:
            unclamped.append((pin, problems))
        else:
            clamped.append(pin)

    for pin, problems in unclamped:
        print(f"FAIL  {arguments.instance}/{pin}: {'; '.join(problems[:3])}")
    for pin in unused:
        print(f"note  {arguments.instance}/{pin} drives nothing")
    print(f"clamps: {len(outputs)} outputs of {arguments.instance}, {len(clamped)} clamped, "
          f"{len(unclamped)} unclamped, {len(unused)} unused; enable from {', '.join(sorted(enables)) or 'nothing'}")
    if not outputs:
        print(f"FAIL  clamps: {arguments.instance} has no outputs in its LEF")
        return 1
    return 1 if unclamped else 0


if __name__ == "__main__":
    sys.exit(main())
