#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import os
import random
import re
import subprocess
import sys

FLOP_SCAN = {"SCD": "Q"}

# Liberty describes a clock gate's latch only as a state table, which
# read_liberty skips, so the gates get this model. The latch is open while
# the clock is low and closes at its rising edge.
CLOCK_GATES = {
    "sg13g2_lgcp_1": """module sg13g2_lgcp_1 (GCLK, GATE, CLK);
  output GCLK;
  input GATE, CLK;
  reg enable;
  always_latch if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule
""",
    "sg13g2_slgcp_1": """module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;
  reg enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
""",
}

PASS_CELLS = (
    (re.compile(r"sg13g2_(buf|dlygate\w*|dlyb)_?\w*$"), "A", "X", False),
    (re.compile(r"sg13g2_inv_\w+$"), "A", "Y", True),
    (re.compile(r"sg13g2_dllrq_\w+$"), "D", "Q", False),
    (re.compile(r"sg13g2_dlhq_\w+$"), "D", "Q", False),
)


def fail(message):
    print(f"scan_shift: FAIL {message}")
    sys.exit(1)


def split_bits(text):
    """Split one side of a bit-level assignment into net names."""
    text = text.strip()
    if text.startswith("{"):
        text = text[1:text.rindex("}")]
    bits = []
    for item in re.findall(r"\\\S+\s(?:\[\d+\])?|[^,\s]+(?:\s*\[\d+\])?", text):
        item = item.strip().replace(" ", "")
        part = re.match(r"^([^\\\s][^\[\s]*)\[(\d+):(\d+)\]$", item)
        if part:
            name, high, low = part.group(1), int(part.group(2)), int(part.group(3))
            step = -1 if high >= low else 1
            bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
            continue
        if ":" in item:
            fail(f"cannot read the range {item}")
        bits.append(item)
    return bits


