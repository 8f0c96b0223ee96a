# Boxes of the die, blockages, macros and cells, one per line, for the picture.
# Cells carry the unit that holds them, and macros a short label.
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


db = odb.dbDatabase.create()
odb.read_db(db, os.environ["PICTURE_DATABASE"])
block = db.getChip().getBlock()
with open(os.environ["PICTURE_BOXES"], "w") as boxes:
    die = block.getDieArea()
    boxes.write(f"die - {die.xMin()} {die.yMin()} {die.xMax()} {die.yMax()}\n")
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        boxes.write(f"blockage - {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
    for inst in block.getInsts():
        if inst.getPlacementStatus() not in ("PLACED", "LOCKED", "FIRM", "COVER"):
            continue
        box = inst.getBBox()
        corners = f"{box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}"
        if inst.getMaster().isBlock():
            boxes.write(f"macro {macro_label(inst.getName())} {corners}\n")
        elif not inst.getMaster().isFiller():
            boxes.write(f"cell {unit_of(inst.getName())} {corners}\n")
