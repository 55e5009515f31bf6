#!/usr/bin/env python3
"""Runs the bench with the SRAM input order monitor and judges each run's counts."""

import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SRAMS = 10
RUN_SECONDS = 300
COUNT_LINE = re.compile(r"^SRAM ORDER (\S+)\.u_sram_order port ([01]): (\d+) edges, (\d+) input changes, "
                        r"(\d+) in the step of an edge$")
FAULT_LINE = re.compile(r"^SRAM ORDER FAULT (\S+?)\.u_sram_order\S* (port [01]: .*)$")
FAULT_PRINT_LIMIT = 20



def run_name(run):
    """A bench run's name, without the case folder that the ECO's copy adds."""
    return ",".join(word.lstrip("+") for word in run.split() if not word.startswith("+cases="))

def judge(log_text):
    """Returns the faults of one run's log and its totals (ports, edges, changes)."""
    faults = []
    counts = {}
    armed = False
    for line in log_text.splitlines():
        line = "".join(c if c.isprintable() else "?" for c in line.strip())
        if line.startswith("SRAM ORDER armed"):
            armed = True
        match = COUNT_LINE.match(line)
        if match:
            key = (match.group(1), int(match.group(2)))
            if key in counts:
                faults.append("counts of %s port %d printed twice" % key)
            counts[key] = tuple(int(match.group(n)) for n in (3, 4, 5))
            continue
        match = FAULT_LINE.match(line)
        if match:
            faults.append("%s %s" % (match.group(1), match.group(2)))
    if "BENCH PASS" not in log_text.splitlines() or "BENCH FAIL" in log_text:
        faults.append("the bench did not pass")
    if not armed:
        faults.append("the monitors were never armed: no rise of rst_n")
    instances = sorted({instance for instance, _ in counts})
    if len(instances) != SRAMS:
        faults.append("counts from %d SRAMs, not %d" % (len(instances), SRAMS))
    for instance in instances:
        for port in (0, 1):
            if (instance, port) not in counts:
                faults.append("no counts for %s port %d" % (instance, port))
                continue
            edges, changes, hits = counts[(instance, port)]
            if edges == 0:
                faults.append("no clock edge seen at %s port %d" % (instance, port))
            if changes == 0:
                faults.append("no input change seen at %s port %d" % (instance, port))
            if hits:
                faults.append("%d input changes in the step of a clock edge at %s port %d"
                              % (hits, instance, port))
    totals = (len(counts), sum(c[0] for c in counts.values()), sum(c[1] for c in counts.values()))
    return faults, totals


def main():
    if len(sys.argv) != 5 or sys.argv[1].startswith("-"):
        print(__doc__.strip())
        return 2
    label, work, binary, seed = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3]), sys.argv[4]
    design = json.load(open(ROOT / os.environ.get("BENCH_DESIGN", "design.json")))
    runs = design["bench"]["plusargs"]
    period = design["clocks"][0]["period_ns"]
    if not runs:
        print("sram order %s: design.json lists no bench runs" % label)
        return 1

    print("SRAM input order (%s), seed %s, %s ns: a fault is an input of a port that changes in the "
          "time step of a rising edge of the port's clock" % (label, seed, period))
    failed = 0
    for run in runs:
        name = run_name(run)
        log = work / ("%s.log" % name)
        command = [str(binary), "+verilator+seed+%s" % seed, "+verilator+rand+reset+2"] + run.split() + \
                  ["+period_ns=%s" % period]
        try:
            with open(log, "w") as output:
                result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=ROOT,
                                        timeout=RUN_SECONDS)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
        faults, (ports, edges, changes) = judge(log.read_text(errors="replace"))
        if code != 0:
            faults.insert(0, "the run ended with %s" % code)
        if faults:
            failed += 1
            print("FAIL %s: %d faults, see %s" % (name, len(faults), log))
            for fault in faults[:FAULT_PRINT_LIMIT]:
                print("FAIL %s: %s" % (name, fault))
            if len(faults) > FAULT_PRINT_LIMIT:
                print("FAIL %s: %d more" % (name, len(faults) - FAULT_PRINT_LIMIT))
        else:
            print("  %-17s %2d SRAM ports, %7d clock edges, %7d input changes, none in the step of an edge"
                  % (name, ports, edges, changes))
    print("sram order %s: %d passed, %d failed" % (label, len(runs) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
