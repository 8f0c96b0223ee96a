#!/usr/bin/env python3

import argparse
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "scripts"))
from gds_fill import find_top  # noqa: E402

NOFILL = 23
BOUNDARY = 189  # prBoundary, drawn over the whole die
MARKED_LAYERS = {1: "Activ", 5: "GatPoly", 8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4",
                 67: "Metal5", 126: "TopMetal1", 134: "TopMetal2"}


def read_keepout(config):
    with open(config) as settings:
        for line in settings:
            match = re.match(r"^export\s+KEEPOUT\s*\??=\s*(.*?)\s*$", line)
            if match:
                values = [float(value) for value in match.group(1).split()]
                if len(values) != 4 or values[0] >= values[2] or values[1] >= values[3]:
                    raise ValueError(f"KEEPOUT is not a box: {match.group(1)}")
                return values
    raise ValueError(f"{config} sets no KEEPOUT")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--top")
    arguments = parser.parse_args()

    keepout_um = read_keepout(arguments.config)
    if not os.path.isfile(arguments.gds):
        raise OSError(f"no GDS {arguments.gds}")
    layout = db.Layout()
    layout.read(arguments.gds)
    top = find_top(layout, arguments.top)
    keepout = db.DBox(*keepout_um).to_itype(layout.dbu)
    area = db.Region(keepout)
    misses = []

    # MASK SHAPES
    # Shapes that only touch the keep-out edge are outside it.
    checked = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == NOFILL or info.layer == BOUNDARY:
            continue
        checked += 1
        shapes = db.Region(db.RecursiveShapeIterator(layout, top, index, keepout, True))
        inside = shapes & area
        if not inside.is_empty():
            box = inside.bbox().to_dtype(layout.dbu)
            misses.append(f"{info.layer}/{info.datatype}: {inside.count()} shapes inside the keep-out, within {box}")

    # NO-FILL MARKERS
    for layer, name in MARKED_LAYERS.items():
        index = layout.find_layer(layer, NOFILL)
        markers = db.Region() if index is None else db.Region(top.shapes(index))
        if not (area - markers).is_empty():
            misses.append(f"{name} ({layer}/{NOFILL}) has no no-fill marker over the whole keep-out")

    print(f"keep-out {keepout_um[0]:g} {keepout_um[1]:g} {keepout_um[2]:g} {keepout_um[3]:g} um in {top.name}: "
          f"{checked} mask layers searched, markers on {len(MARKED_LAYERS)} layers checked")
    for miss in misses:
        print(f"MISS {miss}")
    print("check_keepout: " + ("FAIL" if misses else "PASS"))
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        status = main()
    except (OSError, ValueError, RuntimeError) as error:
        print(f"check_keepout: cannot run: {error!r}")
        status = 2
    sys.exit(status)
