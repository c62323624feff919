#!/usr/bin/env python3
"""Memory test simulation through the TAP"""

import argparse
import os
import re
import subprocess
import sys
import threading
import time

from xprop_sim import cell_models

BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "unit", "bist_gate_tb.sv")


def fail(message):
    print(f"bist_sim: FAIL {message}", flush=True)
    sys.exit(1)


def stuck_defines(spec, netlists):
    """Return the defines that hold one SRAM storage cell at a value."""
    fields = spec.split(":")
    if len(fields) != 4:
        fail(f"--stuck {spec} is not INSTANCE:ADDRESS:BIT:VALUE")
    instance = fields[0]
    address, bit = int(fields[1]), int(fields[2])
    value = fields[3].lower()

    # find the macro and its size from the instance line
    pattern = re.compile(r"\b(RM_IHPSG13_1P_(\d+)x(\d+)_\w+)\s+\\" + re.escape(instance) + r"\s")
    found = None
    for path in netlists:
        found = pattern.search(open(path).read())
        if found:
            break
    if not found:
        fail(f"SRAM instance {instance} not found in the netlists")
    words, width = int(found.group(2)), int(found.group(3))
    if not (0 <= address < words and 0 <= bit < width and value in ("0", "1", "x")):
        fail(f"--stuck {spec} is outside {found.group(1)}")
    print(f"bist_sim: {instance} ({found.group(1)}) word {address} bit {bit} stuck at {value}", flush=True)
    return [
        f"`define BIST_STUCK_MEMORY dut.\\{instance} .i_SRAM_1P_behavioral_bm_bist.memory",
        f'`define BIST_STUCK_NAME "{instance}"',
        f"`define BIST_STUCK_ADDRESS {address}",
        f"`define BIST_STUCK_BIT {bit}",
        f"`define BIST_STUCK_VALUE 1'b{value}",
    ]


def main():
    parser = argparse.ArgumentParser(description="Run March C- through the TAP and check DONE and FAIL")
    parser.add_argument("--top", default="fpe_top")
    parser.add_argument("--netlist", action="append", required=True, help="netlists; the first holds the top")
    parser.add_argument("--model", action="append", default=[], help="cell and SRAM models")
    parser.add_argument("--build", required=True)
    parser.add_argument("--stuck", help="INSTANCE:ADDRESS:BIT:VALUE of one SRAM storage cell, VALUE 0, 1 or x")
    parser.add_argument("--expect-fail", default="000", help="FAIL bits expected, in hex")
    parser.add_argument("--minutes", type=float, default=30, help="wall-clock limit of the simulation")
    args = parser.parse_args()

    # Check the inputs
    for path in args.netlist + args.model:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    expected = int(args.expect_fail, 16)
    if expected >> 12:
        fail(f"--expect-fail {args.expect_fail} has more than twelve bits")
    os.makedirs(args.build, exist_ok=True)

    # Write the defines for the top and the fault
    defines = [f"`define BIST_TOP {args.top}"]
    if args.stuck:
        defines += stuck_defines(args.stuck, args.netlist)
    header = os.path.join(args.build, "bist_defines.vh")
    open(header, "w").write("\n".join(defines) + "\n")

    # Compile
    # FUNCTIONAL selects the SRAM models' plain view. The other one passes
    # every input through the delayed signals of its timing checks.
    models = cell_models(args.model, args.build)
    binary = os.path.join(args.build, "bist_gate_tb.vvp")
    print(f"bist_sim: compiling {' '.join(args.netlist)}", flush=True)
    started = time.time()
    build = subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-o", binary, "-s", "bist_gate_tb",
                            header, BENCH] + models + args.netlist, capture_output=True, text=True)
    if build.returncode:
        print(build.stderr[-3000:])
        fail("iverilog failed")
    print(f"bist_sim: compiled in {time.time() - started:.0f} s", flush=True)

    # Run, with a wall-clock limit
    print(f"bist_sim: running, expecting FAIL = 0x{expected:03x}", flush=True)
    started = time.time()
    log_path = os.path.join(args.build, "bist_gate_tb.log")
    run = subprocess.Popen(["vvp", "-n", binary, f"+expect_fail={expected:03x}"], stdout=subprocess.PIPE,
                           stderr=subprocess.STDOUT, text=True)
    timer = threading.Timer(args.minutes * 60, run.kill)
    timer.start()
    verdicts = []
    with open(log_path, "w") as log:
        for line in run.stdout:
            log.write(line)
            if line.strip():
                print(line.rstrip(), flush=True)
            if line.startswith(("bist_gate_tb: PASS", "bist_gate_tb: FAIL")):
                verdicts.append(line.split()[1])
    run.wait()
    timer.cancel()
    elapsed = time.time() - started
    print(f"bist_sim: simulation took {elapsed:.0f} s", flush=True)

    # Judge the run
    if elapsed >= args.minutes * 60:
        fail(f"simulation stopped after {args.minutes:g} minutes")
    if run.returncode:
        fail(f"vvp exited with status {run.returncode} (log {log_path})")
    if verdicts != ["PASS"]:
        fail(f"the testbench did not pass (log {log_path})")
    print("bist_sim: PASS", flush=True)


if __name__ == "__main__":
    main()
