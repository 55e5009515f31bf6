#!/usr/bin/env python3
"""Runs the shift, reset and play bench and judges each run's log."""

import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RUNS = [("+test=workload", "high"), ("+test=workload", "low"), ("+test=resets", "high"), ("+test=resets", "low")]
MIN_EDGES = 100
RUN_SECONDS = 300
CHAINS = 8
CHAIN_LINE = re.compile(r"^chain (\d+): (\d+) flops, (\d+) lockup latches, ")
OUT_LINE = re.compile(r"^SHIFT RESET chain (\d+): (\d+) of (\d+) bits came out as shifted in, (\d+) flops$")
DONE_LINE = re.compile(r"^SHIFT RESET DONE divider (\w+), (\d+) shift cycles, (\d+) clk_sram rises at the return, "
                       r"under rst_n (\d+) clk_q and (\d+) clk_sram rises with (\d+) unpaired; play: (\d+) clk_q rises, "
                       r"(\d+) clk_sram rises, (\d+) in one step, (\d+) faults$")



def run_name(run):
    """A bench run's name, without the case folder that the ECO's copy adds."""
    return ",".join(word.lstrip("+") for word in run.split() if not word.startswith("+cases="))

def read_chains(path):
    """The flop count of each chain of a stitch report, in chain order."""
    lengths = {}
    for line in open(path):
        match = CHAIN_LINE.match(line.strip())
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    if sorted(lengths) != list(range(CHAINS)):
        raise ValueError("%s holds chains %s, not 0 to %d" % (path, sorted(lengths), CHAINS - 1))
    return [lengths[chain] for chain in range(CHAINS)]


def judge(log_text, divider, cycles, lengths=None):
    """Returns the faults and the notes of one run's log, and its summary fields."""
    faults = []
    notes = []
    lines = ["".join(c if c.isprintable() else "?" for c in line.strip()) for line in log_text.splitlines()]
    done = None
    came_out = {}
    for line in lines:
        match = OUT_LINE.match(line)
        if match:
            came_out[int(match.group(1))] = tuple(int(match.group(n)) for n in (2, 3, 4))
        if line.startswith("SHIFT RESET FAIL "):
            faults.append(line[len("SHIFT RESET FAIL "):])
        elif line.startswith("SHIFT RESET NOTE "):
            notes.append(line[len("SHIFT RESET NOTE "):])
        match = DONE_LINE.match(line)
        if match:
            done = match.groups()
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        faults.append("the bench did not pass")
    if "SHIFT RESET divider %s before the shift" % divider not in lines:
        faults.append("the divider did not stand %s before the shift" % divider)
    if "SHIFT RESET shifted %d cycles" % cycles not in lines:
        faults.append("no shift of %d cycles" % cycles)
    for chain, length in enumerate(lengths or []):
        good, bits, flops = came_out.get(chain, (0, 0, 0))
        if flops != length or bits != cycles - length or good != bits or bits == 0:
            faults.append("chain %d of %d flops: %d of %d bits came out as shifted in, for %d flops"
                          % (chain, length, good, bits, flops))
    if done is None:
        faults.append("no summary: the run stopped before its end")
        return faults, notes, None
    fields = dict(zip(("divider", "cycles", "return", "reset_q", "reset_sram", "unpaired", "q", "sram", "paired",
                       "faults"), done))
    q, sram, paired = int(fields["q"]), int(fields["sram"]), int(fields["paired"])
    if int(fields["faults"]):
        faults.append("%s intervals of play out of step" % fields["faults"])
    if q != sram or q != paired:
        faults.append("play: %d clk_q rises, %d clk_sram rises, %d in one step" % (q, sram, paired))
    if paired < MIN_EDGES:
        faults.append("play: %d clk_q rises in step, fewer than %d" % (paired, MIN_EDGES))
    return faults, notes, fields


def main():
    if len(sys.argv) not in (6, 7) or sys.argv[1].startswith("-"):
        print(__doc__.strip())
        return 2
    label, work, binary, seed, cycles = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3]), sys.argv[4], int(sys.argv[5])
    lengths = read_chains(sys.argv[6]) if len(sys.argv) == 7 else None
    if lengths and cycles <= max(lengths):
        print("shift reset %s: %d shift cycles do not pass the longest chain of %d flops" % (label, cycles, max(lengths)))
        return 1
    design = json.load(open(ROOT / os.environ.get("BENCH_DESIGN", "design.json")))
    period = design["clocks"][0]["period_ns"]
    listed = design["bench"]["plusargs"]

    print("shift, reset and play (%s), seed %s, %d shift cycles, %s ns: in play every rising edge of clk_q comes "
          "in the time step of a rising edge of clk_sram, and clk_sram rises at no other time" % (label, seed, cycles, period))
    if lengths:
        print("  chains of %s flops, each checked end to end" % ", ".join(map(str, lengths)))
    failed = 0
    for run, divider in RUNS:
        name = "%s,divider=%s" % (run_name(run), divider)
        log = work / ("%s.log" % name)
        matches = [entry for entry in listed if run_name(entry) == run_name(run)]
        if not matches:
            failed += 1
            print("FAIL %s: %s is no bench run of design.json" % (name, run))
            continue
        run = matches[0]
        command = [str(binary), "+verilator+seed+%s" % seed, "+verilator+rand+reset+2"] + run.split() + \
                  ["+period_ns=%s" % period, "+divider=%s" % divider, "+shift_cycles=%d" % cycles,
                   "+shift_seed=%s" % seed]
        if lengths:
            command.append("+chains=%s" % ",".join(map(str, lengths)))
        try:
            with open(log, "w") as output:
                result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=ROOT,
                                        timeout=RUN_SECONDS)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
        faults, notes, fields = judge(log.read_text(errors="replace"), divider, cycles, lengths)
        if code != 0:
            faults.insert(0, "the run ended with %s" % code)
        if faults:
            failed += 1
            print("FAIL %s: %d faults, see %s" % (name, len(faults), log))
            for fault in faults:
                print("FAIL %s: %s" % (name, fault))
        else:
            print("  %-30s play %5s clk_q rises, each with clk_sram; under rst_n %s clk_q and %s clk_sram rises, "
                  "%s unpaired; %s clk_sram rises at the return" % (name, fields["q"], fields["reset_q"],
                                                                    fields["reset_sram"], fields["unpaired"],
                                                                    fields["return"]))
        for note in notes:
            print("  note %s: %s" % (name, note))
    print("shift reset %s: %d passed, %d failed" % (label, len(RUNS) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
