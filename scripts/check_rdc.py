#!/usr/bin/env python3
"""Reset domain check"""

import argparse
import collections
import json
import os
import re
import shutil
import subprocess
import sys
import time

# Raw reset ports, all active low and asserted asynchronously
RESETS = ["rst_n", "axil_aresetn", "jtag_trst_n"]

# The reset that clears each output port of fpe_top, or None
OUTPUT_RESETS = {
    "s_axis_tready": "rst_n",
    "m_axis_tdata": "rst_n",
    "m_axis_tvalid": "rst_n",
    "m_axis_tlast": "rst_n",
    "s_axil_awready": "axil_aresetn",
    "s_axil_wready": "axil_aresetn",
    "s_axil_bresp": "axil_aresetn",
    "s_axil_bvalid": "axil_aresetn",
    "s_axil_arready": "axil_aresetn",
    "s_axil_rdata": "axil_aresetn",
    "s_axil_rresp": "axil_aresetn",
    "s_axil_rvalid": "axil_aresetn",
    "jtag_tdo": "jtag_trst_n",
    "scan_out": None,
}

# Clock ports by synchronous group. axil_clk is divided from clk in phase,
# so a register of one samples the other without a synchronizer.
CLOCK_GROUPS = {"clk": "core", "axil_clk": "core", "jtag_tck": "tap"}

# Register pins by role
CLEAR_PINS = ("ARST", "ALOAD", "SET", "CLR")
ASYNC_PINS = CLEAR_PINS + ("AD",)
SAMPLED_PINS = ("D", "EN", "SRST")
CLOCK_PINS = ("CLK",)
REGISTERS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre",
             "$sdff", "$sdffe", "$sdffce"}
LATCHES = {"$dlatch", "$adlatch", "$dlatchsr", "$sr"}
BITWISE = {"$not", "$pos", "$and", "$or", "$xor", "$xnor", "$bweqx", "$bwmux", "$mux"}
IGNORED = {"$print", "$check", "$assert", "$assume", "$cover", "$live", "$fair", "$scopeinfo"}


def fail(message):
    print(f"check_rdc: FAIL {message}")
    sys.exit(1)


def elaborate(args, files, build):
    """Flatten the design in functional mode and write it as JSON."""
    if not shutil.which("yosys"):
        fail("yosys not found")
    netlist = os.path.join(build, "flat.json")
    if os.path.exists(netlist):
        os.remove(netlist)
    lines = [f"read_liberty -lib {path}" for path in args.liberty]
    lines.append(f"read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --top {args.top} " + " ".join(files))
    lines += ["hierarchy -check -top " + args.top, "proc", "flatten", "memory", "opt_clean"]

    # Tie the held inputs, then fold the constants
    holds = [item.split("=", 1) for item in args.hold]
    if holds:
        lines.append("delete -port " + " ".join(f"{args.top}/w:{name}" for name, value in holds))
        lines.append(f"cd {args.top}")
        lines += [f"connect -set {name} {value}" for name, value in holds]
        lines.append("cd ..")

    # Keep identical registers apart, so that a synchronizer keeps its own
    # first stage, and leave enables in the data cone.
    lines += ["opt_expr -mux_undef", "opt_clean", "opt_dff -nodffe -nosdff", "opt_expr", "opt_clean",
              "check -assert", f"write_json {netlist}"]
    script = os.path.join(build, "flat.ys")
    open(script, "w").write("\n".join(lines) + "\n")
    log = os.path.join(build, "yosys.log")
    print(f"check_rdc: elaborating {args.top} from {len(files)} files")
    run = subprocess.run(["yosys", "-q", "-l", log, "-s", script], capture_output=True, text=True)
    if run.returncode or not os.path.exists(netlist):
        print("\n".join((run.stdout + run.stderr).strip().splitlines()[-20:]))
        fail(f"yosys failed (log {log})")
    return netlist


def load(netlist, top):
    """Read the flat module."""
    try:
        design = json.load(open(netlist))
        module = design["modules"][top]
    except (OSError, ValueError, KeyError) as error:
        fail(f"netlist {netlist} not read: {error}")
    if not module.get("cells"):
        fail(f"{top} has no cells")
    return design, module


