#!/usr/bin/env python3

import argparse
import bisect
import os
import sys

import klayout.db as db

WIDE = 5.0
RUN = 50.0
SPACE = 5.0
TOPMETAL2 = 134
DATATYPES = (0, 2)  # drawing and pin


def load(path, lef_files):
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    if path.lower().endswith(".def") or path.lower().endswith(".def.gz"):
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
        config = options.lefdef_config
        config.map_file = os.path.join(platform, "sg13g2.map")
        config.lef_files = lef_files or [os.path.join(platform, "lef", "sg13g2_tech.lef")]
        config.read_lef_with_def = False
    layout.read(path, options)
    return layout


def topmetal2(layout, top_name):
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise ValueError(f"no cell {top_name}")
    else:
        tops = [cell for cell in layout.top_cells()]
        if len(tops) != 1:
            raise ValueError(f"{len(tops)} top cells; name one with --top")
        top = tops[0]
    region = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == TOPMETAL2 and info.datatype in DATATYPES:
            region.insert(top.begin_shapes_rec(index))

    # Net names come in as properties, and shapes with different properties never merge.
    region.remove_properties()
    return region.merged(), layout.dbu


def edges_of(polygon):
    """Manhattan edges as (axis, position, low, high, outward): axis 'x' for an
    edge at constant x, outward +1 when the outside lies at larger coordinate."""
    result = []
    for edge in polygon.each_edge():
        x1, y1, x2, y2 = edge.p1.x, edge.p1.y, edge.p2.x, edge.p2.y
        if x1 == x2:
            # KLayout hulls run clockwise, so the inside lies right of the edge.
            outward = -1 if y2 > y1 else 1
            result.append(("x", x1, min(y1, y2), max(y1, y2), outward))
        elif y1 == y2:
            outward = 1 if x2 > x1 else -1
            result.append(("y", y1, min(x1, x2), max(x1, x2), outward))
        else:
            raise ValueError(f"non-Manhattan TopMetal2 edge at {edge}")
    return result


def check(region, dbu):
    wide_limit = int(round(WIDE / dbu))
    run_limit = RUN / dbu
    space_limit = SPACE / dbu
    polygons = list(region.each())

    # The wide part of each line: what is left after opening by half the width.
    wide_parts = []
    for owner, polygon in enumerate(polygons):
        opened = db.Region(polygon).sized(-(wide_limit // 2)).sized(wide_limit // 2) & db.Region(polygon)
        for part in opened.each():
            wide_parts.append((owner, part))

    # Edges of every line, sorted by position on each axis.
    table = {"x": [], "y": []}
    for owner, polygon in enumerate(polygons):
        for axis, position, low, high, outward in edges_of(polygon):
            table[axis].append((position, low, high, outward, owner))
    for axis in table:
        table[axis].sort()
    keys = {axis: [entry[0] for entry in table[axis]] for axis in table}

    violations = []
    for owner, part in wide_parts:
        for axis, position, low, high, outward in edges_of(part):
            # Facing edges lie on the outward side, closer than the space.
            if outward > 0:
                start = bisect.bisect_right(keys[axis], position)
                stop = bisect.bisect_left(keys[axis], position + space_limit)
            else:
                start = bisect.bisect_right(keys[axis], position - space_limit)
                stop = bisect.bisect_left(keys[axis], position)
            for other_position, other_low, other_high, other_outward, other in table[axis][start:stop]:
                if other == owner or other_outward == outward:
                    continue
                run = min(high, other_high) - max(low, other_low)
                if run > run_limit:
                    gap = abs(other_position - position) * dbu
                    violations.append((axis, position * dbu, other_position * dbu,
                                       max(low, other_low) * dbu, min(high, other_high) * dbu, gap))
    return polygons, violations


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 spacing by the kit's TM2.bR rule; exit 1 on a violation, 2 when the layout cannot be judged")
    parser.add_argument("layout", help="GDS or DEF")
    parser.add_argument("--top", help="top cell of a GDS with several")
    parser.add_argument("--lef", action="append", default=[], help="LEF for a DEF (default: the kit's technology LEF)")
    arguments = parser.parse_args()

    try:
        layout = load(arguments.layout, arguments.lef)
        region, dbu = topmetal2(layout, arguments.top)
        if region.is_empty():
            raise ValueError("no TopMetal2 shape found")
        polygons, violations = check(region, dbu)
    except (RuntimeError, ValueError, OSError) as error:
        print(f"TM2.bR: cannot judge {arguments.layout}: {error}")
        return 2

    # A pair is found once from each side when both lines are wide.
    unique = sorted(set((axis, min(a, b), max(a, b), low, high, gap) for axis, a, b, low, high, gap in violations))
    for axis, a, b, low, high, gap in unique:
        if axis == "x":
            print(f"TM2.bR: lines at x {a:.3f} and {b:.3f} um are {gap:.3f} um apart over y {low:.3f} to {high:.3f}")
        else:
            print(f"TM2.bR: lines at y {a:.3f} and {b:.3f} um are {gap:.3f} um apart over x {low:.3f} to {high:.3f}")
    print(f"TM2.bR: {len(polygons)} TopMetal2 lines, {len(unique)} violations")
    return 1 if unique else 0


if __name__ == "__main__":
    sys.exit(main())
