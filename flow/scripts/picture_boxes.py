# Boxes of the die, blockages, macros and cells, one per line, for the picture.
# Cells carry the unit that holds them, and macros a short label. With
# PICTURE_CLOCK set, the cells give way to the clock nets above the leaves,
# one line from the driver to each load, classed by the level of the tree.
import os
import re

import odb

UNITS = [
    (r"^g_lane\[(\d)\]\.g_set\[\d\]\.u_acc/", "acc{}"),
    (r"^g_lane\[(\d)\]\.u_lane/", "lane{}"),
    (r"^u_seq/", "seq"),
    (r"^g_bank\[\d\]\.u_bank/", "seq"),
    (r"^u_dma/", "dma"),
    (r"^u_readout/", "readout"),
    (r"^u_(regs|frame|clkrst)/", "control"),
]


def unit_of(name):
    name = name.replace("\\", "")
    for pattern, unit in UNITS:
        match = re.match(pattern, name)
        if match:
            return unit.format(*match.groups())
    return "other"


def macro_label(name):
    name = name.replace("\\", "")
    match = re.match(r"^g_bank\[(\d)\]", name)
    if match:
        return f"bank{match.group(1)}"
    match = re.match(r"^g_lane\[(\d)\]\.g_set\[(\d)\]\.u_acc/u_(p|d)/", name)
    if match:
        lane, buffer_set, sum_name = match.groups()
        return f"L{lane}S{buffer_set}{sum_name.upper()}"
    return "sram"


# The level of a clock net by the cell that drives it and the net's name
def clock_level(net_name, driver):
    if net_name.startswith("clock_local_"):
        fanout_sinks = any(iterm.getInst().getMaster().isSequential() or iterm.getInst().getMaster().isBlock()
                           for iterm in driver.getFirstOutput().getNet().getITerms() if iterm.isInputSignal())
        return "leaf" if fanout_sinks else "local"
    if "_tap_net_" in net_name:
        return "tap"
    return "distribution"


db = odb.dbDatabase.create()
odb.read_db(db, os.environ["PICTURE_DATABASE"])
block = db.getChip().getBlock()
with open(os.environ["PICTURE_BOXES"], "w") as boxes:
    die = block.getDieArea()
    boxes.write(f"die - {die.xMin()} {die.yMin()} {die.xMax()} {die.yMax()}\n")
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        boxes.write(f"blockage - {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
    clock = bool(os.environ.get("PICTURE_CLOCK"))
    for inst in block.getInsts():
        if inst.getPlacementStatus() not in ("PLACED", "LOCKED", "FIRM", "COVER"):
            continue
        box = inst.getBBox()
        corners = f"{box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}"
        if inst.getMaster().isBlock():
            boxes.write(f"macro {macro_label(inst.getName())} {corners}\n")
        elif not inst.getMaster().isFiller() and not clock:
            boxes.write(f"cell {unit_of(inst.getName())} {corners}\n")
    if clock:
        for net in block.getNets():
            driver = net.getFirstOutput()
            if net.getSigType() != "CLOCK" or driver is None:
                continue
            level = clock_level(net.getName(), driver.getInst())
            if level == "leaf":
                continue
            start = driver.getInst().getLocation()
            for iterm in net.getITerms():
                if iterm.isInputSignal():
                    end = iterm.getInst().getLocation()
                    boxes.write(f"line {level} {start[0]} {start[1]} {end[0]} {end[1]}\n")