def bit_names(module):
    """Name each bit after its public net nearest the top."""
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name") or "$" in name:
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, str):
                continue
            label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
            best = names.get(bit)
            if best is None or (label.count("."), len(label)) < (best.count("."), len(best)):
                names[bit] = label

    # Name the top's ports after themselves
    for name, port in module["ports"].items():
        for index, bit in enumerate(port["bits"]):
            if not isinstance(bit, str):
                names[bit] = name if len(port["bits"]) == 1 else f"{name}[{index}]"
    return names


def cell_label(name, cell=None, names=None):
    if name.startswith("$driver$"):
        return name[len("$driver$"):]
    if cell is not None and "Q" in cell["connections"] and cell["connections"]["Q"][0] in names:
        return re.sub(r"\[\d+\]$", "", names[cell["connections"]["Q"][0]])
    return name


def build_graph(design, module):
    """Edges from each bit to the bits that follow it inside a clock cycle."""
    edges = collections.defaultdict(list)
    fanin = collections.defaultdict(list)
    drivers = {}
    readers = collections.defaultdict(list)
    registers = {}
    boxes = {}
    for name, cell in module["cells"].items():
        kind = cell["type"]
        pins = cell["connections"]
        if kind in IGNORED:
            continue
        directions = cell.get("port_directions")
        if directions is None and kind in design["modules"]:
            directions = {port: info["direction"] for port, info in design["modules"][kind]["ports"].items()}
        if directions is None:
            fail(f"cell {name} of type {kind} has no port directions")
        for pin, bits in pins.items():
            for index, bit in enumerate(bits):
                if isinstance(bit, str):
                    continue
                if directions.get(pin) == "input":
                    readers[bit].append((name, pin, index))
                else:
                    drivers[bit] = (name, pin)

        # registers and latches
        if kind in REGISTERS or kind in LATCHES:
            registers[name] = cell
            carried = ASYNC_PINS + (("D", "EN") if kind in LATCHES else ())
            for pin in carried:
                for bit in pins.get(pin, []):
                    if not isinstance(bit, str):
                        edges[bit] += [(out, name) for out in pins["Q"] if not isinstance(out, str)]
            continue

        # black boxes: the clock gates and SRAM macros
        if not kind.startswith("$"):
            if not design["modules"].get(kind, {}).get("attributes", {}).get("blackbox"):
                fail(f"cell {name} of type {kind} is not a black box")
            boxes[name] = (cell, {pin for pin in pins if directions.get(pin) == "input"})
            continue
        if kind.startswith("$_") or kind.startswith("$mem"):
            fail(f"cell {name} of type {kind} is not modelled")

        # combinational cells
        inputs = [pins[pin] for pin in pins if directions[pin] == "input"]
        outputs = [bit for pin in pins if directions[pin] == "output" for bit in pins[pin]]
        width = len(outputs)
        if kind in BITWISE and all(len(bits) in (1, width) for bits in inputs):
            for index, out in enumerate(outputs):
                for bits in inputs:
                    source = bits[0] if len(bits) == 1 else bits[index]
                    if not isinstance(source, str) and not isinstance(out, str):
                        edges[source].append((out, name))
                        fanin[out].append(source)
        elif kind == "$pmux" and len(pins["A"]) == width:
            for index, out in enumerate(outputs):
                sources = [pins["A"][index]] + pins["B"][index::width] + pins["S"]
                for source in sources:
                    if not isinstance(source, str) and not isinstance(out, str):
                        edges[source].append((out, name))
                        fanin[out].append(source)
        else:
            for bits in inputs:
                for source in bits:
                    if isinstance(source, str):
                        continue
                    for out in outputs:
                        if not isinstance(out, str):
                            edges[source].append((out, name))
                            fanin[out].append(source)
    return edges, fanin, drivers, readers, registers, boxes


def trace(start, edges):
    """Every bit that the start bits reach, with the step that reached it."""
    parent = {bit: None for bit in start}
    queue = collections.deque(start)
    while queue:
        bit = queue.popleft()
        for out, cell in edges.get(bit, ()):
            if out not in parent:
                parent[out] = (bit, cell)
                queue.append(out)
    return parent


def clock_group(bit, ports, drivers, boxes):
    """The clock group of a clock net, through the clock gates."""
    for step in range(16):
        for name, port in ports.items():
            if bit in port["bits"]:
                if name not in CLOCK_GROUPS:
                    fail(f"clock port {name} is not in the clock table")
                return CLOCK_GROUPS[name]
        cell, pin = drivers.get(bit, (None, None))
        if cell not in boxes or "CLK" not in boxes[cell][0]["connections"]:
            return None
        bit = boxes[cell][0]["connections"]["CLK"][0]
    return None


