import argparse
import re

from check_common import (REGIONS, area, box_of, clipped_area, load_block, numbers, read_settings,
                          run_check, script_arguments, verdict)

FILLER = re.compile(r"sg13g2_fill_\d+$")
DECAP = re.compile(r"sg13g2_decap_\d+$")


# SETTINGS

def span(settings, name):
    values = numbers(settings, name)
    if len(values) != 2 or values[0] >= values[1]:
        raise ValueError(f"{name} is not a span: {settings[name]}")
    return values


# GEOMETRY

def pin_edge(inst):
    """Return 'bottom' or 'top' for a macro whose signal pins lie along one long edge."""
    box = box_of(inst.getBBox())
    centres = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND") or not iterm.getMTerm().getMPins():
            continue
        rect = iterm.getBBox()
        centres.append((rect.yMin() + rect.yMax()) / 2)
    if not centres:
        return None
    middle = sum(centres) / len(centres)
    return "bottom" if middle < (box[1] + box[3]) / 2 else "top"


def channels(block):
    """Boxes between an upper macro with its pins down and a lower one with its pins up."""
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    edges = {inst.getName(): pin_edge(inst) for inst in macros}
    found = []
    for upper in macros:
        if edges[upper.getName()] != "bottom":
            continue
        top = box_of(upper.getBBox())
        best = None
        for lower in macros:
            bottom = box_of(lower.getBBox())
            if lower is upper or bottom[3] > top[1]:
                continue
            if min(top[2], bottom[2]) <= max(top[0], bottom[0]):
                continue
            if best is None or bottom[3] > box_of(best.getBBox())[3]:
                best = lower
        if best is not None and edges[best.getName()] == "top":
            bottom = box_of(best.getBBox())
            found.append(((max(top[0], bottom[0]), bottom[3], min(top[2], bottom[2]), top[1]),
                          upper.getName(), best.getName()))
    return found


# MAIN

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--overall-max", type=float, default=52.0)
    parser.add_argument("--region-max", type=float, default=60.0)
    parser.add_argument("--decap-min", type=float, default=5.0)
    arguments = parser.parse_args(script_arguments())

    settings = read_settings(arguments.config)
    spans = {region: span(settings, f"REGION_{region}") for region in REGIONS}

    block = load_block(arguments.database)
    dbu = block.getDbUnitsPerMicron()
    core = box_of(block.getCoreArea())

    rows = [box_of(row.getBBox()) for row in block.getRows()]
    row_area = sum(area(box) for box in rows)
    if row_area == 0:
        raise RuntimeError("the database has no rows")

    # Cells by kind
    # The filler step names its cells FILLER_, and with the platform's fill list
    # those include decap. Such decap counts as filler here, but is still kept
    # out of the channels.
    cells = []
    decaps = []
    capacitors = []
    unplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        box = box_of(inst.getBBox())
        if DECAP.match(master.getName()):
            capacitors.append((inst.getName(), box))
        if FILLER.match(master.getName()) or inst.getName().startswith("FILLER_"):
            continue
        if not inst.isPlaced():
            unplaced += 1
        cells.append(box)
        if DECAP.match(master.getName()):
            decaps.append((inst.getName(), box))
    if not cells:
        raise RuntimeError("the database has no standard cells")

    misses = []
    if unplaced:
        misses.append(f"{unplaced} cells are not placed")

    # Overall and per region
    overall = 100 * sum(area(box) for box in cells) / row_area
    print(f"rows {row_area / dbu ** 2 / 1e6:.3f} mm^2, cells {len(cells)}")
    print(f"utilization overall {overall:.1f}% (at most {arguments.overall_max:g}%)")
    if overall > arguments.overall_max:
        misses.append(f"overall utilization {overall:.1f}% over {arguments.overall_max:g}%")
    for region in REGIONS:
        y0, y1 = spans[region]
        window = (core[0], core[1] + round(y0 * dbu), core[2], core[1] + round(y1 * dbu))
        region_rows = sum(clipped_area(box, window) for box in rows)
        if region_rows == 0:
            misses.append(f"{region.lower()} holds no rows")
            continue
        share = 100 * sum(clipped_area(box, window) for box in cells) / region_rows
        name = region.lower().replace("_", " ")
        print(f"utilization {name} {share:.1f}% of {region_rows / dbu ** 2 / 1e6:.3f} mm^2"
              f" (at most {arguments.region_max:g}%)")
        if share > arguments.region_max:
            misses.append(f"{name} utilization {share:.1f}% over {arguments.region_max:g}%")

    # Decap share and channels
    decap_share = 100 * sum(area(box) for name, box in decaps) / row_area
    print(f"decap {len(decaps)} cells, {decap_share:.2f}% of the rows (at least {arguments.decap_min:g}%),"
          f" and {len(capacitors) - len(decaps)} more placed as filler")
    if decap_share < arguments.decap_min:
        misses.append(f"decap {decap_share:.2f}% of the rows, under {arguments.decap_min:g}%")
    boxes = channels(block)
    if not boxes:
        misses.append("no channel between facing macro pin edges")
    for box, upper, lower in boxes:
        inside = [name for name, cell in capacitors if clipped_area(cell, box) > 0]
        print(f"channel {box[0] / dbu:.2f} {box[1] / dbu:.2f} {box[2] / dbu:.2f} {box[3] / dbu:.2f}"
              f" ({upper} over {lower}): {len(inside)} decap")
        if inside:
            misses.append(f"{len(inside)} decap cells in the channel under {upper}, such as {inside[0]}")

    return verdict("check_area", misses)


if __name__ == "__main__":
    run_check("check_area", main)
