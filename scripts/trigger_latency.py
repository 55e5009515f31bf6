#!/usr/bin/env python3
"""Checks the trigger latency that the testbench's trigger run prints for each clk_q phase.

Usage: trigger_latency.py LOG [-- SIMULATION COMMAND...]

With a command, the run is made first and its output written to LOG.
"""

import re
import subprocess
import sys

PHASES = 4
LATENCY_LIMIT = 8
RUN_SECONDS = 600
FIGURE = re.compile(r"^FIGURE trigger_latency_phase(\d+) (\d+)$")


def main():
    arguments = sys.argv[1:]
    if not arguments or arguments[0].startswith("-"):
        print(__doc__.strip())
        return 2
    log = arguments[0]
    command = arguments[2:] if arguments[1:2] == ["--"] else None
    if len(arguments) > 1 and command is None:
        print(__doc__.strip())
        return 2

    faults = []
    latencies = {}
    passed = False
    try:
        if command:
            with open(log, "w") as output:
                result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=RUN_SECONDS)
            if result.returncode != 0:
                faults.append("the trigger run ended with %d" % result.returncode)
        for line in open(log):
            line = line.strip()
            if line.startswith("FIGURE trigger_latency"):
                match = FIGURE.match(line)
                if not match:
                    faults.append("unreadable line: %s" % line)
                    continue
                latencies.setdefault(int(match.group(1)), []).append(int(match.group(2)))
            elif line.startswith("BENCH FAIL"):
                faults.append("the bench failed: %s" % line[len("BENCH FAIL"):].strip())
            elif line == "BENCH PASS":
                passed = True
    except (OSError, subprocess.TimeoutExpired) as error:
        faults.append(str(error))

    if not passed:
        faults.append("the log has no BENCH PASS")
    for phase in range(PHASES):
        if phase not in latencies:
            faults.append("no latency for clk_q phase %d" % phase)
    for phase in sorted(set(latencies) - set(range(PHASES))):
        faults.append("latency for clk_q phase %d, which does not exist" % phase)
    values = sorted({value for figures in latencies.values() for value in figures})
    if len(values) > 1:
        faults.append("latencies differ between phases: %s" %
                      ", ".join("phase %d %s" % (phase, "/".join(map(str, latencies[phase])))
                                for phase in sorted(latencies)))
    if values and max(values) > LATENCY_LIMIT:
        faults.append("latency %d clk_smp cycles is over %d" % (max(values), LATENCY_LIMIT))

    print("trigger latency from %s" % log)
    for phase in sorted(latencies):
        print("  clk_q phase %d: %s clk_smp cycles" % (phase, ", ".join(map(str, latencies[phase]))))
    for fault in faults:
        print("FAIL %s" % fault)
    print("trigger latency: %s (%d faults)" % ("failed" if faults else "passed", len(faults)))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
