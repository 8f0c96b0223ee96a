# The route ECO names its tree buffer copies by a fixed prefix and a count,
# so a second round would create names that the first round took. The first
# round's copies and their nets are renamed before the second round reads
# the database. Nothing else changes.
import re
import sys

import odb

source, target = [argument for argument in sys.argv[1:] if argument != "--"]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
pattern = re.compile(r"^route_eco_(\w*clock)_(net_)?(\d+)$")
renamed = 0
for item in list(block.getInsts()) + list(block.getNets()):
    match = pattern.match(item.getName())
    if match:
        item.rename("route_eco_first_" + item.getName()[len("route_eco_"):])
        renamed += 1
odb.write_db(database, target)
print(f"route_eco_names: {renamed} tree buffer copies and nets of the first round renamed")
