# Two-partition grid for the merged-grid check

import os
import sys

import odb

# make_case.py OUT CASE, with CASE one of good, hot, narrow, island, unpowered, untapped
out, case = sys.argv[1], sys.argv[2]
if case not in ("good", "hot", "narrow", "island", "unpowered", "untapped"):
    print(f"make_case: unknown case {case}")
    sys.stdout.flush()
    os._exit(2)
PLATFORM = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef")
ROW_UM = 3.78
CELL_W = 30e-6 * (10 if case == "hot" else 1)
UNITS = 1000


def um(value):
    return int(round(value * UNITS))


def new_db(name):
    db = odb.dbDatabase.create()
    odb.read_lef(db, f"{PLATFORM}/sg13g2_tech.lef")
    odb.read_lef(db, f"{PLATFORM}/sg13g2_stdcell.lef")
    tech = db.getTech()
    chip = odb.dbChip_create(db, tech)
    block = odb.dbBlock_create(chip, name)
    nets = {}
    for net_name in ("VDD", "VSS"):
        net = odb.dbNet_create(block, net_name)
        net.setSpecial()
        net.setSigType("POWER" if net_name == "VDD" else "GROUND")
        nets[net_name] = (net, odb.dbSWire_create(net, "ROUTED"))
    return db, tech, block, nets


def make_via(block, tech, name, cut, below, above, columns, rows, pitch, cut_um, width_um, height_um):
    """A via of a columns by rows cut array and its two metal plates."""
    via = odb.dbVia_create(block, name)
    for layer in (below, above):
        odb.dbBox_create(via, tech.findLayer(layer), -um(width_um / 2), -um(height_um / 2), um(width_um / 2), um(height_um / 2))
    for column in range(columns):
        for row in range(rows):
            x = (column - (columns - 1) / 2) * pitch
            y = (row - (rows - 1) / 2) * pitch
            odb.dbBox_create(via, tech.findLayer(cut), um(x - cut_um / 2), um(y - cut_um / 2), um(x + cut_um / 2), um(y + cut_um / 2))
    return via


def strap(tech, wire, layer, x0, y0, x1, y1):
    odb.dbSBox_create(wire, tech.findLayer(layer), um(x0), um(y0), um(x1), um(y1), "STRIPE")


def place_via(wire, via, x, y):
    odb.dbSBox_create(wire, via, um(x), um(y), "STRIPE")


def stack_vias(block, tech):
    """Metal1 to Metal4 and Metal4 to Metal5 vias of two and four cuts."""
    stack = []
    for level in (1, 2, 3):
        stack.append(make_via(block, tech, f"stack{level}", f"Via{level}", f"Metal{level}", f"Metal{level + 1}",
                              2, 1, 0.6, 0.19, 1.2, 0.44))
    return stack


def rows_of_cells(block, master, nets, rows, columns, prefix, power):
    """Inverters in each row, flipped on odd rows, with both supply pins joined."""
    for row in rows:
        for column, x in enumerate(columns):
            inst = odb.dbInst_create(block, master, f"{prefix}_{row}_{column}")
            if row % 2:
                inst.setOrient("MX")
                inst.setOrigin(um(x), um((row + 1) * ROW_UM))
            else:
                inst.setOrigin(um(x), um(row * ROW_UM))
            inst.setPlacementStatus("PLACED")
            for net_name, (net, _) in nets.items():
                inst.findITerm(net_name).connect(net)
            power.append(inst.getName())


def write_power(path, names, blocks):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as stream:
        stream.write("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n")
        for name in names:
            stream.write(f"{name}\tsg13g2_inv_1\t{CELL_W}\t0.0\t0.0\t{CELL_W}\n")
        for name in blocks:
            stream.write(f"{name}\tgrid_part\t0.0\t0.0\t0.0\t0.0\n")


# Partition: Metal1 rails, Metal4 straps, Metal5 straps
db, tech, part, nets = new_db("grid_part")
part.setDieArea(odb.Rect(0, 0, um(60), um(60)))
stack = stack_vias(part, tech)
via4 = make_via(part, tech, "via4", "Via4", "Metal4", "Metal5", 2, 2, 0.6, 0.19, 2.0, 3.0)
metal4 = {"VDD": (15, 45), "VSS": (22, 52)}
metal5 = {"VDD": (10, 40), "VSS": (18, 48)}
for row in range(1, 15):
    net_name = "VDD" if row % 2 else "VSS"
    _, wire = nets[net_name]
    y = row * ROW_UM
    odb.dbSBox_create(wire, tech.findLayer("Metal1"), um(2), um(y - 0.22), um(58), um(y + 0.22), "FOLLOWPIN")
    for x in metal4[net_name]:
        for via in stack:
            place_via(wire, via, x, y)
for net_name, (_, wire) in nets.items():
    half = 0.05 if case == "narrow" else 1.0
    for x in metal4[net_name]:
        strap(tech, wire, "Metal4", x - half, 2, x + half, 58)
    for y in metal5[net_name]:
        strap(tech, wire, "Metal5", 2, y - 1.5, 58, y + 1.5)
        for x in metal4[net_name]:
            place_via(wire, via4, x, y)

