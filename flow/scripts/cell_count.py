"""Cells per unit from the hierarchical synthesis report, against the planned counts."""

import argparse
import re
import sys

PLANNED = {
    "trs_axil_regs": 651,
    "trs_frame_in": 523,
    "trs_map_dma": 2252,
    "trs_map_seq": 3770,
    "trs_lane": 25376,
    "trs_acc_pair": 1137,
    "trs_readout": 2351,
    "trs_clkrst": 13,
}
CELL_LIMIT = 64000
NETLIST_LIMIT = int(1.5 * CELL_LIMIT)

SECTION = re.compile(r"^=== (\S+?)(?:\$(\S+))? ===$")
CELLS = re.compile(r"^\s+(\d+)\s+\S+\s+cells$")
CELL_LINE = re.compile(r"^\s+(\d+)\s+\S+\s+(sg13g2_\w+|RM_IHPSG13_\w+)$")


def read_sections(path):
    sections = {}
    name = None
    with open(path) as report:
        for line in report:
            match = SECTION.match(line.rstrip())
            if match:
                module, instance = match.groups()
                name = (module, instance or module)
                sections[name] = {"cells": 0, "buffers": 0, "flops": 0, "macros": 0}
                continue
            if name is None:
                continue
            match = CELLS.match(line)
            if match:
                sections[name]["cells"] = int(match.group(1))
                continue
            match = CELL_LINE.match(line)
            if match:
                count, cell = int(match.group(1)), match.group(2)
                if cell.startswith("sg13g2_buf_"):
                    sections[name]["buffers"] += count
                if re.match(r"sg13g2_s?df", cell):
                    sections[name]["flops"] += count
                if cell.startswith("RM_IHPSG13_"):
                    sections[name]["macros"] += count
            if line.startswith("=== design hierarchy"):
                name = None
    return sections


def unit_of(module, instance, top):
    path = instance[len(top) + 1:] if instance.startswith(top + ".") else ""
    if not path:
        return "top level", "-"
    match = re.match(r"(g_lane\[\d+\]\.g_set\[\d+\]\.u_acc)", path)
    if match:
        return "trs_acc_pair", match.group(1)
    match = re.match(r"(g_lane\[\d+\]\.u_lane)", path)
    if match:
        return "trs_lane", match.group(1)
    match = re.match(r"(g_bank\[\d+\])", path)
    if match:
        return "map banks", match.group(1)
    first = path.split(".")[0]
    return module if path == first else None, first


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--top", default="westerly_trs")
    args = parser.parse_args()

    sections = read_sections(args.report)
    if not sections:
        sys.exit(f"no module sections in {args.report}")

    # Instances of a top-level child name its unit; deeper modules roll up to it.
    unit_by_instance = {}
    for module, instance in sections:
        unit, key = unit_of(module, instance, args.top)
        if unit is not None:
            unit_by_instance[key] = unit
    totals = {}
    instances = {}
    for (module, instance), figures in sections.items():
        unit, key = unit_of(module, instance, args.top)
        unit = unit_by_instance.get(key, unit or module)
        entry = totals.setdefault(unit, {"cells": 0, "buffers": 0, "flops": 0, "macros": 0})
        for field in entry:
            entry[field] += figures[field]
        instances.setdefault(unit, set()).add(key)

    print(f"{'unit':<16} {'count':>5} {'cells':>7} {'no buf':>7} {'each':>7} {'planned':>7} {'flops':>6}")
    grand = {"cells": 0, "buffers": 0, "flops": 0, "macros": 0}
    for unit in sorted(totals):
        entry = totals[unit]
        count = len(instances[unit])
        logic = entry["cells"] - entry["buffers"] - entry["macros"]
        planned = PLANNED.get(unit)
        print(f"{unit:<16} {count:>5} {entry['cells']:>7} {logic:>7} {logic // count:>7} "
              f"{planned if planned else '-':>7} {entry['flops']:>6}")
        for field in grand:
            grand[field] += entry[field]
    logic = grand["cells"] - grand["buffers"] - grand["macros"]
    print(f"{'total':<16} {'':>5} {grand['cells']:>7} {logic:>7} {'':>7} {'':>7} {grand['flops']:>6}")
    print(f"cell limit {CELL_LIMIT}, netlist limit {NETLIST_LIMIT}")
    if grand["cells"] > NETLIST_LIMIT:
        sys.exit(f"synthesised netlist holds {grand['cells']} cells, over {NETLIST_LIMIT}")


if __name__ == "__main__":
    main()
