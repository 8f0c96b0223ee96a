#!/usr/bin/env python3
"""Tap arrivals of one clock, stage by stage, as an RST list table."""
import argparse
import sys


def read_taps(path, clock):
    taps = {}
    with open(path) as report:
        header = report.readline().split()
        if header != ["tap_stage", "clock", "delay_cells", "sinks", "mean_ns"]:
            sys.exit(f"{path}: not a tap arrival report")
        for line in report:
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"{path}: cannot read line: {line.rstrip()}")
            if fields[1] == clock:
                taps[fields[0]] = (int(fields[2]), int(fields[3]), float(fields[4]))
    if not taps:
        sys.exit(f"{path}: no tap of {clock}")
    return taps


def weighted_mean(taps):
    return sum(sinks * mean for _, sinks, mean in taps.values()) / sum(sinks for _, sinks, _ in taps.values())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stages", nargs="+", metavar="NAME=REPORT", help="stage name and its tap report")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--rows", type=int, default=0, help="earliest and latest taps of the last stage only")
    arguments = parser.parse_args()

    stages = []
    for item in arguments.stages:
        name, _, path = item.partition("=")
        if not path:
            sys.exit(f"{item}: give NAME=REPORT")
        stages.append((name, read_taps(path, arguments.clock)))
    names = sorted(set.intersection(*(set(taps) for _, taps in stages)))
    if not names:
        sys.exit("the reports share no tap")
    last = stages[-1][1]
    names.sort(key=lambda name: last[name][2])
    if arguments.rows and 2 * arguments.rows < len(names):
        names = names[:arguments.rows] + names[-arguments.rows:]

    print(".. list-table::")
    print("   :header-rows: 1\n")
    print("   * - tap stage")
    print("     - sinks")
    for name, _ in stages:
        print(f"     - {name}: delay cells, ns")
    for tap in names:
        print(f"   * - ``{tap.replace(chr(92), '')}``")
        print(f"     - {last[tap][1]}")
        for _, taps in stages:
            cells, _, mean = taps[tap]
            print(f"     - {cells}, {mean:.3f}")
    print("   * - spread of the tap means, sink-weighted mean")
    print("     -")
    for _, taps in stages:
        means = [mean for _, _, mean in taps.values()]
        print(f"     - {max(means) - min(means):.3f}, {weighted_mean(taps):.3f}")


if __name__ == "__main__":
    main()
