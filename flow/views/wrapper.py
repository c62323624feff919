"""Wrapper around a block for its timing view's read-back."""

import argparse
import re
import sys


def read_ports(netlist, module):
    """Return [(direction, range, name)] of the module's port declarations."""
    ports = []
    inside = False
    with open(netlist) as stream:
        for line in stream:
            if not inside:
                inside = re.match(r"\s*module\s+" + re.escape(module) + r"\b", line) is not None
                continue
            declaration = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\S+?)\s*;", line)
            if declaration:
                direction, width, name = declaration.groups()
                ports.append((direction, (width or "").strip(), name))
            elif ports and not line.strip().startswith(("input", "output", "inout")):
                break
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("module")
    parser.add_argument("output")
    args = parser.parse_args()

    ports = read_ports(args.netlist, args.module)
    if not ports:
        sys.exit(f"wrapper: no port of {args.module} found in {args.netlist}")

    # Give the wrapper the block's ports and connect them by name
    lines = [f"module {args.module}_wrapper ({', '.join(name for _, _, name in ports)});"]
    for direction, width, name in ports:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    connections = ",\n    ".join(f".{name}({name})" for _, _, name in ports)
    lines.append(f"  {args.module} u_block (\n    {connections});")
    lines.append("endmodule")
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"wrapper: {len(ports)} ports of {args.module} in {args.output}")


if __name__ == "__main__":
    main()