# Partition cells, one left out of the power report when asked
inverter = db.findMaster("sg13g2_inv_1")
part_cells = []
rows_of_cells(part, inverter, nets, (2, 3, 8, 11), (4.8, 9.6, 27.36, 32.64, 37.92, 55.2), "cell", part_cells)
os.makedirs(f"{out}/part/layout", exist_ok=True)
odb.write_db(db, f"{out}/part/layout/final.odb")
write_power(f"{out}/part/power/instances.tsv", part_cells[1:] if case == "unpowered" else part_cells, [])

# Top: the partition upright and flipped, TopMetal1 straps joined to its
# Metal5 straps, TopMetal2 straps across, and taps at both edges
db, tech, top, nets = new_db("grid_top")
top.setDieArea(odb.Rect(0, 0, um(120), um(160)))
library = odb.dbLib_create(db, "grid_blocks", tech, "/")
block_master = odb.dbMaster_create(library, "grid_part")
block_master.setWidth(um(60))
block_master.setHeight(um(60))
block_master.setType("BLOCK")
block_master.setFrozen()
placements = {"u_part0": ("R0", 20, 90), "u_part1": ("MX", 20, 70)}
for name, (orient, x, y) in placements.items():
    inst = odb.dbInst_create(top, block_master, name)
    inst.setOrient(orient)
    inst.setOrigin(um(x), um(y))
    inst.setPlacementStatus("FIRM")
stack = stack_vias(top, tech)
via4 = make_via(top, tech, "via4", "Via4", "Metal4", "Metal5", 2, 1, 0.6, 0.19, 1.2, 0.44)
joint = make_via(top, tech, "joint", "TopVia1", "Metal5", "TopMetal1", 3, 2, 0.84, 0.42, 4.0, 3.0)
rail_joint = make_via(top, tech, "rail_joint", "TopVia1", "Metal5", "TopMetal1", 2, 1, 0.84, 0.42, 2.0, 0.62)
crossing = make_via(top, tech, "crossing", "TopVia2", "TopMetal1", "TopMetal2", 2, 2, 1.96, 0.9, 4.0, 4.0)
topmetal1 = {"VDD": (35, 65, 98), "VSS": (42, 72, 105)}
topmetal2 = {"VDD": 76, "VSS": 84}
joints = {"VDD": (100, 130, 60, 30), "VSS": (108, 138, 52, 22)}
for net_name, (net, wire) in nets.items():
    port = odb.dbBTerm_create(net, net_name)
    for x in topmetal1[net_name]:
        strap(tech, wire, "TopMetal1", x - 2, 0, x + 2, 160)
        place_via(wire, crossing, x, topmetal2[net_name])
        for y in (2, 158):
            strap(tech, wire, "TopMetal2", x - 2, y - 2, x + 2, y + 2)
            place_via(wire, crossing, x, y)
            pin = odb.dbBPin_create(port)
            odb.dbBox_create(pin, tech.findLayer("TopMetal2"), um(x - 2), um(y - 2), um(x + 2), um(y + 2))
            pin.setPlacementStatus("FIRM")
    strap(tech, wire, "TopMetal2", 5, topmetal2[net_name] - 2, 115, topmetal2[net_name] + 2)
    for x in topmetal1[net_name][:2]:
        for y in joints[net_name]:
            if case == "island" and y < 80:
                continue
            place_via(wire, joint, x, y)

# Top rails east of the partitions, stacked up to TopMetal1
for row in (30, 31, 32):
    net_name = "VDD" if row % 2 else "VSS"
    _, wire = nets[net_name]
    y = row * ROW_UM
    odb.dbSBox_create(wire, tech.findLayer("Metal1"), um(88), um(y - 0.22), um(118), um(y + 0.22), "FOLLOWPIN")
    x = topmetal1[net_name][-1]
    for via in stack + [via4, rail_joint]:
        place_via(wire, via, x, y)
top_cells = []
rows_of_cells(top, inverter, nets, (30, 31), (89.76, 92.64, 108.96, 112.8), "top_cell", top_cells)
os.makedirs(f"{out}/top/layout", exist_ok=True)
odb.write_db(db, f"{out}/top/layout/final.odb")
write_power(f"{out}/top/power/instances.tsv", top_cells, placements)

# Taps as sign-off's configuration gives them, one short when asked
with open(f"{out}/sources.toml", "w") as stream:
    stream.write("[power]\n")
    for net_name in ("VDD", "VSS"):
        taps = [f'["TopMetal2", {x}, {y}]' for x in topmetal1[net_name] for y in (2, 158)]
        if case == "untapped" and net_name == "VDD":
            taps = taps[:-1]
        stream.write(f"sources.{net_name} = [{', '.join(taps)}]\n")
print(f"make_case: wrote the {case} case in {out}")
sys.stdout.flush()
os._exit(0)
