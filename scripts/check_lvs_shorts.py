#!/usr/bin/env python3
"""Trace each short that sign-off's LVS reports, in the GDS itself.

Sign-off's LVS extracts the GDS with Magic and the kit's Magic technology.
Its GDS input rule for the cuts Via1 to Via4 grows every cut by 5 nm and
then 105 nm before it shrinks and grows the result again, so two cuts of
different nets that stand at the deck's minimum space of 0.22 um, side by
side, come out as one contact and the two nets as one node.

For each reported pair of nets this check follows the first net's shapes
from its driver pin through diffusion (Activ less GatPoly), GatPoly, Cont,
Metal1 to TopMetal2 and the cuts between them, drawn, pin and fill
datatypes alike, in a window that grows until the net lies inside it. A
short passes only if
- the second net's driver pin is not reached with the cuts as drawn, and
- it is reached once the cuts are read as the kit's Magic input reads them,
so that the report is explained by that reading and by nothing else. A
pair that is joined as drawn, or that the Magic reading does not join, or
a report that does not parse, fails the check. No reported short passes as
"no short found".

Usage: check_lvs_shorts.py REPORT_JSON GDS [--top NAME]
"""

import argparse
import json
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "scripts"))
from gds_fill import find_top  # noqa: E402

# IHP SG13G2 layer numbers. Drawn (0), pin (2) and fill (22) datatypes of a
# conducting layer are the same conductor.
CONDUCTORS = {"Activ": 1, "GatPoly": 5, "Cont": 6, "Metal1": 8, "Via1": 19, "Metal2": 10, "Via2": 29,
              "Metal3": 30, "Via3": 49, "Metal4": 50, "Via4": 66, "Metal5": 67, "TopVia1": 125,
              "TopMetal1": 126, "TopVia2": 133, "TopMetal2": 134}
DATATYPES = (0, 2, 22)
STACK = ("Diff", "Cont", "Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
         "TopVia1", "TopMetal1", "TopVia2", "TopMetal2")
CONNECTIONS = [("GatPoly", "Cont")] + list(zip(STACK, STACK[1:]))
# The kit's Magic GDS input for Via1 to Via4, in nm: grow 5, grow 105,
# shrink 105, shrink 95, grow 95.
MAGIC_CUTS = ("Via1", "Via2", "Via3", "Via4")
MAGIC_CUT_STEPS = (5, 105, -105, -95, 95)

START_WINDOW = 40.0  # um on each side of the first driver pin
EDGE = 1.0  # um: a net this close to its window's edge may leave it

SHORT = re.compile(r"(\S+) \[(\S+) \((-?[0-9.]+), (-?[0-9.]+)\)\] with (\S+) \[(\S+) \((-?[0-9.]+), (-?[0-9.]+)\)\]")
COUNT = re.compile(r"^(\d+) shorts?: ")


def reported_shorts(report):
    """The lvs check's shorts item as (status, [(net, pin, x, y, net, pin, x, y)])."""
    lvs = report.get("checks", {}).get("lvs")
    if lvs is None:
        raise ValueError("the report has no lvs check")
    items = [item for item in lvs.get("items", []) if item.get("name") == "shorts"]
    if len(items) != 1:
        raise ValueError(f"the lvs check has {len(items)} shorts items, not one")
    item = items[0]
    if item["status"] == "pass":
        return "pass", []
    text = item["text"]
    count = COUNT.match(text)
    if not count:
        raise ValueError(f"the shorts item does not start with a count: {text!r}")
    shorts = [(a, pa, float(xa), float(ya), b, pb, float(xb), float(yb))
              for a, pa, xa, ya, b, pb, xb, yb in SHORT.findall(text)]
    rest = SHORT.sub("", text[count.end():]).strip(" ,;")
    if len(shorts) != int(count.group(1)) or rest:
        raise ValueError(f"parsed {len(shorts)} of {count.group(1)} shorts, left {rest!r}: {text!r}")
    return item["status"], shorts