def parse_netlist(path, top):
    """Read a flat structural netlist: ports and instance connections."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not start:
        fail(f"module {top} not found in {path}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]

    # split into statements, keeping escaped names whole
    ports = {}
    instances = []
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        declaration = re.match(r"^(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(.+)$", statement)
        if declaration:
            direction = declaration.group(1)
            names = [name.strip() for name in declaration.group(5).split(",")]
            for name in names:
                if declaration.group(2):
                    high = int(declaration.group(3))
                    low = int(declaration.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = direction
                else:
                    ports[name] = direction
            continue
        if statement.startswith(("wire ", "assign ", "(")) or statement.startswith("module"):
            if statement.startswith("assign "):
                left, right = statement[len("assign "):].split("=", 1)
                left_bits = split_bits(left)
                right_bits = split_bits(right)
                if len(left_bits) != len(right_bits):
                    fail(f"cannot read the assignment '{statement[:80]}'")
                for target, source in zip(left_bits, right_bits):
                    instances.append(("assign", "assign", {"Y": target, "A": source}))
            continue
        instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
        if not instance:
            continue
        master, name, pins_text = instance.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s(?:\[\d+\])?|[^()\s]+(?:\s*\[\d+\])?)?\s*\)", pins_text):
            if pin.group(2):
                pins[pin.group(1)] = pin.group(2).strip().replace(" ", "")
        instances.append((master, name, pins))
    return ports, instances


def enable_nets(sinks, port):
    """Nets that carry the scan enable port through buffers, unchanged."""
    reached = set()
    frontier = [port]
    while frontier:
        net = frontier.pop()
        if net in reached:
            continue
        reached.add(net)
        for master, name, pin, pins in sinks.get(net, []):
            if master == "assign" and pin == "A":
                frontier.append(pins["Y"])
            elif PASS_CELLS[0][0].match(master) and pin == "A" and pins.get("X"):
                frontier.append(pins["X"])
    return reached


def trace_chains(ports, instances, scan_in, scan_out, enable="scan_en"):
    """Follow each chain from its input port to an output port."""
    sinks = {}
    for master, name, pins in instances:
        for pin, net in pins.items():
            sinks.setdefault(net, []).append((master, name, pin, pins))
    # An AND gate whose other input is the scan enable passes the chain in
    # shift; the flow gates each scan output so.
    enables = enable_nets(sinks, enable) if enable in ports else set()

    outputs = {port for port, direction in ports.items() if direction == "output"}
    chains = []
    for start in scan_in:
        net = start
        flops = 0
        latches = 0
        inverted = False
        visited = set()
        while True:
            if net in visited:
                fail(f"chain from {start} loops at net {net}")
            visited.add(net)
            if net in scan_out:
                break
            # follow buffers, inverters and latches to the next scan input
            steps = []
            frontier = [(net, False, 0)]
            seen = set()
            while frontier:
                current, parity, latched = frontier.pop()
                if current in seen:
                    continue
                seen.add(current)
                if current in scan_out and current != net:
                    steps.append((current, parity, "port", latched))
                for master, name, pin, pins in sinks.get(current, []):
                    if master == "assign" and pin == "A":
                        frontier.append((pins["Y"], parity, latched))
                    elif re.match(r"sg13g2_sdf\w+$", master) and pin == "SCD":
                        steps.append((pins.get("Q"), parity, "flop", latched))
                    elif re.match(r"sg13g2_and2_\w+$", master) and pin in ("A", "B") and pins.get("X"):
                        other = pins.get("B" if pin == "A" else "A")
                        if other in enables:
                            frontier.append((pins["X"], parity, latched))
                    else:
                        for pattern, input_pin, output_pin, inverting in PASS_CELLS:
                            if pattern.match(master) and pin == input_pin and pins.get(output_pin):
                                latch = 1 if re.match(r"sg13g2_dl(lrq|hq)", master) else 0
                                frontier.append((pins[output_pin], parity ^ inverting, latched + latch))
            if len(steps) != 1:
                kinds = [f"{master}/{pin}" for master, name, pin, pins in sinks.get(net, [])]
                fail(f"chain from {start} has {len(steps)} successors at net {net} ({', '.join(kinds[:6])})")
            net, inverting, kind, latched = steps[0]
            latches += latched
            if kind == "port":
                inverted ^= inverting
                break
            if net is None:
                fail(f"chain from {start} ends on an unconnected output")
            inverted ^= inverting
            flops += 1
        if net not in outputs:
            fail(f"chain from {start} ends on {net}, not an output port")
        chains.append({"in": start, "out": net, "flops": flops, "latches": latches, "inverted": inverted})
        print(f"scan_shift: chain {start} -> {net}: {flops} flops, {latches} lockup latches, {'inverting' if inverted else 'true'}")
    reached = [chain["out"] for chain in chains]
    for port in scan_out:
        if reached.count(port) != 1:
            fail(f"output {port} ends {reached.count(port)} chains")
    return chains


def sv_name(net):
    """Write a netlist bit as a SystemVerilog reference."""
    match = re.match(r"^(\w+)\[(\d+)\]$", net)
    if match:
        return f"{match.group(1)}[{match.group(2)}]"
    return net


def write_bench(path, top, ports, chains, clocks, holds, cycles, seed):
    """Write a bench that shifts random bits through every chain."""
    vectors = {}
    for port in ports:
        base = port.split("[")[0]
        bit = int(port.split("[")[1][:-1]) if "[" in port else None
        entry = vectors.setdefault(base, {"direction": ports[port], "bits": []})
        if bit is not None:
            entry["bits"].append(bit)

    lines = ["module scan_shift_tb;"]
    for base, entry in vectors.items():
        width = f"[{max(entry['bits'])}:0] " if entry["bits"] else ""
        lines.append(f"  logic {width}{base};")
    lines.append(f"  {top} dut (" + ", ".join(f".{base}({base})" for base in vectors) + ");")
    lines.append("")

    # hold every input low unless named
    lines.append("  initial begin")
    for base, entry in vectors.items():
        if entry["direction"] != "input" or base in clocks:
            continue
        lines.append(f"    {base} = '0;")
    for name, value in holds.items():
        lines.append(f"    {sv_name(name)} = 1'b{value};")
    for clock in clocks:
        lines.append(f"    {clock} = 1'b0;")
    lines.append("  end")
    lines.append("")

    depth = max(chain["flops"] for chain in chains) + cycles
    lines.append(f"  logic history [{len(chains)}][0:{depth}];")
    lines.append("  int errors = 0;")
    lines.append("  int checked = 0;")
    lines.append("  int unsigned state = 32'd%d;" % seed)
    lines.append("")
    lines.append("  initial begin")
    lines.append(f"    for (int cycle = 0; cycle < {depth}; cycle++) begin")
    for index, chain in enumerate(chains):
        lines.append("      state = state * 32'd1664525 + 32'd1013904223;")
        lines.append(f"      {sv_name(chain['in'])} = state[16];")
        lines.append(f"      history[{index}][cycle] = state[16];")
    lines.append("      #5;")
    for clock in clocks:
        lines.append(f"      {clock} = 1'b1;")
    lines.append("      #5;")
    for clock in clocks:
        lines.append(f"      {clock} = 1'b0;")
    lines.append("      #1;")

    # after shifting, compare the output with the input of flops cycles ago
    for index, chain in enumerate(chains):
        flops = chain["flops"]
        invert = "~" if chain["inverted"] else ""
        lines.append(f"      if (cycle >= {flops}) begin")
        lines.append(f"        checked++;")
        lines.append(f"        if ({sv_name(chain['out'])} !== {invert}history[{index}][cycle - {flops} + 1]) begin")
        lines.append(f"          errors++;")
        lines.append(f"          if (errors < 10) $display(\"scan_shift: chain {index} mismatch in cycle %0d\", cycle);")
        lines.append("        end")
        lines.append("      end")
    lines.append("      #3;")
    lines.append("    end")
    lines.append("    $display(\"scan_shift: %0d bits checked, %0d errors\", checked, errors);")
    lines.append("    if (errors == 0 && checked > 0) $display(\"scan_shift: PASS\");")
    lines.append("    else $display(\"scan_shift: FAIL\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Shift random bits through every scan chain of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("top")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--block", action="append", default=[], help="netlist of a block that the top instantiates")
    parser.add_argument("--macro", action="append", default=[], help="Liberty of a macro, modelled as a black box")
    parser.add_argument("--build", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE")
    parser.add_argument("--off-chain", type=int, default=0, help="scan flops expected outside the chains")
    parser.add_argument("--cycles", type=int, default=200)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)

    # flatten the top with its blocks so that chains run through them
    netlist = args.netlist
    if args.block:
        netlist = os.path.join(args.build, "flat.v")
        libraries = " ".join(f"read_liberty -lib {path};" for path in [args.liberty] + args.macro)
        designs = " ".join(f"read_verilog {path};" for path in args.block + [args.netlist])
        script = f"{libraries} {designs} hierarchy -top {args.top}; flatten; opt_clean -purge; write_verilog -noattr {netlist}"
        print(f"scan_shift: flattening {args.top} with {len(args.block)} blocks")
        subprocess.run(["yosys", "-q", "-p", script], check=True)

    # trace the chains in the netlist
    print(f"scan_shift: reading {netlist}")
    ports, instances = parse_netlist(netlist, args.top)
    scan_in = sorted(port for port, direction in ports.items() if direction == "input" and port.startswith("scan_in"))
    scan_out = sorted(port for port, direction in ports.items() if direction == "output" and port.startswith("scan_out"))
    if not scan_in or len(scan_in) != len(scan_out):
        fail(f"{len(scan_in)} scan inputs and {len(scan_out)} scan outputs")
    print(f"scan_shift: {len(instances)} instances, chains {len(scan_in)}")
    chains = trace_chains(ports, instances, scan_in, scan_out)
    total = sum(chain["flops"] for chain in chains)
    scan_flops = sum(1 for master, name, pins in instances if re.match(r"sg13g2_sdf\w+$", master))
    print(f"scan_shift: {total} flops on chains, {scan_flops} scan flops in the netlist")
    if scan_flops - total != args.off_chain:
        fail(f"{scan_flops - total} scan flops outside the chains, expected {args.off_chain}")

    # model the cells from their Liberty functions
    cells = os.path.join(args.build, "cells.v")
    masters = sorted({master for master, name, pins in instances if master != "assign"})
    script = f"read_liberty -ignore_miss_func {args.liberty}; write_verilog -noattr {cells}"
    subprocess.run(["yosys", "-q", "-p", script], check=True)
    for macro in args.macro:
        boxes = os.path.join(args.build, os.path.basename(macro) + ".v")
        subprocess.run(["yosys", "-q", "-p", f"read_liberty -lib {macro}; write_verilog -noattr -blackboxes {boxes}"], check=True)
        with open(cells, "a") as stream:
            stream.write(open(boxes).read())
    modelled = set(re.findall(r"^module\s+(\S+)\(", open(cells).read(), re.M))
    with open(cells, "a") as stream:
        for master in masters:
            if master in CLOCK_GATES and master not in modelled:
                print(f"scan_shift: {master} modelled as a latch and an AND gate")
                stream.write(CLOCK_GATES[master])
            elif master not in modelled:
                print(f"scan_shift: {master} has no function, modelled empty")
                stream.write(f"module {master}(); endmodule\n")

    # simulate
    holds = {"scan_en": "1", "scan_mode": "1"}
    for item in args.hold:
        name, value = item.split("=")
        holds[name] = value
    bench = os.path.join(args.build, "scan_shift_tb.sv")
    write_bench(bench, args.top, ports, chains, args.clock, holds, args.cycles, args.seed)
    objects = os.path.join(args.build, "obj")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-O1",
               "--x-initial", "unique", "-j", "4", "--Mdir", objects, "--top-module", "scan_shift_tb",
               "-o", "scan_shift_tb", cells, netlist, bench]
    print("scan_shift: building the simulation")
    build = subprocess.run(command, capture_output=True, text=True)
    if build.returncode:
        print(build.stderr[-3000:])
        fail("verilator build failed")
    print("scan_shift: shifting")
    run = subprocess.run([os.path.join(objects, "scan_shift_tb"), f"+verilator+seed+{random.Random(args.seed).randint(1, 1000)}",
                          "+verilator+rand+reset+2"], capture_output=True, text=True)
    print(run.stdout.strip())
    if run.returncode or "scan_shift: PASS" not in run.stdout:
        fail("shift simulation")
    print("scan_shift: PASS")


if __name__ == "__main__":
    main()
