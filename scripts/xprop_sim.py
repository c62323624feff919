#!/usr/bin/env python3
"""Four-state reset simulation"""

import argparse
import fnmatch
import os
import re
import subprocess
import sys


def fail(message):
    print(f"xprop_sim: FAIL {message}")
    sys.exit(1)


def read_ports(path, top):
    """Read the port list of the top module of a netlist."""
    text = re.sub(r"//[^\n]*", "", open(path).read())
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not start:
        fail(f"module {top} not found in {path}")
    body = text[start.end():text.find("endmodule", start.end())]
    ports = {}
    for match in re.finditer(r"\b(input|output)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?([^;]+);", body):
        width = abs(int(match.group(3)) - int(match.group(4))) + 1 if match.group(2) else 0
        for name in match.group(5).split(","):
            ports[name.strip()] = (match.group(1), width)
    return ports


def cell_models(models, build):
    """Copy the cell models with a small clock-to-output delay."""
    paths = []
    for path in models:
        text = open(path).read()
        if "primitive" not in text and "sg13g2_" in text:
            # Give every register output 0.1 ns. With zero delays, Icarus lets
            # a register behind a deeper clock buffer see its neighbour's new value.
            text = re.sub(r"buf \((Q|Q_N), (int_fwire_IQN?)\);", r"buf #0.1 (\1, \2);", text)
        copy = os.path.join(build, os.path.basename(path))
        open(copy, "w").write(text)
        paths.append(copy)
    return paths


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset")
    parser.add_argument("top")
    parser.add_argument("--netlist", action="append", required=True, help="netlists; the first holds the top")
    parser.add_argument("--model", action="append", default=[], help="cell and macro models")
    parser.add_argument("--build", required=True)
    parser.add_argument("--clock", action="append", default=[], help="PORT=PERIOD_NS")
    parser.add_argument("--reset", action="append", default=[], help="PORT=CYCLES of the first clock, active low")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE for inputs held during the run")
    parser.add_argument("--control", action="append", required=True, help="output port patterns that must be known")
    parser.add_argument("--cycles", type=int, default=50)
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)

    ports = read_ports(args.netlist[0], args.top)
    clocks = dict(item.split("=") for item in args.clock)
    resets = dict(item.split("=") for item in args.reset)
    holds = dict(item.split("=") for item in args.hold)
    controls = sorted(name for name, (direction, width) in ports.items()
                      if direction == "output" and any(fnmatch.fnmatch(name, pattern) for pattern in args.control))
    for name in list(clocks) + list(resets) + list(holds):
        if name not in ports or ports[name][0] != "input":
            fail(f"{name} is not an input of {args.top}")
    if not controls:
        fail("no output matches the control patterns")
    print(f"xprop_sim: {len(controls)} control outputs: {' '.join(controls)}")

    # Every other input is unknown, so that only the reset can make the
    # controls known.
    lines = ["`timescale 1ns/10ps", "module xprop_tb;"]
    for name, (direction, width) in ports.items():
        vector = f"[{width - 1}:0] " if width else ""
        lines.append(f"  {'reg' if direction == 'input' else 'wire'} {vector}{name};")
    lines.append(f"  {args.top} dut (" + ", ".join(f".{name}({name})" for name in ports) + ");")
    lines.append("  integer unknown = 0;")
    lines.append("  integer cycle;")
    # every clock rises first at 1 ns, so divided clocks keep their phase
    for name, period in clocks.items():
        half = float(period) / 2
        lines.append(f"  initial begin {name} = 1'b0; #1; forever begin {name} = 1'b1; #({half}); {name} = 1'b0; #({half}); end end")
    first = float(next(iter(clocks.values())))
    lines.append("  initial begin")
    for name, (direction, width) in ports.items():
        if direction == "input" and name not in clocks:
            lines.append(f"    {name} = 'x;")
    for name, value in holds.items():
        lines.append(f"    {name} = {value};")
    longest = max([int(cycles) for cycles in resets.values()] + [1])
    for name in resets:
        lines.append(f"    {name} = 1'b0;")
    lines.append(f"    #({first * longest + first / 4});")
    for name in resets:
        lines.append(f"    {name} = 1'b1;")
    lines.append(f"    for (cycle = 0; cycle < {args.cycles}; cycle = cycle + 1) begin")
    lines.append(f"      #({first});")
    for name in controls:
        lines.append(f"      if ((^{name}) === 1'bx) begin")
        lines.append("        unknown = unknown + 1;")
        lines.append(f"        if (unknown < 20) $display(\"xprop_sim: {name} unknown in cycle %0d: %b\", cycle, {name});")
        lines.append("      end")
    lines.append("    end")
    lines.append(f"    $display(\"xprop_sim: %0d unknown samples in {args.cycles} cycles\", unknown);")
    lines.append("    if (unknown == 0) $display(\"xprop_sim: PASS\");")
    lines.append("    else $display(\"xprop_sim: FAIL\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    bench = os.path.join(args.build, "xprop_tb.v")
    open(bench, "w").write("\n".join(lines) + "\n")

    # compile and run
    models = cell_models(args.model, args.build)
    binary = os.path.join(args.build, "xprop_tb.vvp")
    print("xprop_sim: compiling")
    build = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "xprop_tb", bench] + models + args.netlist,
                           capture_output=True, text=True)
    if build.returncode:
        print(build.stderr[-3000:])
        fail("iverilog failed")
    print("xprop_sim: running")
    run = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True)
    print(run.stdout.strip()[-3000:])
    if run.returncode or "xprop_sim: PASS" not in run.stdout:
        fail("unknown control outputs after reset")
    print("xprop_sim: PASS")


if __name__ == "__main__":
    main()
