# Boxes of the die, blockages, macros and cells, one per line, for the picture.
import os

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["PICTURE_DATABASE"])
block = db.getChip().getBlock()
with open(os.environ["PICTURE_BOXES"], "w") as boxes:
    die = block.getDieArea()
    boxes.write(f"die {die.xMin()} {die.yMin()} {die.xMax()} {die.yMax()}\n")
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        boxes.write(f"blockage {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
    for inst in block.getInsts():
        if inst.getPlacementStatus() not in ("PLACED", "LOCKED", "FIRM", "COVER"):
            continue
        kind = "macro" if inst.getMaster().isBlock() else "cell"
        box = inst.getBBox()
        boxes.write(f"{kind} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
