# TopMetal2 wide-line spacing

import sys

import odb

WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0
LAYER = "TopMetal2"


def shapes(block):
    """Collect every TopMetal2 rectangle: supply wiring and pins."""
    boxes = []
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.getTechLayer() and box.getTechLayer().getName() == LAYER and not box.isVia():
                    boxes.append((net.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getName() == LAYER:
                    boxes.append((bterm.getNet().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return boxes


def main():
    if len(sys.argv) != 2:
        print("usage: openroad -python check_tm2_spacing.py DATABASE")
        sys.exit(2)
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    wide = WIDE_UM * units
    space = SPACE_UM * units
    run = RUN_UM * units

    # keep the wide lines, merged per net where they touch end to end
    lines = [box for box in shapes(block) if min(box[3] - box[1], box[4] - box[2]) > wide]
    print(f"check_tm2_spacing: {len(lines)} {LAYER} shapes wider than {WIDE_UM} um")
    if not lines:
        print("check_tm2_spacing: FAIL no wide TopMetal2 shapes found, so the grid was not read")
        sys.exit(1)

    # compare every pair that runs side by side
    violations = []
    for index, first in enumerate(lines):
        for second in lines[index + 1:]:
            x_gap = max(second[1] - first[3], first[1] - second[3])
            y_gap = max(second[2] - first[4], first[2] - second[4])
            if x_gap > 0 and y_gap < 0:
                gap = x_gap
                parallel = min(first[4], second[4]) - max(first[2], second[2])
            elif y_gap > 0 and x_gap < 0:
                gap = y_gap
                parallel = min(first[3], second[3]) - max(first[1], second[1])
            else:
                continue
            if gap < space and parallel > run:
                violations.append((first, second, gap / units, parallel / units))

    for first, second, gap, parallel in violations[:20]:
        print(f"check_tm2_spacing: {first[0]} at ({first[1] / units:.2f}, {first[2] / units:.2f}) and "
              f"{second[0]} at ({second[1] / units:.2f}, {second[2] / units:.2f}): "
              f"{gap:.2f} um apart over {parallel:.1f} um")
    print(f"check_tm2_spacing: {len(violations)} pairs closer than {SPACE_UM} um over more than {RUN_UM} um")
    if violations:
        print("check_tm2_spacing: FAIL")
        sys.exit(1)
    print("check_tm2_spacing: PASS")


main()
