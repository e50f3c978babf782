#!/usr/bin/env python3
import json
import re
import sys

BAND = 2.16                 # height of the rows that a chain sweeps in one pass, um
LONGEST = 1000


def chain_plan(text):
    """'core_clk:1-11 fabric_clk:0 u_enh:12-19' as {source: [chain indexes]}."""
    plan = {}
    for word in text.split():
        source, numbers = word.split(":")
        low, _, high = numbers.partition("-")
        plan[source] = list(range(int(low), int(high or low) + 1))
    return plan


def units(flops):
    """Flops in the order that a chain must keep, each synchronizer's first stage followed by its second."""
    by_name = {flop["name"]: flop for flop in flops}
    followers = {}
    for flop in flops:
        source = by_name.get(flop["data"])
        if source and source["clock"] == flop["clock"]:
            followers.setdefault(source["name"], []).append(flop)
    paired, result = set(), []
    for flop in flops:
        source = by_name.get(flop["data"])
        first_stage = source is not None and source["clock"] != flop["clock"]
        if first_stage and len(followers.get(flop["name"], [])) == 1:
            second = followers[flop["name"]][0]
            paired.update((flop["name"], second["name"]))
            result.append([flop, second])
    result += [[flop] for flop in flops if flop["name"] not in paired]
    return result


def sweep(group, reverse):
    """A serpentine over bands of rows, upwards, or downwards when reversed."""
    def key(unit):
        band = int(unit[0]["y"] // BAND)
        return (band, unit[0]["x"] if band % 2 == 0 else -unit[0]["x"])
    return sorted(group, key=key, reverse=reverse)


def chains_of(flops, count):
    """Strips of equal flop count from west to east. Each chain runs up the west half of its strip and down the east half."""
    ordered = sorted(units(flops), key=lambda unit: unit[0]["x"])
    total = sum(len(unit) for unit in ordered)
    strips, current, size = [], [], 0
    for unit in ordered:
        current.append(unit)
        size += len(unit)
        if size >= total * (len(strips) + 1) / count and len(strips) < count - 1:
            strips.append(current)
            current = []
    strips.append(current)
    result = []
    for strip in strips:
        middle = sorted(unit[0]["x"] for unit in strip)[len(strip) // 2]
        west = [unit for unit in strip if unit[0]["x"] < middle]
        east = [unit for unit in strip if unit[0]["x"] >= middle]
        chain = [flop for unit in sweep(west, False) + sweep(east, True) for flop in unit]
        result.append(chain)
    return result


def off_first_stage(chain, everyone):
    """The chain with its last flop that is no synchronizer's first stage moved to its end."""
    def first_stage(flop):
        source = everyone.get(flop["data"])
        return source is not None and source["clock"] != flop["clock"]
    last = len(chain) - 1
    while last > 0 and first_stage(chain[last]):
        last -= 1
    return chain[:last] + chain[last + 1:] + [chain[last]]


def main():
    flops = json.load(open(sys.argv[1]))
    everyone = {flop["name"]: flop for flop in flops}
    ports = json.load(open(sys.argv[2]))
    plan = chain_plan(sys.argv[3])
    planned = sorted(index for indexes in plan.values() for index in indexes)
    if planned != list(range(int(sys.argv[4]))):
        sys.exit(f"scan: the plan covers chains {planned}, not 0 to {int(sys.argv[4]) - 1}")
    clocks = {flop["clock"] for flop in flops}
    lines = []
    for source, indexes in plan.items():
        # A name that is no clock of these flops is a partition, whose own chains pass through.
        if f"port:{source}" not in clocks:
            lines += [f"scan_through {source} {index - indexes[0]} {index}" for index in indexes]
            continue
        members = [flop for flop in flops if flop["clock"] == f"port:{source}"]
        indexes = sorted(indexes, key=lambda index: ports[f"scan_in[{index}]"][0])
        for index, chain in zip(indexes, chains_of(members, len(indexes))):
            # A first stage at the tail would drive the scan output besides its second stage.
            chain = off_first_stage(chain, everyone)
            if len(chain) > LONGEST:
                sys.exit(f"scan: chain {index} of {source} holds {len(chain)} flops, over {LONGEST}")
            lines.append(f"scan_head {{scan_in[{index}]}} {{{chain[0]['name']}}}")
            lines += [f"scan_link {{{a['name']}}} {{{b['name']}}}" for a, b in zip(chain, chain[1:])]
            lines.append(f"scan_tail {{{chain[-1]['name']}}} {{scan_out[{index}]}}")
            print(f"scan: chain {index} on {source}, {len(chain)} flops")
    unknown = clocks - {f"port:{source}" for source in plan}
    if unknown:
        sys.exit(f"scan: flops on {' '.join(sorted(unknown))} belong to no chain")
    with open(sys.argv[5], "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
