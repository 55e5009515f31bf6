#!/usr/bin/env python3
"""Shifts a pattern through every scan chain of a stitched netlist and checks its length.

Usage: scan_shift.py CHAINS.rpt NETLIST.v WORK_DIR REPORT
"""

import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "scan_shift_tb.sv"
SRAM_MODELS = ROOT / "tb" / "sram_models.sv"
CHAINS = 8
SPARE_CYCLES = 200
BUILD_SECONDS = 600
RUN_SECONDS = 120
CHAIN_LINE = re.compile(r"chain (\d+): (\d+) flops, (\d+) lockup latches, (\S+) to (\S+)$")


def read_chains(path):
    chains = {}
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line:
            continue
        match = CHAIN_LINE.match(line)
        if not match:
            raise ValueError("%s line %d is not a chain line: %s" % (path, number, line))
        chain = int(match.group(1))
        if chain in chains:
            raise ValueError("%s names chain %d twice" % (path, chain))
        chains[chain] = int(match.group(2))
    if sorted(chains) != list(range(CHAINS)):
        raise ValueError("%s holds chains %s, not 0 to %d" % (path, sorted(chains), CHAINS - 1))
    return chains


def simulate(netlist, work, cycles):
    cells = Path(os.environ["PDK_ROOT"]) / "sky130A" / "libs.ref" / "sky130_fd_sc_hd" / "verilog"
    work.mkdir(parents=True, exist_ok=True)
    build_log = work / "build.log"
    run_log = work / "shift.log"

    # C++ optimization is off: it took two thirds of the build and the run is short.
    command = ["verilator", "--binary", "--timing", "-j", os.environ.get("THREADS", "4"),
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", "scan_shift_tb", "--Mdir", str(work / "obj"), "-o", "shift",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               str(cells / "primitives.v"), str(cells / "sky130_fd_sc_hd.v"), str(SRAM_MODELS),
               str(netlist), str(BENCH)]
    with open(build_log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=BUILD_SECONDS)
    if result.returncode != 0:
        raise RuntimeError("the simulator build failed, see %s" % build_log)

    command = [str(work / "obj" / "shift"), "+verilator+rand+reset+2", "+cycles=%d" % cycles]
    with open(run_log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=RUN_SECONDS)
    if result.returncode != 0:
        raise RuntimeError("the simulation ended with %d, see %s" % (result.returncode, run_log))

    inputs, outputs = [], []
    done = False
    for line in open(run_log):
        fields = line.split()
        if fields[:1] == ["SHIFT"]:
            if int(fields[1]) != len(inputs):
                raise RuntimeError("shift log skips cycle %d" % len(inputs))
            inputs.append(int(fields[2], 16))
            outputs.append(int(fields[3], 16))
        elif fields[:2] == ["SCAN", "DONE"]:
            done = True
    if not done or len(inputs) != cycles:
        raise RuntimeError("the simulation stopped after %d of %d cycles" % (len(inputs), cycles))
    return inputs, outputs


def delays(inputs, outputs, chain):
    """Every delay d for which scan_out[chain] repeats scan_in[chain] d cycles later, to the end."""
    applied = [(value >> chain) & 1 for value in inputs]
    seen = [(value >> chain) & 1 for value in outputs]
    total = len(applied)
    return [delay for delay in range(1, total - SPARE_CYCLES // 2)
            if all(seen[cycle] == applied[cycle - delay] for cycle in range(delay, total))]


def main():
    if len(sys.argv) != 5:
        print(__doc__.strip())
        return 2
    chain_report, netlist, work, report_path = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3]), sys.argv[4]
    lines = []
    faults = []
    try:
        lengths = read_chains(chain_report)
        cycles = max(lengths.values()) + SPARE_CYCLES
        inputs, outputs = simulate(netlist, work, cycles)
    except (OSError, ValueError, RuntimeError, subprocess.TimeoutExpired) as error:
        faults.append(str(error))
    else:
        lines.append("%d cycles of scan_clk at 40 ns, scan_mode and scan_en at 1, clk_smp low" % cycles)
        lines.append("%-6s %8s %8s" % ("chain", "length", "measured"))
        for chain in range(CHAINS):
            found = delays(inputs, outputs, chain)
            measured = ",".join(str(delay) for delay in found) if found else "none"
            lines.append("%-6d %8d %8s" % (chain, lengths[chain], measured))
            if not found:
                faults.append("chain %d: its pattern never came out of scan_out[%d]" % (chain, chain))
            elif found != [lengths[chain]]:
                faults.append("chain %d: its pattern came out after %s cycles, the stitch report gives %d" %
                              (chain, measured, lengths[chain]))

    lines = ["scan shift of %s against %s" % (netlist.name, Path(chain_report).name)] + lines
    lines += ["FAIL %s" % fault for fault in faults]
    lines.append("scan shift: %s (%d faults)" % ("failed" if faults else "passed", len(faults)))
    Path(report_path).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
