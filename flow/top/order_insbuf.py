#!/usr/bin/env python3
"""Put the pass-through buffers of the top's synthesized netlist in a fixed order.

The synthesis script ends with tie-cell mapping and then inserts one buffer
for each wire that is only a copy of another (ports driven by a constant or
by another port, and kept wires left without logic). Every buffer is the
same cell with the same kind of connection, but the order in which they
are made, and so which instance name drives which net, changes from one
synthesis of the same files to the next (design review R21). Placement
starts from the netlist, so the layout changed with it.

This script takes the buffers made after the last tie cell, checks that
they are all the pass-through buffer cell with one input and one output,
and gives their connections back to the same instance names sorted by the
net that each drives. The cells and their connections stay as they were;
only the pairing of instance name and connection becomes fixed.

Usage: order_insbuf.py IN.v OUT.v [BUFFER_CELL]
It fails on a netlist that does not have this shape.
"""
import re
import sys


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: order_insbuf.py IN.v OUT.v [BUFFER_CELL]")
    src, dst = sys.argv[1], sys.argv[2]
    buf_cell = sys.argv[3] if len(sys.argv) == 4 else "sg13g2_buf_1"
    text = open(src).read()

    if len(re.findall(r"^module ", text, re.M)) != 1:
        sys.exit("order_insbuf: expected exactly one module in %s" % src)

    # Every cell instance with a generated name: type, numeric id, body
    inst = re.compile(r"^  (\w+) _(\d+)_ \((.*?)\n  \);\n", re.M | re.S)
    cells = [(m.group(1), int(m.group(2)), m) for m in inst.finditer(text)]
    ties = [c for c in cells if c[0] in ("sg13g2_tiehi", "sg13g2_tielo")]
    if not ties:
        sys.exit("order_insbuf: no tie cell found in %s" % src)
    last_tie = max(c[1] for c in ties)
    late = [c for c in cells if c[1] > last_tie]
    if not late:
        sys.exit("order_insbuf: no buffer after the tie cells in %s" % src)

    # An escaped name keeps the space that ends it: \a.b[0] )
    pin = re.compile(r"^\s*\.A\(([^()]+)\),\s*\.X\(([^()]+)\)\s*$", re.S)
    conns = []
    for kind, ident, m in late:
        if kind != buf_cell:
            sys.exit("order_insbuf: cell _%d_ after the tie cells is %s, not %s"
                     % (ident, kind, buf_cell))
        p = pin.match(m.group(3))
        if not p:
            sys.exit("order_insbuf: cell _%d_ has other pins than A and X" % ident)
        conns.append((p.group(2), p.group(1)))
    outs = [c[0].strip() for c in conns]
    if len(set(outs)) != len(outs):
        sys.exit("order_insbuf: two buffers drive one net")

    ordered = sorted(conns, key=lambda c: (c[0].strip(), c[1].strip()))
    idents = sorted(c[1] for c in late)
    new = {}
    for ident, (out, inp) in zip(idents, ordered):
        new[ident] = "  %s _%d_ (\n    .A(%s),\n    .X(%s)\n  );\n" % (buf_cell, ident, inp, out)

    # Rewrite in place, keeping every other line as it was
    pieces = []
    pos = 0
    for kind, ident, m in sorted(late, key=lambda c: c[2].start()):
        pieces.append(text[pos:m.start()])
        pieces.append(new[ident])
        pos = m.end()
    pieces.append(text[pos:])
    out_text = "".join(pieces)
    if out_text.count("\n  %s " % buf_cell) != text.count("\n  %s " % buf_cell):
        sys.exit("order_insbuf: buffer count changed")
    with open(dst, "w") as f:
        f.write(out_text)
    print("order_insbuf: %d buffers after tie cell _%d_ put in order of the nets they drive"
          % (len(late), last_tie))


if __name__ == "__main__":
    main()
