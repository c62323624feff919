# Hot spot against the monitor keep-out

import os
import sys

import numpy
import odb

# Power estimate
# With sign-off's power runs given (power/instances.tsv of the top's run and
# of the partition's run), each instance takes its own workload power, and a
# partition's instances are copied into each of the four partitions. Without
# them each instance gets a share of its level's estimated power in
# proportion to its cell area, with a register counted at twice its area for
# its clock load, split as the plan's estimate of about 400 mW, nearly all of
# it in the partitions.
PARTITION_MW = 85.0
TOP_LOGIC_MW = 40.0
SRAM_MW = 20.0 / 12
UNMATCHED_LIMIT = 0.02


def read_power(path):
    """Instance name to total watts, from a sign-off power/instances.tsv."""
    power = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if "instance" not in header or "total_w" not in header:
            print(f"hotspot: FAIL, {path} has no instance and total_w columns: {header}")
            sys.stdout.flush()
            os._exit(1)
        name_at, total_at = header.index("instance"), header.index("total_w")
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            power[fields[name_at]] = float(fields[total_at])
    if not power:
        print(f"hotspot: FAIL, {path} lists no instance")
        sys.stdout.flush()
        os._exit(1)
    return power


def lookup(power, inst, label):
    """An instance's workload power in mW, counting the misses."""
    name = inst.getName()
    for key in (name, name.replace("/", "."), name.replace("\\", "")):
        if key in power:
            return power[key] * 1e3
    lookup.misses[label] = lookup.misses.get(label, 0) + 1
    return 0.0


lookup.misses = {}

BIN_UM = 10.0
SIGMA_UM = 500.0
LIMIT_UM = 150.0
FILL_BAND_UM = 75.0


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    return block, block.getDbUnitsPerMicron()


def weight(inst):
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight()
    sequential = any(term.getName() == "CLK" for term in master.getMTerms())
    return area * (2.0 if sequential else 1.0)


def cells(block):
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isFiller() or master.getName().startswith("sg13g2_tie"):
            continue
        if inst.getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "FIXED"):
            continue
        yield inst


