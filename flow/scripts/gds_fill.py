#!/usr/bin/env python3

import argparse
import multiprocessing
import sys
import time

import klayout.db as db

FILL = 22
SLIT = 24
NOFILL = 23
PIN = 2
RESISTOR = 29
NO_METAL_FILL = (160, 0)
TRANS = (26, 0)
BOUNDARIES = [(189, 0), (189, 4)]
DEVICE_LAYERS = [(1, 0), (5, 0), (6, 0), (31, 0)]

# The kit's nofill datatype (23) on Activ, GatPoly, Metal1 to Metal5, TopMetal1
# and TopMetal2 is drawn over the keep-out, so that chip-level fill also stays
# out of the process monitor's square.
MARKED_LAYERS = [1, 5, 8, 10, 30, 50, 67, 126, 134]

TILE = 100.0  # um, step of the density target
MACRO_AREA = 2500.0  # um2, above any standard cell
WINDOW = 800.0  # um, local density rules
WINDOW_STEP = 400.0

# FILL RULES
# Sizes in um. Fill is cut from the free space on a grid of squares (size)
# that stand (space) apart, and keeps (width) as its least width. It keeps (far)
# from drawn shapes, and comes to (near) only in a tile that misses its target
# at (far). Each tile is filled up to its target and no further, which puts the
# global figures a few points above the kit's minimum (least) and keeps the
# windows well under their maximum. Activ has no target, since only the die
# margin and the macro halos are free of cells.
# Activ keeps (far) from every cell outline, which covers its spacing to Cont,
# GatPoly, NWell, TRANS and PWell:block inside the cells. It therefore never
# depends on the metal and stays the same through a metal-only ECO.


def fill_rule(name, layer, counted, size, width, space, far, near, trans, target, least):
    return {"name": name, "layer": layer, "counted": counted, "size": size, "width": width, "space": space,
            "far": far, "near": near, "trans": trans, "target": target, "least": least}


RULES = [
    # name, layer, counted datatypes, size, width, space, far, near, TRANS clearance, target, least
    fill_rule("Activ", 1, [0, 20, FILL], 5.0, 1.0, 0.6, 1.5, None, 1.0, None, 0.35),
    fill_rule("Metal1", 8, [0, FILL], 5.0, 1.0, 0.5, 1.0, 0.5, 1.0, 0.42, 0.35),
    fill_rule("Metal2", 10, [0, FILL], 5.0, 1.0, 0.5, 1.0, 0.5, 1.0, 0.42, 0.35),
    fill_rule("Metal3", 30, [0, FILL], 5.0, 1.0, 0.5, 1.0, 0.5, 1.0, 0.42, 0.35),
    fill_rule("Metal4", 50, [0, FILL], 5.0, 1.0, 0.5, 1.0, 0.5, 1.0, 0.42, 0.35),
    fill_rule("Metal5", 67, [0, FILL], 5.0, 1.0, 0.5, 1.0, 0.5, 1.0, 0.42, 0.35),
    fill_rule("TopMetal1", 126, [0, FILL], 10.0, 5.0, 3.2, 4.9, 3.5, 4.9, 0.35, 0.25),
]

# Set before the workers fork, so that they share it.
design = {}


# LAYOUT

def layer_indexes(layout, pairs):
    found = (layout.find_layer(layer, datatype) for layer, datatype in pairs)
    return [index for index in found if index is not None]


def find_top(layout, name):
    if name:
        top = layout.cell(name)
        if top is None:
            raise ValueError(f"no cell {name}")
        return top
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{len(tops)} top cells; name one with --top")
    return tops[0]


def find_die(layout, top):
    for index in layer_indexes(layout, BOUNDARIES):
        if not top.shapes(index).is_empty():
            return top.bbox_per_layer(index)
    return top.bbox()


def find_cells(layout, top):
    device = layer_indexes(layout, DEVICE_LAYERS)
    has_devices = {}
    outlines, macros = [], []
    for inst in top.each_inst():
        index = inst.cell_index
        if index not in has_devices:
            cell = layout.cell(index)
            has_devices[index] = any(not cell.bbox_per_layer(layer).empty() for layer in device)
        if not has_devices[index]:
            continue
        box = inst.bbox()
        outlines.append(box)
        if box.area() * layout.dbu ** 2 > MACRO_AREA:
            macros.append((index, box))
    return outlines, macros


