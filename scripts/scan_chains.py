#!/usr/bin/env python3
import argparse
import os
import re
import sys

import netlist

MAX_CHAIN_FLOPS = 1000
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLAMP = re.compile(r"^AND2x")


class Level:
    def __init__(self, connectivity, prefix, parent=None, instance=None):
        self.connectivity = connectivity
        self.prefix = prefix
        self.parent = parent
        self.instance = instance
        self.children = {}


class Tracer:
    def __init__(self, top, blocks):
        self.top = top
        self.blocks = blocks
        self.problems = []
        self.on_chain = set()

    def child(self, level, instance):
        if instance not in level.children:
            cell = level.connectivity.cell(instance)
            level.children[instance] = Level(self.blocks[cell], f"{level.prefix}{instance}/", level, instance)
        return level.children[instance]

    # The scan successors of a net: flop SI pins and chain-end ports, reached through
    # buffers, inverters, block boundaries and the clamp AND behind a block output.
    def successors(self, level, net, inversions):
        found = []
        queue = [(level, net, inversions, False)]
        seen = set()
        while queue:
            level, net, inversions, from_block = queue.pop()
            if (id(level), net) in seen:
                continue
            seen.add((id(level), net))
            connectivity = level.connectivity
            for instance, pin in connectivity.loads.get(net, []):
                if instance is None:
                    if level.parent is None:
                        if pin.startswith("scan_out["):
                            found.append(("port", level, pin, inversions))
                    else:
                        outer = level.parent.connectivity.net(level.instance, pin)
                        if outer is not None:
                            queue.append((level.parent, outer, inversions, True))
                    continue
                if instance == "=":
                    queue.append((level, pin, inversions, from_block))
                    continue
                cell = connectivity.cell(instance)
                if cell in self.blocks:
                    queue.append((self.child(level, instance), pin, inversions, False))
                elif SCAN_FLOP.match(cell):
                    if pin == "SI":
                        found.append(("flop", level, instance, inversions))
                elif BUFFER.match(cell):
                    queue.append((level, connectivity.output(instance), inversions, from_block))
                elif INVERTER.match(cell):
                    queue.append((level, connectivity.output(instance), inversions + 1, from_block))
                elif CLAMP.match(cell) and from_block:
                    queue.append((level, connectivity.output(instance), inversions, False))
        return found

    def trace(self, port):
        level = self.top
        flops = []
        inversions = 0
        successors = self.successors(level, port, 0)
        while True:
            if len(successors) != 1:
                where = flops[-1] if flops else port
                if not successors:
                    self.problems.append(f"chain from {port} ends after {where} without reaching a scan output")
                else:
                    names = ", ".join(f"{item[1].prefix}{item[2]}" for item in successors[:3])
                    self.problems.append(f"chain from {port} branches after {where} into {names}")
                return flops, None, inversions
            kind, level, name, inversions = successors[0]
            if kind == "port":
                return flops, name, inversions
            full = f"{level.prefix}{name}"
            if full in self.on_chain:
                self.problems.append(f"chain from {port} runs into {full}, which is already on a chain")
                return flops, None, inversions
            self.on_chain.add(full)
            flops.append(full)
            net = level.connectivity.net(name, "QN")
            if net is None:
                self.problems.append(f"scan flop {full} has no output net")
                return flops, None, inversions
            successors = self.successors(level, net, inversions + 1)

    def scan_flops(self, level):
        found = [f"{level.prefix}{name}" for name, (cell, pins) in level.connectivity.module.instances.items()
                 if SCAN_FLOP.match(cell)]
        for name, (cell, pins) in level.connectivity.module.instances.items():
            if cell in self.blocks:
                found.extend(self.scan_flops(self.child(level, name)))
        return found

    def run(self):
        chains = []
        ports = [port for port in self.top.connectivity.module.port_bits("input") if port.startswith("scan_in[")]
        for port in sorted(ports, key=lambda name: int(name[len("scan_in["):-1])):
            flops, end, inversions = self.trace(port)
            chains.append((port, flops, end, inversions))
        return chains


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a stitched netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--table", required=True, help="hex table of chain lengths and inversions for the bench")
    arguments = parser.parse_args()

    try:
        library = netlist.read_lef(netlist.kit_lefs(arguments.platform) + arguments.lef)
        blocks = {}
        for item in arguments.block:
            module_name, path = item.split("=", 1)
            blocks[module_name] = netlist.Connectivity(netlist.read_top(path, module_name), library)
        top = netlist.Connectivity(netlist.read_top(arguments.netlist, arguments.top), library)
    except netlist.NetlistError as error:
        print(f"FAIL  scan chains: {error}")
        return 1
    for instance, (cell, pins) in top.module.instances.items():
        master = library[cell]
        if master["class"].startswith("BLOCK") and cell not in blocks \
                and not netlist.from_kit(master, arguments.platform):
            print(f"FAIL  scan chains: block {instance} ({cell}) has no netlist (--block {cell}=NETLIST)")
            return 1

    tracer = Tracer(Level(top, ""), blocks)
    chains = tracer.run()
    if not chains:
        tracer.problems.append("the top has no scan_in port")
    lines = []
    for port, flops, end, inversions in chains:
        index = int(port[len("scan_in["):-1])
        if end is not None and end != f"scan_out[{index}]":
            tracer.problems.append(f"chain from {port} ends at {end}")
        if end is not None and not flops:
            tracer.problems.append(f"chain from {port} holds no flop")
        if len(flops) > MAX_CHAIN_FLOPS:
            tracer.problems.append(f"chain from {port} holds {len(flops)} flops, more than {MAX_CHAIN_FLOPS}")
        through = sorted({flop.rsplit("/", 1)[0] for flop in flops if "/" in flop})
        print(f"chain {index:2d}: {len(flops):4d} flops, {inversions} inversions"
              f"{', through ' + ', '.join(through) if through else ''}, {end or 'broken'}")
        lines.append(f"{len(flops) * 2 + inversions % 2:08x}")
    flops = tracer.scan_flops(tracer.top)
    missing = [flop for flop in flops if flop not in tracer.on_chain]
    if missing:
        tracer.problems.append(f"{len(missing)} scan flops on no chain, such as {', '.join(missing[:3])}")
    print(f"scan chains: {len(chains)} chains, {len(tracer.on_chain)} of {len(flops)} scan flops")

    for problem in tracer.problems:
        print(f"FAIL  scan chains: {problem}")
    if tracer.problems:
        return 1
    os.makedirs(os.path.dirname(os.path.abspath(arguments.table)), exist_ok=True)
    with open(arguments.table, "w") as table:
        table.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