def spread(grid, x1, y1, x2, y2, power):
    # Spread power evenly over the bins a box covers
    i1, i2 = int(x1 // BIN_UM), max(int(x1 // BIN_UM) + 1, int(numpy.ceil(x2 / BIN_UM)))
    j1, j2 = int(y1 // BIN_UM), max(int(y1 // BIN_UM) + 1, int(numpy.ceil(y2 / BIN_UM)))
    i2, j2 = min(i2, grid.shape[0]), min(j2, grid.shape[1])
    grid[i1:i2, j1:j2] += power / ((i2 - i1) * (j2 - j1))


def gaussian(grid):
    # Convolve rows and columns with zero beyond the die; the kernel can be
    # longer than the die, so the full result is cut back to the die
    reach = int(3 * SIGMA_UM / BIN_UM)
    offsets = numpy.arange(-reach, reach + 1) * BIN_UM
    kernel = numpy.exp(-0.5 * (offsets / SIGMA_UM) ** 2)
    kernel /= kernel.sum()

    def smooth(line):
        return numpy.convolve(line, kernel, mode="full")[reach:reach + len(line)]

    return numpy.apply_along_axis(smooth, 1, numpy.apply_along_axis(smooth, 0, grid))


def main():
    args = [arg for arg in sys.argv[1:] if not arg.startswith("--")]
    options = dict(arg[2:].split("=", 1) for arg in sys.argv[1:] if arg.startswith("--") and "=" in arg)
    if not args or set(options) - {"top-power", "part-power"} or set(options) == {"top-power"}:
        print("usage: openroad -python scripts/hotspot.py TOP.odb [PARTITION.odb] [[--top-power=TSV] --part-power=TSV]")
        return 2
    # A partition's workload power may come before the top's, which is then
    # estimated from its cells' area
    top_power = read_power(options["top-power"]) if "top-power" in options else None
    part_power = read_power(options["part-power"]) if "part-power" in options else None
    if part_power is not None and len(args) < 2:
        print("hotspot: FAIL, partition power needs the partition's database")
        return 1
    top, dbu = load(args[0])
    partition_path = args[1] if len(args) > 1 else None
    die = top.getDieArea()
    shape = (int(numpy.ceil(die.xMax() / dbu / BIN_UM)), int(numpy.ceil(die.yMax() / dbu / BIN_UM)))
    grid = numpy.zeros(shape)
    print(f"hotspot: {args[0]}, die {die.xMax() / dbu:.1f} x {die.yMax() / dbu:.1f} um, {BIN_UM:.0f} um bins")

    # Top logic and SRAMs
    logic = list(cells(top))
    total = sum(weight(inst) for inst in logic)
    logic_mw = 0.0
    for inst in logic:
        box = inst.getBBox()
        share = lookup(top_power, inst, "top") if top_power else TOP_LOGIC_MW * weight(inst) / total
        logic_mw += share
        spread(grid, box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu, share)
    print(f"hotspot: {len(logic)} top cells give {logic_mw:.1f} mW ({'workload' if top_power else 'area estimate'})")
    partitions = []
    sram_mw = 0.0
    for inst in top.getInsts():
        name = inst.getMaster().getName()
        box = inst.getBBox()
        if name.startswith("RM_IHPSG13"):
            share = lookup(top_power, inst, "SRAM") if top_power else SRAM_MW
            sram_mw += share
            spread(grid, box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu, share)
        elif name == "fpe_part":
            partitions.append(inst)
    print(f"hotspot: SRAMs give {sram_mw:.1f} mW")

    # Partitions, from their own placement where it exists
    inner = None
    if partition_path:
        part_block, part_dbu = load(partition_path)
        part_die = part_block.getDieArea()
        part_size = (part_die.xMax() / part_dbu, part_die.yMax() / part_dbu)
        if part_power:
            inner = [(inst.getBBox(), lookup(part_power, inst, "partition")) for inst in cells(part_block)]
            part_mw = sum(share for _, share in inner)
            print(f"hotspot: {len(inner)} partition cells from {partition_path} give {part_mw:.1f} mW each (workload)")
        else:
            inner = [(inst.getBBox(), weight(inst)) for inst in cells(part_block)]
            part_mw = PARTITION_MW
            print(f"hotspot: {len(inner)} partition cells from {partition_path} ({part_size[0]:.0f} um) share {PARTITION_MW:.0f} mW each")
        inner_total = sum(share for _, share in inner)
    else:
        print(f"hotspot: no partition placement given, {PARTITION_MW:.0f} mW spread evenly over each partition")
    for inst in partitions:
        box = inst.getBBox()
        x0, y0, x1, y1 = box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu
        if inner is None:
            spread(grid, x0, y0, x1, y1, PARTITION_MW)
            continue
        # Scale the partition's own placement onto its footprint here, which
        # differs while the top still uses a placeholder of another size
        scale_x = (x1 - x0) / part_size[0]
        scale_y = (y1 - y0) / part_size[1]
        # MX mirrors about the x axis and MY about the y axis; R180 does both
        orient = inst.getOrient()
        if orient not in ("R0", "MX", "MY", "R180"):
            print(f"hotspot: FAIL, {inst.getName()} is placed {orient}, which the map does not read")
            return 1
        for cell, share in inner:
            cx1 = (cell.xMin() - part_die.xMin()) / part_dbu * scale_x
            cx2 = (cell.xMax() - part_die.xMin()) / part_dbu * scale_x
            cy1 = (cell.yMin() - part_die.yMin()) / part_dbu * scale_y
            cy2 = (cell.yMax() - part_die.yMin()) / part_dbu * scale_y
            if orient in ("MY", "R180"):
                cx1, cx2 = (x1 - x0) - cx2, (x1 - x0) - cx1
            if orient in ("MX", "R180"):
                cy1, cy2 = (y1 - y0) - cy2, (y1 - y0) - cy1
            spread(grid, x0 + cx1, y0 + cy1, x0 + cx2, y0 + cy2, part_mw * share / inner_total)

    # Fail when the power files name too few of the placed instances
    for label, counted in (("top", len(logic)), ("partition", len(inner) if inner else 0)):
        misses = lookup.misses.get(label, 0)
        if counted and misses:
            print(f"hotspot: {misses} of {counted} {label} cells have no workload power")
            if misses > UNMATCHED_LIMIT * counted:
                print(f"hotspot: FAIL, over {100 * UNMATCHED_LIMIT:.0f}% of the {label} cells are missing from the power file")
                return 1

    # Find the keep-out from its TopMetal2 obstruction
    keepout = None
    for obstruction in top.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer().getName() == "TopMetal2":
            keepout = [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]
    if keepout is None:
        print("hotspot: FAIL, no keep-out obstruction on TopMetal2")
        return 1
    centre = ((keepout[0] + keepout[2]) / 2, (keepout[1] + keepout[3]) / 2)

    # Fill the keep-out with the mean density of a band around it
    centres_x = (numpy.arange(shape[0]) + 0.5) * BIN_UM
    centres_y = (numpy.arange(shape[1]) + 0.5) * BIN_UM
    inside_x = (centres_x > keepout[0]) & (centres_x < keepout[2])
    inside_y = (centres_y > keepout[1]) & (centres_y < keepout[3])
    band_x = (centres_x > keepout[0] - FILL_BAND_UM) & (centres_x < keepout[2] + FILL_BAND_UM)
    band_y = (centres_y > keepout[1] - FILL_BAND_UM) & (centres_y < keepout[3] + FILL_BAND_UM)
    inside = numpy.outer(inside_x, inside_y)
    band = numpy.outer(band_x, band_y) & ~inside
    grid[inside] = grid[band].mean()
    print(f"hotspot: keep-out {keepout}, filled at {grid[band].mean() / BIN_UM ** 2 * 1e6:.1f} mW/mm2")

    # Smooth and find the peak
    smooth = gaussian(grid)
    peak_i, peak_j = numpy.unravel_index(numpy.argmax(smooth), smooth.shape)
    peak = (centres_x[peak_i], centres_y[peak_j])
    distance = float(numpy.hypot(peak[0] - centre[0], peak[1] - centre[1]))
    ratio = smooth[int(centre[0] // BIN_UM), int(centre[1] // BIN_UM)] / smooth[peak_i, peak_j]
    print(f"hotspot: total {grid.sum():.0f} mW, peak at ({peak[0]:.0f}, {peak[1]:.0f}) um")
    edge = float(numpy.hypot(max(keepout[0] - peak[0], 0.0, peak[0] - keepout[2]),
                             max(keepout[1] - peak[1], 0.0, peak[1] - keepout[3])))
    print(f"hotspot: keep-out centre ({centre[0]:.0f}, {centre[1]:.0f}) um, {distance:.0f} um from the peak, at {ratio:.3f} of it")
    print(f"hotspot: keep-out edge {edge:.0f} um from the peak")
    if distance > LIMIT_UM:
        print(f"hotspot: FAIL, the keep-out lies more than {LIMIT_UM:.0f} um from the hot spot")
        return 1
    print(f"hotspot: PASS, within {LIMIT_UM:.0f} um")
    return 0


# Leave with the result as the exit code
# OpenROAD's Python reports any SystemExit as a failure, so the process ends
# through os._exit once the output is flushed.
status = main()
sys.stdout.flush()
os._exit(status)
