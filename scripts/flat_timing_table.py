#!/usr/bin/env python3
import argparse
import os
import sys

SETUP_CORNERS = ("SS",)
HOLD_CORNERS = ("SS", "FF")


def main():
    parser = argparse.ArgumentParser(description="Tabulate and judge the flat timing runs.")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--corner", action="append", required=True)
    parser.add_argument("--mode", action="append", required=True)
    arguments = parser.parse_args()

    problems = []
    slack_rows = []
    clock_rows = []
    for corner in arguments.corner:
        for mode in arguments.mode:
            path = os.path.join(arguments.folder, f"{corner}_{mode}.tsv")
            if not os.path.isfile(path):
                problems.append(f"{corner} {mode}: no result, see {corner}_{mode}.log")
                continue
            with open(path) as handle:
                rows = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
            slacks = [row for row in rows if row[3] == "slack"]
            if not any(row[2] == "flat" for row in slacks):
                problems.append(f"{corner} {mode}: no flat slack in {path}")
            for row in slacks:
                setup, hold = float(row[4]), float(row[5])
                slack_rows.append((corner, mode, row[2], setup, hold, row[6:]))
                if row[2] != "flat":
                    continue
                if corner in SETUP_CORNERS and setup < 0:
                    problems.append(f"{corner} {mode}: flat setup WNS {setup:.1f} ps")
                if corner in HOLD_CORNERS and hold < 0:
                    problems.append(f"{corner} {mode}: flat hold WNS {hold:.1f} ps")
            clock_rows.extend(row for row in rows if row[3] != "slack")

    print(f"{'corner':6} {'mode':13} {'level':10} {'setup ps':>9} {'hold ps':>9}  worst setup and hold endpoints")
    for corner, mode, level, setup, hold, ends in slack_rows:
        print(f"{corner:6} {mode:13} {level:10} {setup:9.1f} {hold:9.1f}  {' '.join(ends)}")
    print()
    print(f"{'corner':6} {'mode':13} {'level':10} {'clock':10} {'min ps':>8} {'max ps':>8} {'mean ps':>8} "
          f"{'skew ps':>8} {'registers':>9}")
    for corner, mode, level, clock, low, high, mean, count in clock_rows:
        print(f"{corner:6} {mode:13} {level:10} {clock:10} {float(low):8.1f} {float(high):8.1f} {float(mean):8.1f} "
              f"{float(high) - float(low):8.1f} {int(count):9d}")
    for problem in problems:
        print(f"FAIL  flat timing: {problem}")
    print(f"flat timing: {len(arguments.corner) * len(arguments.mode)} runs, {len(problems)} failures")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
