#!/usr/bin/env python3
"""Antenna check cases"""

import argparse

import klayout.db as kdb

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)


def box(cell, layout, layer, x1, y1, x2, y2):
    index = layout.layer(*layer)
    cell.shapes(index).insert(kdb.DBox(x1, y1, x2, y2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=["bare", "guarded", "late"])
    parser.add_argument("output")
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("antenna_case")

    # gate of 0.2 um2 and its poly contact
    box(cell, layout, ACTIV, 0.0, 0.0, 2.0, 1.0)
    box(cell, layout, GATPOLY, 0.9, -0.3, 1.1, 3.0)
    box(cell, layout, CONT, 0.92, 2.6, 1.08, 2.76)

    # 60 um2 of Metal1 on the gate, a ratio of about 300
    box(cell, layout, METAL1, 0.8, 2.5, 1.2, 2.9)
    box(cell, layout, METAL1, 1.2, 2.6, 301.2, 2.8)

    # Add a diode of 1 um2, on the wire's own Metal1 or joined only by Metal2
    if args.case == "guarded":
        box(cell, layout, ACTIV, 10.0, 4.0, 11.0, 5.0)
        box(cell, layout, CONT, 10.42, 4.42, 10.58, 4.58)
        box(cell, layout, METAL1, 10.3, 2.6, 10.7, 4.7)
    elif args.case == "late":
        box(cell, layout, ACTIV, 10.0, 6.0, 11.0, 7.0)
        box(cell, layout, CONT, 10.42, 6.42, 10.58, 6.58)
        box(cell, layout, METAL1, 10.3, 6.3, 10.7, 6.7)
        box(cell, layout, VIA1, 10.405, 6.405, 10.595, 6.595)
        box(cell, layout, METAL2, 10.3, 2.5, 10.7, 6.7)
        box(cell, layout, VIA1, 10.405, 2.605, 10.595, 2.795)

    layout.write(args.output)
    print(f"make_case: wrote {args.case} to {args.output}")


if __name__ == "__main__":
    main()