def sampled_groups(bit, fanin, drivers, groups):
    """The clock groups of the registers whose outputs reach a bit inside a cycle."""
    found = set()
    seen = {bit}
    stack = [bit]
    while stack:
        bit = stack.pop()
        if bit in fanin:
            for source in fanin[bit]:
                if source not in seen:
                    seen.add(source)
                    stack.append(source)
        elif bit in drivers:
            found.add(groups.get(drivers[bit][0]))
    return found


def path_text(bit, parent, names, hops, sink=None):
    """The named nets and registers on the way from the reset port to a bit."""
    steps = []
    while parent.get(bit) is not None:
        previous, cell = parent[bit]
        if cell in hops:
            steps.append(hops[cell])
        elif sink is not None and not steps:
            steps.append(sink)
        elif bit in names:
            steps.append(names[bit])
        bit = previous
    steps.append(names.get(bit, str(bit)))
    shown = []
    for step in reversed(steps):
        base = re.sub(r"\[\d+\]$", "", step)
        if not shown or re.sub(r"\[\d+\]$", "", shown[-1]) != base:
            shown.append(step)
    return " > ".join(shown)


def main():
    parser = argparse.ArgumentParser(description="List sinks reached inside a clock cycle by a reset that does not clear them")
    parser.add_argument("top")
    parser.add_argument("files", nargs="+")
    parser.add_argument("--design", action="append", default=[], help="design JSON whose file list is added")
    parser.add_argument("--swap", action="append", default=[], help="OLD=NEW source file")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty of black-box cells")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE, tied in the netlist")
    parser.add_argument("--build", required=True)
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)
    started = time.time()

    # Collect the sources
    files = list(args.files)
    for path in args.design:
        try:
            files += [name for name in json.load(open(path))["files"] if name not in files]
        except (OSError, ValueError, KeyError) as error:
            fail(f"design {path} not read: {error}")
    for item in args.swap:
        old, new = item.split("=", 1)
        if old not in files:
            fail(f"{old} is not a source")
        files[files.index(old)] = new
        print(f"check_rdc: {new} in place of {old}")
    for path in files + args.liberty:
        if not os.path.isfile(path):
            fail(f"{path} not found")

    # Elaborate and index
    netlist = elaborate(args, files, args.build)
    design, module = load(netlist, args.top)
    names = bit_names(module)
    ports = module["ports"]
    edges, fanin, drivers, readers, registers, boxes = build_graph(design, module)
    if not registers:
        fail(f"{args.top} has no registers")
    print(f"check_rdc: {len(module['cells'])} cells, {len(registers)} registers, {len(boxes)} black boxes")
    for reset in RESETS:
        if ports.get(reset, {}).get("direction") != "input":
            fail(f"reset port {reset} not found")
    for item in args.hold:
        if item.split("=", 1)[0] in ports:
            fail(f"held port {item} not tied")
    outputs = [name for name, port in ports.items() if port["direction"] != "input"]
    unlisted = [name for name in outputs if name not in OUTPUT_RESETS]
    if unlisted:
        fail("outputs without a reset in the table: " + " ".join(unlisted))

    # Trace each reset
    reached = {}
    for reset in RESETS:
        reached[reset] = trace([bit for bit in ports[reset]["bits"] if not isinstance(bit, str)], edges)
        print(f"check_rdc: {reset} reaches {len(reached[reset])} bits inside a cycle")

    def carriers(bits):
        found = []
        for reset in RESETS:
            for bit in bits:
                if not isinstance(bit, str) and bit in reached[reset]:
                    found.append((reset, bit))
                    break
        return found

    # Find the resets that clear each register, and its clock group
    cleared = {}
    groups = {}
    labels = {}
    hops = {}
    for name, cell in registers.items():
        bits = [bit for pin in CLEAR_PINS if pin in cell["connections"] for bit in cell["connections"][pin]]
        cleared[name] = {reset for reset, bit in carriers(bits)}
        if "CLK" in cell["connections"]:
            groups[name] = clock_group(cell["connections"]["CLK"][0], ports, drivers, boxes)
        kind = "transparent" if cell["type"] in LATCHES else "async reset"
        labels[name] = cell_label(name, cell, names)
        hops[name] = f"{labels[name]} ({kind})"
    port_bits = {bit for name in outputs for bit in ports[name]["bits"]}

    # A first synchronizer stage samples only ports and registers of other
    # clock groups, and its output drives exactly the data input of one
    # register on the same clock net.
    def next_stage(name, index):
        cell = registers[name]
        out = cell["connections"]["Q"][index]
        targets = readers.get(out, [])
        if cell["type"] not in REGISTERS or len(targets) != 1 or out in port_bits:
            return None
        other, other_pin, other_index = targets[0]
        partner = registers.get(other)
        if partner is None or (other, other_index) == (name, index) or other_pin != "D" or partner["type"] not in REGISTERS:
            return None
        if partner["connections"]["CLK"] != cell["connections"]["CLK"] or \
                partner["parameters"].get("CLK_POLARITY") != cell["parameters"].get("CLK_POLARITY"):
            return None
        sources = sampled_groups(cell["connections"]["D"][index], fanin, drivers, groups)
        if groups[name] is None or groups[name] in sources or None in sources:
            return None
        return other, other_index

    def bit_text(label, index, width):
        return f"{label}[{index}]" if width > 1 else label

    # Check the registers
    faults = []
    stages = []
    for name, cell in sorted(registers.items(), key=lambda item: labels[item[0]]):
        pins = cell["connections"]
        for pin in SAMPLED_PINS + CLOCK_PINS:
            bits = pins.get(pin, [])
            for reset in RESETS:
                if reset in cleared[name] and pin not in CLOCK_PINS:
                    continue
                hits = [index for index, bit in enumerate(bits) if not isinstance(bit, str) and bit in reached[reset]]
                remaining = []
                for index in hits:
                    stage = next_stage(name, index) if pin == "D" else None
                    if stage is None:
                        remaining.append(index)
                        continue
                    other, other_index = stage
                    stages.append((bit_text(labels[name], index, len(bits)), reset,
                                   bit_text(labels[other], other_index, len(registers[other]["connections"]["D"]))))
                if not remaining:
                    continue
                where = bit_text(pin, remaining[0], len(bits))
                more = f" and {len(remaining) - 1} more bits" if len(remaining) > 1 else ""
                faults.append((labels[name], where + more, reset, path_text(bits[remaining[0]], reached[reset], names, hops)))

    # A reset that leaves a register of one clock group must clear only
    # registers of that group, or its assertion reaches them at no edge of
    # their own clock.
    for name, cell in sorted(registers.items(), key=lambda item: labels[item[0]]):
        if groups.get(name) is None:
            continue
        for pin in CLEAR_PINS:
            for bit in cell["connections"].get(pin, []):
                if isinstance(bit, str):
                    continue
                sources = sampled_groups(bit, fanin, drivers, groups) - {groups[name]}
                if sources:
                    other = ", ".join(sorted(str(group) for group in sources))
                    faults.append((labels[name], pin, f"a reset of clock group {other}", names.get(bit, str(bit))))
                    break

    # Check the clock gates, macros and outputs
    for name, (cell, inputs) in sorted(boxes.items()):
        for pin in sorted(inputs):
            for reset, bit in carriers(cell["connections"][pin]):
                faults.append((cell_label(name), pin, reset, path_text(bit, reached[reset], names, hops)))
    for name in sorted(outputs):
        owner = OUTPUT_RESETS[name]
        for reset, bit in carriers(ports[name]["bits"]):
            if reset != owner:
                faults.append((name, "port", reset, path_text(bit, reached[reset], names, hops, name)))

    # Report
    for name, reset, other in stages:
        print(f"check_rdc: synchronizer stage {name} samples {reset} for {other}")
    for sink, pin, reset, path in faults:
        print(f"check_rdc: FAULT {sink} {pin} by {reset}: {path}")
    counts = collections.Counter(reset for sink, pin, reset, path in faults)
    summary = ", ".join(f"{reset} {counts[reset]}" for reset in RESETS)
    summary += f", other clock groups {len(faults) - sum(counts[reset] for reset in RESETS)}"
    print(f"check_rdc: {len(stages)} synchronizer stages, {len(faults)} faults ({summary}), {time.time() - started:.0f} s")
    if faults:
        fail(f"{len(faults)} sinks reached by a reset that does not clear them")
    print("check_rdc: PASS")


if __name__ == "__main__":
    main()