def find_keepout(die, outlines):
    # The largest square at the southeast die corner that no cell outline enters.
    side = min(max(die.right - box.right, box.bottom - die.bottom) for box in outlines)
    return db.Box(die.right - side, die.bottom, die.right, die.bottom + side)


def counted_area(layout, cell, rule):
    # Deep mode keeps the SRAM arrays hierarchical, which is fast.
    store = db.DeepShapeStore()
    layer = rule["layer"]
    metal = db.Region(db.RecursiveShapeIterator(layout, cell, layer_indexes(layout, [(layer, d) for d in rule["counted"]])), store)
    slit = db.Region(db.RecursiveShapeIterator(layout, cell, layer_indexes(layout, [(layer, SLIT)])), store)
    return (metal - slit).area()


# SETUP

def um(value):
    return int(round(value / design["dbu"]))


def prepare(layout, top, die, keepout, outlines, macros):
    # The places where no fill may come, widened by their clearance, go into a
    # scratch layout so that each tile can query its own part.
    scratch = db.Layout()
    scratch.dbu = layout.dbu
    holder = scratch.create_cell("BLOCKED")
    trans = db.Region()
    for index in layer_indexes(layout, [TRANS]):
        trans.insert(top.begin_shapes_rec(index))
    no_fill = db.Region()
    for index in layer_indexes(layout, [NO_METAL_FILL]):
        no_fill.insert(top.begin_shapes_rec(index))

    plans = []
    for rule in RULES:
        layer = rule["layer"]
        far = um(rule["far"])
        activ = rule["name"] == "Activ"
        own = layer_indexes(layout, [(layer, 0), (layer, PIN)])
        blocking = sorted({index for index, box in macros
                           if activ or any(not layout.cell(index).bbox_per_layer(i).empty() for i in own)})

        blocked = db.Region()
        blocked.insert(keepout.enlarged(far, far))
        for index, box in macros:
            if index in blocking:
                blocked.insert(box.enlarged(far, far))
        if activ:
            for box in outlines:
                blocked.insert(box.enlarged(far, far))
        blocked += trans.sized(um(rule["trans"]))
        blocked += no_fill
        for index in layer_indexes(layout, [(layer, NOFILL)]):
            blocked.insert(top.begin_shapes_rec(index))
        blocked_layer = scratch.layer(len(plans), 0)
        holder.shapes(blocked_layer).insert(blocked)

        pitch = um(rule["size"]) + um(rule["space"])
        plans.append({
            "rule": rule,
            "fill_layer": layout.layer(layer, FILL),
            "counted": layer_indexes(layout, [(layer, d) for d in rule["counted"]]),
            "slit": layer_indexes(layout, [(layer, SLIT)]),
            "obstacles": layer_indexes(layout, DEVICE_LAYERS if activ else [(layer, d) for d in (0, PIN, FILL, NOFILL, RESISTOR)]),
            "top_only": activ,
            "blocking": blocking,
            "macro_boxes": [(index, box) for index, box in macros if index in blocking],
            "densities": {index: counted_area(layout, layout.cell(index), rule) / layout.cell(index).bbox().area() for index in blocking},
            "blocked_layer": blocked_layer,
            "inner": die.enlarged(-far, -far),
            "pitch": pitch,
            "step": pitch * max(1, round(um(TILE) / pitch)),
        })
    design.update(scratch=scratch, holder=holder, plans=plans)


def tile_box(plan, column, row):
    die, step = design["die"], plan["step"]
    return db.Box(die.left + column * step, die.bottom + row * step,
                  die.left + (column + 1) * step, die.bottom + (row + 1) * step) & die