def layer_region(layout, top, name, box):
    region = db.Region()
    for datatype in DATATYPES:
        index = layout.find_layer(CONDUCTORS[name], datatype)
        if index is not None:
            region += db.Region(top.begin_shapes_rec_overlapping(index, box))
    return region.merged()


def magic_cuts(region):
    for step in MAGIC_CUT_STEPS:
        region = region.sized(step).merged()
    return region


def window_regions(layout, top, box, magic):
    regions = {name: layer_region(layout, top, name, box) for name in CONDUCTORS}
    regions["Diff"] = regions.pop("Activ") - regions["GatPoly"]
    if magic:
        for name in MAGIC_CUTS:
            regions[name] = magic_cuts(regions[name])
    return regions


def at(layout, x, y):
    point = db.DPoint(x, y).to_itype(layout.dbu)
    return db.Region(db.Box(point.x - 1, point.y - 1, point.x + 1, point.y + 1))


def grow_net(regions, seed):
    net = {name: region.interacting(seed) for name, region in regions.items()}
    changed = True
    while changed:
        changed = False
        for first, second in CONNECTIONS:
            for inner, outer in ((first, second), (second, first)):
                new = regions[outer].interacting(net[inner]) - net[outer]
                if not new.is_empty():
                    net[outer] += new
                    changed = True
    return net


def trace(layout, top, start, goal, magic):
    """Whether the net at point start reaches point goal, and its extent."""
    die = top.bbox()
    half = START_WINDOW
    while True:
        window = db.DBox(start[0] - half, start[1] - half, start[0] + half, start[1] + half)
        box = window.to_itype(layout.dbu) & die
        regions = window_regions(layout, top, box, magic)
        seed = at(layout, *start)
        net = grow_net(regions, seed)
        shapes = db.Region()
        for region in net.values():
            shapes += region
        if shapes.is_empty():
            raise ValueError(f"no conducting shape at ({start[0]}, {start[1]})")
        extent = shapes.bbox()
        margin = int(EDGE / layout.dbu)
        inside = box.enlarged(-margin, -margin)
        if inside.contains(extent.p1) and inside.contains(extent.p2) or box == die:
            goal_region = at(layout, *goal)
            joined = any(not region.interacting(goal_region).is_empty() for region in net.values())
            return joined, extent.to_dtype(layout.dbu)
        half *= 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("gds")
    parser.add_argument("--top")
    arguments = parser.parse_args()

    with open(arguments.report) as source:
        status, shorts = reported_shorts(json.load(source))
    if status == "pass":
        print("check_lvs_shorts: PASS (sign-off's LVS reports no short)")
        return 0
    if not os.path.isfile(arguments.gds):
        raise OSError(f"no GDS {arguments.gds}")
    layout = db.Layout()
    layout.read(arguments.gds)
    top = find_top(layout, arguments.top) if arguments.top else layout.top_cell()

    failed = 0
    for net_a, pin_a, xa, ya, net_b, pin_b, xb, yb in shorts:
        drawn, extent = trace(layout, top, (xa, ya), (xb, yb), magic=False)
        read, _ = trace(layout, top, (xa, ya), (xb, yb), magic=True)
        if drawn:
            verdict = "FAIL: joined in the GDS as drawn"
        elif not read:
            verdict = "FAIL: apart as drawn, and the Magic reading of the cuts does not join them either"
        else:
            verdict = "apart as drawn, joined only by the Magic reading of the cuts"
        failed += not verdict.startswith("apart")
        print(f"check_lvs_shorts: {net_a} ({pin_a}) and {net_b} ({pin_b}): {verdict}; "
              f"first net's extent {extent}")
    print(f"check_lvs_shorts: {'FAIL' if failed else 'PASS'} ({len(shorts) - failed} of {len(shorts)} "
          f"reported shorts are the cut reading alone)")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"check_lvs_shorts: FAIL ({error})")
        sys.exit(1)
