# Supply EM and IR at 1.25 times the workload's power, per level
#
# Usage: openroad -python scripts/check_power.py PART_OUT TOP_OUT
#
# PART_OUT and TOP_OUT are the sign-off folders of the two levels. Each holds
# layout/final.odb and, from sign-off's ir check at the workload's power,
# ir/NET.current.csv (every grid segment and via with its current) and
# ir/NET.voltage.csv (every cell supply pin with its voltage).
#
# EM: every wire segment and via of VDD and VSS at each level, with its
# current times FACTOR, must stay within LIMIT of the technology LEF's
# DCCURRENTDENSITY (mA per um of width on routing layers, mA per cut on cut
# layers). A wire's width is that of the grid shape under the segment's
# midpoint; a via's cuts are those of the grid via at its place.
# IR: the worst static drop of each rail, summed over the two levels and
# times FACTOR, must stay within IR_PCT of the supply.
#
# The workload is the bench's peak workload (every slot busy in all four
# partitions). This is a per-level check: the merged grid of the top and all
# four partitions, with the partitions' currents at their own cells, is not
# modelled here.

import csv
import math
import os
import re
import sys

import odb

FACTOR = 1.25
LIMIT = 0.6
IR_PCT = 2.0
SUPPLY_V = 1.2
NETS = ("VDD", "VSS")
BIN_UM = 50.0
MISS_LIMIT = 0.001
STUB_UM = 3.78
MISSED = {}
SAMPLES = {}
TECH_LEF = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/lef/sg13g2_tech.lef")


def stop(message):
    print(f"check_power: FAIL, {message}")
    sys.stdout.flush()
    os._exit(1)


def dc_limits(path):
    """Layer name to DCCURRENTDENSITY AVERAGE from the technology LEF."""
    if not os.path.exists(path):
        stop(f"{path} does not exist")
    limits = {}
    layer = None
    for line in open(path):
        match = re.match(r"\s*LAYER\s+(\S+)", line)
        if match:
            layer = match.group(1)
            continue
        match = re.match(r"\s*END\s+(\S+)", line)
        if match and match.group(1) == layer:
            layer = None
            continue
        match = re.search(r"DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)", line)
        if layer and match:
            limits[layer] = float(match.group(1))
    if not limits:
        stop(f"no DCCURRENTDENSITY in {path}")
    return limits


def macro_boxes(block):
    """Boxes of the placed macros, whose own supply shapes the IR model
    includes; their EM belongs to the macro's own view or level."""
    boxes = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return boxes


def inside(boxes, x, y):
    return any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes)


