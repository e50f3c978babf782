#!/usr/bin/env python3
import argparse
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\)\s*;", re.M)
DECLARATION = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)


def main():
    parser = argparse.ArgumentParser(
        description="Write simulation models of the other Vt flavours as wrappers of the kit's RVT models.")
    parser.add_argument("models", nargs="+", help="the kit's RVT cell models")
    parser.add_argument("--flavour", action="append", required=True, help="name suffix, such as L or SL")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    text = []
    count = 0
    for path in arguments.models:
        with open(path) as handle:
            source = handle.read()
        starts = [match for match in MODULE.finditer(source)]
        if not starts:
            print(f"vt_models: no RVT cell in {path}", file=sys.stderr)
            return 1
        for match in starts:
            body = source[match.end():source.index("endmodule", match.end())]
            directions = {}
            for declaration in DECLARATION.finditer(body):
                for name in declaration.group(2).split(","):
                    directions[name.strip()] = declaration.group(1)
            ports = [name.strip() for name in match.group(2).split(",")]
            if any(port not in directions for port in ports):
                print(f"vt_models: {match.group(1)} declares no direction for some port", file=sys.stderr)
                return 1
            for flavour in arguments.flavour:
                text.append(f"module {match.group(1)}_ASAP7_75t_{flavour} ({', '.join(ports)});")
                for port in ports:
                    text.append(f"  {directions[port]} {port};")
                connections = ", ".join(f".{port}({port})" for port in ports)
                text.append(f"  {match.group(1)}_ASAP7_75t_R rvt ({connections});")
                text.append("endmodule")
                text.append("")
                count += 1
    with open(arguments.output, "w") as output:
        output.write("\n".join(text))
    print(f"vt_models: {count} cells in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
