import json
import pathlib
import subprocess
import textwrap

ROOT = pathlib.Path(__file__).resolve().parents[1]
PLACED = ROOT / "build/flow/results/ihp-sg13g2/westerly_trs/base/3_3_place_gp.odb"

EDIT_START = """
    import sys
    import odb
    source, target = sys.argv[-2:]
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
"""


def openroad_python(script, *arguments, timeout=600):
    return subprocess.run(
        ["openroad", "-python", "-no_splash", "-exit", str(script), "--", *map(str, arguments)],
        cwd=ROOT, capture_output=True, text=True, timeout=timeout)


def edit_database(source, target, *steps):
    """Write a copy of a database after the given odb steps, which see db, block and dbu."""
    editor = target.with_suffix(".py")
    text = "".join(textwrap.dedent(step) for step in (EDIT_START,) + steps)
    editor.write_text(text + "\nodb.write_db(db, target)\n")
    made = openroad_python(editor, source, target)
    assert made.returncode == 0 and target.exists(), made.stdout + made.stderr
    return target


# Each scan chain from its scan_in port, as [flop, clock net] pairs, with every
# instance and its place in um.
CHAIN_WALK = """
import json
import sys

import odb

sys.path.insert(0, sys.argv[-3])
from net_trace import walk_chain

source, target = sys.argv[-2:]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
chains = []
seen = set()
while block.findBTerm(f"scan_in[{len(chains)}]") is not None:
    flops, end, _ = walk_chain(block.findBTerm(f"scan_in[{len(chains)}]").getNet(), seen)
    seen.update(flop.getName() for flop in flops)
    clocks = [flop.findITerm("CLK").getNet() for flop in flops]
    chains.append({"end": end, "flops": [[flop.getName(), "" if clock is None else clock.getName()]
                                         for flop, clock in zip(flops, clocks)]})
places = {inst.getName(): [value / 1000 for value in inst.getLocation()] for inst in block.getInsts()}
json.dump({"chains": chains, "insts": [inst.getName() for inst in block.getInsts()], "places": places},
          open(target, "w"))
"""


def walk_chains(folder, database, target):
    walker = folder / "walk_chains.py"
    walker.write_text(CHAIN_WALK)
    done = openroad_python(walker, ROOT / "scripts", database, target)
    assert done.returncode == 0, done.stdout + done.stderr
    return json.loads(target.read_text())


# Start of a script that builds a small block of kit cells from a spec file
BLOCK_START = """
import json
import os
import sys

import odb

spec_path, target = sys.argv[-2:]
spec = json.load(open(spec_path))
lef = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lef")
db = odb.dbDatabase.create()
odb.read_lef(db, os.path.join(lef, "sg13g2_tech.lef"))
odb.read_lef(db, os.path.join(lef, "sg13g2_stdcell.lef"))
chip = odb.dbChip_create(db, db.getTech())
block = odb.dbBlock_create(chip, "small")
"""