class Shapes:
    """The grid's wires and vias of one net, binned for lookup by point."""

    def __init__(self, block, net_name):
        net = block.findNet(net_name)
        if net is None:
            stop(f"net {net_name} is not in the database")
        self.dbu = block.getDbUnitsPerMicron()
        self.wires = {}
        self.vias = {}
        count = 0
        for swire in net.getSWires():
            for box in swire.getWires():
                count += 1
                if box.isVia():
                    cuts = {}
                    via = box.getTechVia() or box.getBlockVia()
                    if via is None:
                        stop(f"a via of {net_name} has no definition")
                    for via_box in via.getBoxes():
                        layer = via_box.getTechLayer()
                        if layer is not None and layer.getType() == "CUT":
                            cuts[layer.getName()] = cuts.get(layer.getName(), 0) + 1
                    area = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                    for cut, number in cuts.items():
                        self._add(self.vias, cut, area, number)
                else:
                    width = min(box.getDX(), box.getDY()) / self.dbu
                    self._add(self.wires, box.getTechLayer().getName(),
                              (box.xMin(), box.yMin(), box.xMax(), box.yMax()), width)
        if not count:
            stop(f"net {net_name} has no grid shapes")

    def _add(self, table, layer, area, value):
        step = BIN_UM * self.dbu
        bins = table.setdefault(layer, {})
        for i in range(int(area[0] // step), int(area[2] // step) + 1):
            for j in range(int(area[1] // step), int(area[3] // step) + 1):
                bins.setdefault((i, j), []).append((area, value))

    def find(self, table, layer, x_um, y_um):
        """Largest value among the shapes on the layer that hold the point."""
        x, y = x_um * self.dbu, y_um * self.dbu
        step = BIN_UM * self.dbu
        best = None
        slack = 2
        for area, value in table.get(layer, {}).get((int(x // step), int(y // step)), []):
            if area[0] - slack <= x <= area[2] + slack and area[1] - slack <= y <= area[3] + slack:
                best = value if best is None else max(best, value)
        return best


def cut_between(tech, lower, upper):
    """The cut layer between two routing layers."""
    layers = [tech.findLayer(name) for name in (lower, upper)]
    if None in layers:
        return None
    low, high = sorted(layers, key=lambda layer: layer.getRoutingLevel())
    above = low.getUpperLayer()
    if above is not None and above.getType() == "CUT" and above.getUpperLayer() is not None \
            and above.getUpperLayer().getName() == high.getName():
        return above.getName()
    return None


def check_level(label, folder, limits):
    """EM on every segment and via, and the worst drop of each rail."""
    odb_path = os.path.join(folder, "layout", "final.odb")
    if not os.path.exists(odb_path):
        stop(f"{odb_path} does not exist")
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    tech = db.getTech()
    failures = 0
    drops = {}
    for net in NETS:
        current_path = os.path.join(folder, "ir", f"{net}.current.csv")
        voltage_path = os.path.join(folder, "ir", f"{net}.voltage.csv")
        for path in (current_path, voltage_path):
            if not os.path.exists(path):
                stop(f"{path} does not exist")
        shapes = Shapes(block, net)
        macros = macro_boxes(block)
        in_macros = 0
        stubs = 0
        worst_wire = (0.0, None)
        worst_via = (0.0, None)
        segments = 0
        missing = 0
        with open(current_path) as stream:
            rows = csv.reader(stream)
            header = next(rows, [])
            if len(header) != 7 or "Current" not in header[6]:
                stop(f"{current_path} has an unknown header: {header}")
            for row in rows:
                if len(row) != 7:
                    stop(f"{current_path}: unreadable line {row}")
                layer0, x0, y0, layer1, x1, y1, current = row
                x0, y0, x1, y1 = float(x0), float(y0), float(x1), float(y1)
                milliamps = abs(float(current)) * 1e3 * FACTOR
                segments += 1
                if layer0 == layer1:
                    width = shapes.find(shapes.wires, layer0, (x0 + x1) / 2, (y0 + y1) / 2)
                    if width is None and inside(macros, (x0 + x1) / 2 * shapes.dbu, (y0 + y1) / 2 * shapes.dbu):
                        in_macros += 1
                        continue
                    if width is None and layer0 == "Metal1" and abs(x1 - x0) + abs(y1 - y0) <= STUB_UM:
                        # a cell's own supply pin, from the pin to its rail
                        stubs += 1
                        continue
                    if width is None or layer0 not in limits:
                        missing += 1
                        MISSED[(label, net, layer0, "wire")] = MISSED.get((label, net, layer0, "wire"), 0) + 1
                        SAMPLES.setdefault((label, net, layer0, "wire"), (x0, y0, x1, y1))
                        continue
                    ratio = milliamps / (width * limits[layer0])
                    if ratio > worst_wire[0]:
                        worst_wire = (ratio, f"{layer0} at ({x0:.2f}, {y0:.2f}), {width:.2f} um, {milliamps:.3f} mA")
                else:
                    cut = cut_between(tech, layer0, layer1)
                    # the model puts a via's two nodes where its layers meet
                    # their wires, so the via is sought at both and between
                    cuts = None
                    for x, y in ((x0, y0), (x1, y1), (x0, y1), (x1, y0), ((x0 + x1) / 2, (y0 + y1) / 2)):
                        if cut and cuts is None:
                            cuts = shapes.find(shapes.vias, cut, x, y)
                    if cuts is None and inside(macros, x0 * shapes.dbu, y0 * shapes.dbu):
                        in_macros += 1
                        continue
                    if cuts is None or cut not in limits:
                        missing += 1
                        MISSED[(label, net, f"{layer0}-{layer1}", "via")] = MISSED.get((label, net, f"{layer0}-{layer1}", "via"), 0) + 1
                        SAMPLES.setdefault((label, net, f"{layer0}-{layer1}", "via"), (x0, y0, x1, y1))
                        continue
                    ratio = milliamps / (cuts * limits[cut])
                    if ratio > worst_via[0]:
                        worst_via = (ratio, f"{cut} at ({x0:.2f}, {y0:.2f}), {cuts} cuts, {milliamps:.3f} mA")
                if ratio > LIMIT:
                    failures += 1
        if not segments:
            stop(f"{current_path} lists no segment")
        print(f"check_power: {label} {net}: {segments} segments, worst wire {100 * worst_wire[0]:.1f}% "
              f"({worst_wire[1]}), worst via {100 * worst_via[0]:.1f}% ({worst_via[1]}) of the DC limit "
              f"at {FACTOR} times the workload")
        if stubs:
            print(f"check_power: {label} {net}: {stubs} Metal1 segments of up to {STUB_UM} um are cells' own pins, not judged")
        if in_macros:
            print(f"check_power: {label} {net}: {in_macros} segments lie on the macros' own supply shapes, left to their own views")
        if missing > MISS_LIMIT * segments:
            print(f"check_power: {label} {net}: {missing} segments found no grid shape")
            failures += 1
        elif missing:
            print(f"check_power: {label} {net}: {missing} segments found no grid shape (under {100 * MISS_LIMIT}%)")

        # worst drop of the rail at the workload's power
        worst = None
        with open(voltage_path) as stream:
            rows = csv.DictReader(stream)
            if "Voltage" not in (rows.fieldnames or []):
                stop(f"{voltage_path} has no Voltage column")
            for row in rows:
                volts = float(row["Voltage"])
                drop = SUPPLY_V - volts if net == "VDD" else volts
                worst = drop if worst is None else max(worst, drop)
        if worst is None:
            stop(f"{voltage_path} lists no pin")
        drops[net] = worst
        print(f"check_power: {label} {net}: worst drop {1e3 * worst:.2f} mV at the workload's power")
    return failures, drops


def main():
    if len(sys.argv) != 3:
        print("usage: openroad -python scripts/check_power.py PART_OUT TOP_OUT")
        return 2
    limits = dc_limits(os.environ.get("TECH_LEF", TECH_LEF))
    total_failures = 0
    level_drops = []
    for label, folder in (("partition", sys.argv[1]), ("top", sys.argv[2])):
        failures, drops = check_level(label, folder, limits)
        total_failures += failures
        level_drops.append(drops)
    for net in NETS:
        drop = FACTOR * sum(drops[net] for drops in level_drops)
        percent = 100 * drop / SUPPLY_V
        print(f"check_power: {net}: {1e3 * drop:.2f} mV over both levels at {FACTOR} times the workload, "
              f"{percent:.2f}% of {SUPPLY_V} V (limit {IR_PCT}%)")
        if percent > IR_PCT:
            total_failures += 1
    for key, count in sorted(MISSED.items()):
        print(f"check_power: no grid shape for {count} segments: {' '.join(key)}, as at {SAMPLES[key]}")
    if total_failures:
        print(f"check_power: FAIL, {total_failures} findings")
        return 1
    print(f"check_power: PASS, EM within {100 * LIMIT:.0f}% of the DC limit and IR within {IR_PCT}% at {FACTOR} times the workload")
    return 0


status = main()
sys.stdout.flush()
os._exit(status)