def tile_counts(plan):
    die, step = design["die"], plan["step"]
    return -(-die.width() // step), -(-die.height() // step)


# FILL

def cut(plan, free, tile):
    # Tiles are whole grid steps from the die corner, so squares never cross a
    # tile edge and fill in neighbouring tiles keeps the grid space.
    rule = plan["rule"]
    size, pitch = um(rule["size"]), plan["pitch"]
    margin = (pitch - size) // 2
    squares = db.Region()
    for x in range(tile.left, tile.right, pitch):
        for y in range(tile.bottom, tile.top, pitch):
            squares.insert(db.Box(x + margin, y + margin, x + margin + size, y + margin + size))
    half = um(rule["width"]) // 2
    pieces = (free & squares).sized(-half, -half, 2).sized(half, half, 2).rectilinear()

    # The opening keeps the least width along x and y only, so a piece can
    # still narrow across a corner. It can also leave two pieces closer than
    # the fill space where it took out a neck between them. Such pieces are
    # dropped, as the kit measures both rules in every direction. So is the
    # rare piece that rings a small shape, which GDS can only draw with a cut line.
    narrow = pieces.width_check(um(rule["width"])).polygons(1)
    crowded = pieces.space_check(um(rule["space"])).polygons(1)
    return pieces.not_interacting(narrow + crowded).with_holes(0, False)


def scatter(box):
    return ((box.left * 2654435761) ^ (box.bottom * 40503)) & 0xFFFFFFFF


def fill_tile(plan, tile):
    rule = plan["rule"]
    layout, top = design["layout"], design["top"]
    far = um(rule["far"])
    area = tile.area()

    # Inside a macro only the macro's own shapes count, since wiring over it
    # lands on its pins and grid.
    counted = db.RecursiveShapeIterator(layout, top, plan["counted"], tile, False)
    slit = db.RecursiveShapeIterator(layout, top, plan["slit"], tile, False)
    if plan["blocking"]:
        counted.unselect_cells(plan["blocking"])
    outside = db.Region(tile)
    for index, box in plan["macro_boxes"]:
        outside -= db.Region(box)
    existing = ((db.Region(counted) - db.Region(slit)) & outside).area() if plan["counted"] else 0
    existing += sum((box & tile).area() * plan["densities"][index] for index, box in plan["macro_boxes"])

    target = rule["target"]
    need = None if target is None else target * area - existing
    if need is not None and need <= 0:
        return existing, []

    window = tile.enlarged(far + um(1.0), far + um(1.0))
    base = db.Region(tile & plan["inner"])
    base -= db.Region(db.RecursiveShapeIterator(design["scratch"], design["holder"], plan["blocked_layer"], window, False))
    if base.is_empty():
        return existing, []
    if plan["top_only"]:
        obstacles = db.Region()
        for index in plan["obstacles"]:
            obstacles.insert(top.shapes(index))
    else:
        shapes = db.RecursiveShapeIterator(layout, top, plan["obstacles"], window, False)
        if plan["blocking"]:
            shapes.unselect_cells(plan["blocking"])
        obstacles = db.Region(shapes)

    # A tile that falls short at the far clearance first gets near pieces in
    # the gaps. If that is still short it is cut again at the near clearance
    # alone, which packs narrow channels better.
    pieces = cut(plan, (base - obstacles.sized(far)).snapped(5, 5), tile)
    clear = pieces
    near = None if rule["near"] is None else um(rule["near"])
    if near is not None and (need is None or pieces.area() < need):
        gaps = cut(plan, (base - obstacles.sized(near) - pieces.sized(um(rule["space"]))).snapped(5, 5), tile)
        pieces = pieces + gaps
        if need is None or pieces.area() < need:
            dense = cut(plan, (base - obstacles.sized(near)).snapped(5, 5), tile)
            if dense.area() > pieces.area():
                pieces = dense
                clear = dense.not_interacting(obstacles.sized(far - 1))

    # Thin out evenly, pieces close to drawn shapes first, down to the target.
    filled = pieces.area()
    kept = list(pieces.each())
    if need is not None and filled > need:
        close = pieces - clear
        order = [(0, polygon) for polygon in close.each()] + [(1, polygon) for polygon in clear.each()]
        order.sort(key=lambda item: (item[0], scatter(item[1].bbox())))
        kept = []
        for level, polygon in order:
            if filled - polygon.area() >= need:
                filled -= polygon.area()
            else:
                kept.append(polygon)
        kept.sort(key=lambda polygon: (polygon.bbox().bottom, polygon.bbox().left))
    return existing, kept


def fill_row(task):
    number, row = task
    plan = design["plans"][number]
    columns, rows = tile_counts(plan)
    result = []
    for column in range(columns):
        existing, pieces = fill_tile(plan, tile_box(plan, column, row))
        result.append((column, existing, [str(polygon) for polygon in pieces]))
    return number, row, result


# REPORT

def window_starts(low, length):
    size, step = um(WINDOW), um(WINDOW_STEP)
    count = max(1 + (length - size) // step, 1)
    starts = [low + i * step for i in range(count)]
    if length > size + (count - 1) * step:
        starts.append(low + length - size)
    return starts


def window_densities(die, grid):
    # The kit's windows step from the lower left, with a last row and column
    # that end on the die edge. Tiles count by overlap, so this is an estimate.
    size = um(WINDOW)
    densities = []
    for x in window_starts(die.left, die.width()):
        for y in window_starts(die.bottom, die.height()):
            window = db.Box(x, y, x + size, y + size) & die
            total = sum(value * (box & window).area() / box.area() for box, value in grid if box.overlaps(window))
            densities.append(total / window.area())
    return densities


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Activ and metal fill in the top cell of a GDS, with the densities reached")
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--top", help="top cell of a GDS with several")
    parser.add_argument("--keepout", help="x0 y0 x1 y1 in um; default: the empty square at the southeast corner")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    started = time.time()
    layout = db.Layout()
    layout.read(arguments.input)
    top = find_top(layout, arguments.top)
    die = find_die(layout, top)
    outlines, macros = find_cells(layout, top)
    if not outlines:
        raise ValueError("no cell with devices in the top cell")
    if arguments.keepout:
        x0, y0, x1, y1 = (float(value) for value in arguments.keepout.split())
        keepout = db.DBox(x0, y0, x1, y1).to_itype(layout.dbu)
    else:
        keepout = find_keepout(die, outlines)
    design.update(layout=layout, top=top, die=die, dbu=layout.dbu)
    prepare(layout, top, die, keepout, outlines, macros)
    print(f"fill: {top.name}, die {die.to_dtype(layout.dbu)}, keep-out {keepout.to_dtype(layout.dbu)}, "
          f"{len(outlines)} cells, {len(macros)} macros, read in {time.time() - started:.0f} s")

    tasks = [(number, row) for number, plan in enumerate(design["plans"]) for row in range(tile_counts(plan)[1])]
    filled = {number: [] for number in range(len(RULES))}
    existing = {number: [] for number in range(len(RULES))}
    context = multiprocessing.get_context("fork")
    with context.Pool(arguments.jobs) as pool:
        for number, row, result in pool.imap(fill_row, tasks):
            plan = design["plans"][number]
            shapes = top.shapes(plan["fill_layer"])
            for column, area, pieces in result:
                tile = tile_box(plan, column, row)
                fill_area = 0
                for text in pieces:
                    polygon = db.Polygon.from_s(text)
                    shapes.insert(polygon)
                    fill_area += polygon.area()
                existing[number].append((tile, area))
                filled[number].append((tile, fill_area, len(pieces)))

    print(f"{'layer':<10} {'before':>7} {'after':>7} {'lowest window':>14} {'after':>7} {'highest window':>15} {'pieces':>8}")
    missed = []
    for number, plan in enumerate(design["plans"]):
        rule = plan["rule"]
        before = sum(area for tile, area in existing[number]) / die.area()
        after = before + sum(area for tile, area, count in filled[number]) / die.area()
        count = sum(count for tile, area, count in filled[number])
        grid_after = [(tile, value + area) for (tile, value), (_, area, _) in zip(existing[number], filled[number])]
        low_before = min(window_densities(die, existing[number]))
        low_after = min(window_densities(die, grid_after))
        high_after = max(window_densities(die, grid_after))
        print(f"{rule['name']:<10} {100 * before:6.2f}% {100 * after:6.2f}% {100 * low_before:13.2f}% {100 * low_after:6.2f}% "
              f"{100 * high_after:14.2f}% {count:8d}")
        if after < rule["least"]:
            missed.append(rule["name"])
    print("fill: windows are estimated from 100 um tiles")

    # NO-FILL MARKERS
    for layer in MARKED_LAYERS:
        top.shapes(layout.layer(layer, NOFILL)).insert(keepout)
    print(f"fill: no-fill markers over the keep-out on {len(MARKED_LAYERS)} layers")

    # No output on a miss, so that make does not take it for a finished GDS.
    if missed:
        print(f"fill: below the global minimum on {', '.join(missed)}; nothing written")
        return 1
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(arguments.output, options)
    print(f"fill: wrote {arguments.output} in {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
