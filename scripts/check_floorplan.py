import argparse
import re
import sys

import odb

from check_common import (REGIONS, SCAN_FLOP, area, box_of, clipped_area, load_block, numbers,
                          read_settings, script_arguments)
from net_trace import port_of, trace_back, walk_chain

PARTS = ("utilization", "keepout", "pins", "macros", "layers", "chains")
STAGES = ("placed", "final")
FINAL_OVERALL_MAX = 0.52  # the specification's utilization, on the final layout


# SETTINGS

def tcl_groups(text):
    """Split a Tcl list of patterns and braced pattern groups."""
    groups = []
    for braced, bare in re.findall(r"\{([^}]*)\}|(\S+)", text):
        groups.append(braced.split() if braced else [bare])
    return groups


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def glob_match(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


class Report:
    def __init__(self):
        self.failed = []

    def part(self, name, problems, summary):
        if problems:
            self.failed.append(name)
            print(f"FAIL {name}: {summary}")
            for problem in problems[:20]:
                print(f"  {problem}")
            if len(problems) > 20:
                print(f"  ... {len(problems) - 20} more")
        else:
            print(f"PASS {name}: {summary}")


# GEOMETRY

def overlap(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


PLACED = ("PLACED", "LOCKED", "FIRM", "COVER")
FIXED = ("LOCKED", "FIRM", "COVER")


# Decap is a spacer in the kit's LEF but counts in utilization, so filler is
# found by master and instance name instead, as the area check does.
FILLER = re.compile(r"sg13g2_fill_\d+$")


def is_standard_cell(inst):
    master = inst.getMaster()
    if master.isBlock() or master.isPad():
        return False
    return not FILLER.match(master.getName()) and not inst.getName().startswith("FILLER_")


# PARTS

def check_utilization(block, settings, dbu, report, stage):
    core = numbers(settings, "CORE_AREA")
    low, high = numbers(settings, "UTIL_OVERALL")
    if stage == "final":
        high = FINAL_OVERALL_MAX
    region_high = numbers(settings, "UTIL_REGION_MAX")[0]
    rows = [box_of(row.getBBox()) for row in block.getRows()]
    cells = [box_of(inst.getBBox()) for inst in block.getInsts() if is_standard_cell(inst)]
    unplaced = [inst.getName() for inst in block.getInsts()
                if is_standard_cell(inst) and inst.getPlacementStatus() not in PLACED]
    problems = [f"{name} is not placed" for name in unplaced[:5]]

    row_area = sum(area(box) for box in rows)
    cell_area = sum(area(box) for box in cells)
    overall = cell_area / row_area if row_area else 1.0
    if not low <= overall <= high:
        problems.append(f"overall {overall:.1%} outside {low:.0%} to {high:.0%}")
    summary = [f"overall {overall:.1%}"]

    for region in REGIONS:
        y0, y1 = numbers(settings, f"REGION_{region}")
        window = tuple(int(round(value * dbu)) for value in
                       (core[0], core[1] + y0, core[2], core[1] + y1))
        region_rows = sum(clipped_area(box, window) for box in rows)
        region_cells = sum(clipped_area(box, window) for box in cells)
        share = region_cells / region_rows if region_rows else 1.0
        summary.append(f"{region.lower()} {share:.1%}")
        if share > region_high:
            problems.append(f"{region.lower()} {share:.1%} over {region_high:.0%}")
    report.part("utilization", problems, f"{stage}, " + ", ".join(summary))


def check_keepout(block, settings, dbu, report):
    keepout = tuple(int(round(value * dbu)) for value in numbers(settings, "KEEPOUT"))
    problems = []
    for inst in block.getInsts():
        if overlap(box_of(inst.getBBox()), keepout):
            problems.append(f"{inst.getName()} lies in the keep-out")
    for row in block.getRows():
        if overlap(box_of(row.getBBox()), keepout):
            problems.append(f"row {row.getName()} enters the keep-out")
    hard = [box_of(blockage.getBBox()) for blockage in block.getBlockages() if not blockage.isSoft()]
    if not any(box[0] <= keepout[0] and box[1] <= keepout[1] and box[2] >= keepout[2]
               and box[3] >= keepout[3] for box in hard):
        problems.append("no hard placement blockage covers the keep-out")
    layers = {}
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.xMin() <= keepout[0] and box.yMin() <= keepout[1] and \
                box.xMax() >= keepout[2] and box.yMax() >= keepout[3]:
            layers[box.getTechLayer().getName()] = True
    routing = [layer.getName() for layer in block.getTech().getLayers()
               if layer.getType() == "ROUTING"]
    needed = routing[:routing.index("TopMetal1") + 1] if "TopMetal1" in routing else routing
    for name in needed:
        if name not in layers:
            problems.append(f"no obstruction on {name} over the keep-out")
    report.part("keepout", problems, f"{len(needed)} layers obstructed, no cell or row inside")


def pin_side(bterm, die):
    box = bterm.getBBox()
    distances = {
        "west": box.xMin() - die[0],
        "east": die[2] - box.xMax(),
        "south": box.yMin() - die[1],
        "north": die[3] - box.yMax(),
    }
    return min(distances, key=distances.get)


def check_pins(block, settings, report):
    die = box_of(block.getDieArea())
    planned = []
    for side in ("WEST", "EAST", "SOUTH"):
        for index, group in enumerate(tcl_groups(settings[f"PINS_{side}"])):
            planned.append((side.lower(), index, group))
    layer_of = {"west": settings["PIN_LAYER_EDGE"], "east": settings["PIN_LAYER_EDGE"],
                "south": settings["PIN_LAYER_SOUTH"]}
    problems = []
    placed = {"west": [], "east": [], "south": []}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        owners = [(side, index) for side, index, group in planned
                  if any(glob_match(pattern, name) for pattern in group)]
        if not owners:
            problems.append(f"{name} has no planned side")
            continue
        side, index = owners[0]
        if bterm.getFirstPinPlacementStatus() not in PLACED:
            problems.append(f"{name} is not placed")
            continue
        actual = pin_side(bterm, die)
        if actual != side:
            problems.append(f"{name} is on the {actual} edge, planned {side}")
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getName() != layer_of[side]:
                    problems.append(f"{name} is on {box.getTechLayer().getName()}, planned {layer_of[side]}")
        box = bterm.getBBox()
        along = (box.yMin() + box.yMax()) // 2 if side in ("west", "east") else (box.xMin() + box.xMax()) // 2
        placed[side].append((along, index, name))

    # West runs north to south, the other edges in list order
    for side, entries in placed.items():
        if side == "west":
            entries.sort(key=lambda entry: -entry[0])
        else:
            entries.sort(key=lambda entry: entry[0])
        keys = [(index, natural_key(name)) for _, index, name in entries]
        for previous, current, entry in zip(keys, keys[1:], entries[1:]):
            if current < previous:
                problems.append(f"{entry[2]} is out of order on the {side} edge")
                break
    counts = ", ".join(f"{side} {len(entries)}" for side, entries in placed.items())
    report.part("pins", problems, counts)


def check_macros(block, settings, dbu, report):
    core = tuple(int(round(value * dbu)) for value in numbers(settings, "CORE_AREA"))
    grid = block.getTech().getManufacturingGrid()
    quad_channel = float(settings["QUAD_CHANNEL"]) * dbu
    map_channel = float(settings["MAP_CHANNEL"]) * dbu
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    boxes = {inst.getName(): box_of(inst.getBBox()) for inst in macros}
    problems = []
    for inst in macros:
        name = inst.getName()
        box = boxes[name]
        orient = inst.getOrient()
        if orient not in ("R0", "MX"):
            problems.append(f"{name} has orientation {orient}")
            continue
        if inst.getPlacementStatus() not in FIXED:
            problems.append(f"{name} is not fixed")
        if any(value % grid for value in box):
            problems.append(f"{name} is off the {grid / dbu} um grid")
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            problems.append(f"{name} lies outside the core")
        for other, other_box in boxes.items():
            if other < name and overlap(box, other_box):
                problems.append(f"{name} overlaps {other}")

        # The pin edge is the bottom at R0 and the top at MX. It must face
        # open rows at least its own channel deep, never another macro: the
        # map channel for a bank, the quad channel for an accumulator.
        channel = map_channel if "bank" in name else quad_channel
        if orient == "R0":
            facing = (box[0], box[1] - channel + dbu, box[2], box[1])
            edge_open = box[1] - channel + dbu >= core[1]
        else:
            facing = (box[0], box[3], box[2], box[3] + channel - dbu)
            edge_open = box[3] + channel - dbu <= core[3]
        blocked = [other for other, other_box in boxes.items()
                   if other != name and overlap(facing, other_box)]
        if blocked or not edge_open:
            problems.append(f"{name} ({orient}) has its pins against {blocked or 'the core edge'}")
    report.part("macros", problems, f"{len(macros)} macros, R0 or MX, pins facing a channel")


def check_layers(block, settings, report):
    problems = []
    if settings.get("MIN_ROUTING_LAYER") != "Metal2":
        problems.append(f"MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')}, planned Metal2")
    if settings.get("MAX_ROUTING_LAYER") != "TopMetal1":
        problems.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, planned TopMetal1")
    allowed = {settings.get("PIN_LAYER_EDGE"), settings.get("PIN_LAYER_SOUTH")}
    if not allowed <= {"Metal2", "Metal3"}:
        problems.append(f"pin layers {sorted(allowed)}, planned Metal2 and Metal3")
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getName() not in ("Metal2", "Metal3"):
                    problems.append(f"{bterm.getName()} has a pin on {box.getTechLayer().getName()}")
    wired = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        wired += 1
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getName() == "TopMetal2":
                problems.append(f"{net.getName()} is routed on TopMetal2")
                break
    report.part("layers", problems,
                f"signals on {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}, "
                f"{wired} nets wired")


def first_stage(inst):
    """A reset synchronizer's first stage samples a port, through buffers at most."""
    if not inst.getName().startswith("u_clkrst/"):
        return False
    source, _ = trace_back(inst.findITerm("D").getNet())
    return port_of(source) is not None


def check_chains(block, settings, report, allow_unstitched):
    clk_chains = int(settings["SCAN_CHAINS_CLK"])
    axil_chains = int(settings["SCAN_CHAINS_AXIL"])
    roots = ["clk"] * clk_chains + ["axil_clk"] * axil_chains
    problems = []
    seen = set()
    lengths = []
    stitched = 0
    for chain, root in enumerate(roots):
        bterm = block.findBTerm(f"scan_in[{chain}]")
        if bterm is None or block.findBTerm(f"scan_out[{chain}]") is None:
            problems.append(f"chain {chain} has no scan_in or scan_out port")
            continue
        flops, end, where = walk_chain(bterm.getNet(), seen)
        if end == "fork":
            problems.append(f"chain {chain} forks at {where.getName()}")
        elif end == "loop":
            problems.append(f"chain {chain} loops at {where.getName()}")
        seen.update(flop.getName() for flop in flops)
        if not flops:
            continue
        stitched += 1
        if end not in ("fork", "loop", f"scan_out[{chain}]"):
            problems.append(f"chain {chain} does not reach scan_out[{chain}]")
        sources = [trace_back(flop.findITerm("CLK").getNet(), clock=True)[0] for flop in flops]
        clocks = {port_of(source) for source in sources}
        if clocks != {root}:
            problems.append(f"chain {chain} runs on {sorted(map(str, clocks))}, planned {root}")
        if first_stage(flops[-1]):
            problems.append(f"chain {chain} ends on synchronizer stage {flops[-1].getName()}")
        lengths.append(len(flops))
    scan_flops = [inst for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())]
    plain = [inst.getName() for inst in block.getInsts()
             if inst.getMaster().getName().startswith("sg13g2_df")]
    if stitched == 0 and allow_unstitched:
        report.part("chains", [f"{name} has no scan twin" for name in plain],
                    f"not stitched yet, {len(scan_flops)} scan flops")
        return
    if stitched != len(roots):
        problems.append(f"{stitched} chains stitched, planned {len(roots)}")
    missing = [inst.getName() for inst in scan_flops if inst.getName() not in seen]
    problems += [f"{name} is on no chain" for name in missing[:10]]
    problems += [f"{name} has no scan twin" for name in plain[:10]]
    report.part("chains", problems, f"{stitched} chains of {lengths} flops")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--database", required=True)
    parser.add_argument("--stage", choices=STAGES, default="placed")
    parser.add_argument("--only", choices=PARTS, action="append")
    parser.add_argument("--allow-unstitched", action="store_true")
    args = parser.parse_args(script_arguments())

    settings = read_settings(args.config)
    try:
        block = load_block(args.database)
    except (OSError, RuntimeError):
        sys.exit(f"FAIL cannot read {args.database}")
    dbu = block.getDbUnitsPerMicron()
    report = Report()
    parts = args.only or PARTS
    if "utilization" in parts:
        check_utilization(block, settings, dbu, report, args.stage)
    if "keepout" in parts:
        check_keepout(block, settings, dbu, report)
    if "pins" in parts:
        check_pins(block, settings, report)
    if "macros" in parts:
        check_macros(block, settings, dbu, report)
    if "layers" in parts:
        check_layers(block, settings, report)
    if "chains" in parts:
        check_chains(block, settings, report, args.allow_unstitched)
    if report.failed:
        print(f"FLOORPLAN CHECK FAIL: {' '.join(report.failed)}")
        sys.exit(1)
    print("FLOORPLAN CHECK PASS")


if __name__ == "__main__":
    main()
