"""Start, end, slack, logic depth and units of each path in a report_checks file."""

import re
import sys

UNIT = re.compile(r"^(g_lane\\?\[\d+\\?\]\.(?:g_set\\?\[\d+\\?\]\.)?u_\w+|g_bank\\?\[\d+\\?\]\.u_bank|u_\w+)")


def unit_of(name):
    match = UNIT.match(name)
    return match.group(1).replace("\\", "") if match else "top"


def paths(lines):
    path = None
    for line in lines:
        if line.startswith("Startpoint:"):
            path = {"start": line.split()[1], "cells": [], "in_data": False}
        elif path is None:
            continue
        elif line.startswith("Endpoint:"):
            path["end"] = line.split()[1]
        elif "data arrival time" in line and path["in_data"] is not None:
            path["in_data"] = None
        elif re.search(r"\(sg13g2_\w+\)|\(RM_IHPSG13_\w+\)", line) and path["in_data"] is not None:
            path["in_data"] = True
            path["cells"].append(line.split()[-2])
        elif line.strip().endswith("slack (VIOLATED)") or line.strip().endswith("slack (MET)"):
            path["slack"] = float(line.split()[0])
            yield path
            path = None


def main():
    with open(sys.argv[1]) as report:
        lines = report.read().splitlines()
    print(f"{'slack':>7} {'depth':>5}  {'start unit':<24} {'end unit':<24} start -> end")
    for path in paths(lines):
        depth = max(len(path["cells"]) - 1, 0)
        print(f"{path['slack']:7.3f} {depth:5d}  {unit_of(path['start']):<24} "
              f"{unit_of(path['end']):<24} {path['start']} -> {path['end']}")


if __name__ == "__main__":
    main()
