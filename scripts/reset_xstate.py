#!/usr/bin/env python3
"""Checks the four-state reset run of tests/reset_xstate_tb.sv for X or Z on the outputs.

Usage: reset_xstate.py LOG [-- SIMULATION COMMAND...]

With a command, the run is made first and its output written to LOG.
"""

import re
import subprocess
import sys

LEAST_EDGES = 300
RUN_SECONDS = 600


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
    notes = []
    checked = None
    verdict = None
    try:
        if command:
            with open(log, "w") as output:
                result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=RUN_SECONDS)
            if result.returncode != 0:
                faults.append("the simulation ended with %d" % result.returncode)
        for line in open(log):
            line = line.strip()
            if not line.startswith("XSTATE "):
                continue
            if line.startswith("XSTATE FAIL "):
                faults.append(line[len("XSTATE FAIL "):])
            elif line.startswith("XSTATE STATUS "):
                notes.append("registers after reset: " + line[len("XSTATE "):])
            elif re.fullmatch(r"XSTATE CHECKED \d+ edges", line):
                checked = int(line.split()[2])
            elif line in ("XSTATE PASSED", "XSTATE FAILED"):
                verdict = line.split()[1]
            else:
                faults.append("unreadable line: %s" % line)
    except (OSError, subprocess.TimeoutExpired) as error:
        faults.append(str(error))

    if checked is None or verdict is None:
        faults.append("the run did not finish")
    elif checked < LEAST_EDGES:
        faults.append("only %d clk_smp edges checked, at least %d wanted" % (checked, LEAST_EDGES))
    if verdict == "FAILED" and not faults:
        faults.append("the bench failed without a reason")

    print("reset X check from %s" % log)
    if checked is not None:
        print("  outputs checked at %d clk_smp edges" % checked)
    for note in notes:
        print("  " + note)
    for fault in faults:
        print("FAIL %s" % fault)
    print("reset X check: %s (%d faults)" % ("failed" if faults else "passed", len(faults)))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
