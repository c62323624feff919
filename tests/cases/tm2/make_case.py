# TopMetal2 strap pairs for the spacing check

import os
import sys

import odb

# make_case.py OUT.odb GAP_UM
path, gap = sys.argv[1], float(sys.argv[2])
db = odb.dbDatabase.create()
odb.read_lef(db, os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
tech = db.getTech()
chip = odb.dbChip_create(db, tech)
block = odb.dbBlock_create(chip, "tm2_case")
units = block.getDbUnitsPerMicron()
layer = tech.findLayer("TopMetal2")

# two 10 um straps, 200 um long, side by side
for index, name in enumerate(["VDD", "VSS"]):
    net = odb.dbNet_create(block, name)
    net.setSpecial()
    net.setSigType("POWER" if name == "VDD" else "GROUND")
    wire = odb.dbSWire_create(net, "ROUTED")
    bottom = int(index * (10.0 + gap) * units)
    odb.dbSBox_create(wire, layer, 0, bottom, int(200 * units), bottom + int(10 * units), "STRIPE")
odb.write_db(db, path)
print(f"make_case: wrote {path} with a gap of {gap} um")
