#!/usr/bin/env python3
import argparse
import re
import sys

import netlist

STATE = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)\w*_ASAP7_75t_\w+$")
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def reference(name):
    return name if SIMPLE_NAME.match(name) else f"\\{name} "


def main():
    parser = argparse.ArgumentParser(
        description="Write a bench module that gathers the output of every flop of a netlist, for each copy of it.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--module", required=True, help="name of the module written")
    parser.add_argument("--copy", action="append", required=True, metavar="NAME=PATH",
                        help="a vector NAME is gathered from this copy of the top, by its full path")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    try:
        module = netlist.read_top(arguments.netlist, arguments.top)
    except netlist.NetlistError as error:
        print(f"FAIL  flops: {error}")
        return 1
    flops = []
    for name, (cell, pins) in sorted(module.instances.items()):
        if STATE.match(cell):
            outputs = [pin for pin in ("QN", "Q") if pin in pins]
            if not outputs:
                print(f"FAIL  flops: {name} ({cell}) has no output pin")
                return 1
            flops.append((name, outputs[0]))
    if not flops:
        print(f"FAIL  flops: {arguments.netlist} holds no flop")
        return 1

    lines = [f"module {arguments.module};", "", f"  localparam int FLOPS = {len(flops)};", ""]
    for item in arguments.copy:
        copy, path = item.split("=", 1)
        lines.append(f"  logic [FLOPS-1:0] {copy};")
        for index, (name, pin) in enumerate(flops):
            lines.append(f"  assign {copy}[{index}] = {path}.{reference(name)}.{pin};")
        lines.append("")
    lines.append("  string names [FLOPS] = '{")
    lines.append(",\n".join(f'    "{name}"' for name, pin in flops))
    lines.append("  };")
    lines.append("")
    lines.append("endmodule")
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"flops: {len(flops)} flops of {arguments.top} in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
