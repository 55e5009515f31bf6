#!/usr/bin/env python3
"""Derive a functional ECO patch from the released and the patched synthesized netlist.

Flat synthesis maps a patched RTL afresh, so the two netlists are compared by function, not by
structure. Every register output, macro output and input port gets the same random vector in both
netlists, keyed by its name, and every other net is simulated from them over many patterns at once.
A register input, clock-gate enable, macro input or output port whose vector differs has a changed
fan-in cone. That cone is copied from the patched netlist down to the first nets whose vector a
released net also has, and whose driver still stands in the routed layout. Equal vectors are taken as
equal functions, which the equivalence check of the patched layout then proves.
"""

import argparse
import hashlib
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^sky130_fd_sc_hd__(s?e?df\w+|s?dl\w+|s?dlclkp\w*)$")
MACRO = re.compile(r"^sky130_sram_")
CLOCK_PINS = {"CLK", "GATE_N", "clk0", "clk1"}
PATTERNS = 1 << 17
MASK = (1 << PATTERNS) - 1


def kind(master):
    """A cell's function, without its drive strength."""
    return re.sub(r"_\d+$", "", master)


def read_cells(paths):
    directions = defaultdict(dict)
    functions = defaultdict(dict)
    for path in paths:
        cell = pin = None
        for line in open(path):
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if match and cell and pin:
                directions[cell][pin] = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                functions[cell][pin] = match.group(1)
    return directions, functions


def compile_function(text, inputs):
    """A Liberty function as a Python function of the input vectors."""
    expression = text.replace("!", "~").replace("+", "|").replace("*", "&")
    expression = re.sub(r"\b1\b", "MASK", expression)
    for name in re.findall(r"[A-Za-z_]\w*", expression):
        if name != "MASK" and name not in inputs:
            sys.exit(f"eco_patch: function {text} names {name}, not an input")
    arguments = ", ".join(inputs)
    return eval(f"lambda {arguments}: ({expression}) & MASK", {"MASK": MASK})


def boundary_vector(key):
    return int.from_bytes(hashlib.shake_256(key.encode()).digest(PATTERNS // 8), "little")


def read_netlist(path):
    text = open(path).read()
    inputs = set()
    outputs = set()
    for kind_name, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in [n.strip() for n in names.split(",")]:
            if width:
                high, low = [int(v) for v in width[1:-1].split(":")]
                bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            (inputs if kind_name == "input" else outputs).update(bits)
    instances = {}
    for master, name, body in re.findall(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body):
            net = net.strip()
            if net.startswith("{"):
                # A bus, most significant bit first.
                bits = [bit.strip().lstrip("\\").strip() for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
                continue
            pins[pin] = net.lstrip("\\").strip()
        instances[name.lstrip("\\")] = (master, pins)
    if not instances:
        sys.exit(f"eco_patch: {path} holds no netlist")
    return inputs, outputs, instances


class Netlist:
    def __init__(self, path, directions, functions):
        self.inputs, self.outputs, self.instances = read_netlist(path)
        self.directions = directions
        self.functions = functions
        self.compiled = {}
        self.driver = {}
        for name, (master, pins) in self.instances.items():
            if master not in directions:
                sys.exit(f"eco_patch: no Liberty for {master} ({name})")
            for pin, net in pins.items():
                direction = self.direction(master, pin)
                if direction is None:
                    sys.exit(f"eco_patch: {master} has no pin {pin} ({name})")
                if direction == "output":
                    self.driver[net] = (name, pin)
        self.vectors = {}

    def direction(self, master, pin):
        return self.directions[master].get(pin, self.directions[master].get(pin.split("[")[0]))

    def is_sequential(self, name):
        master = self.instances[name][0]
        return bool(SEQUENTIAL.match(master) or MACRO.match(master))

    def inputs_of(self, name):
        master, pins = self.instances[name]
        return sorted((p, n) for p, n in pins.items() if self.direction(master, p) != "output")

    def vector(self, net):
        """Simulated vector of a net, computed without recursion so that long chains pass."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.vectors:
                stack.pop()
                continue
            if current in self.inputs:
                self.vectors[current] = boundary_vector(f"port {current}")
                stack.pop()
                continue
            if current not in self.driver:
                sys.exit(f"eco_patch: net {current} has no driver")
            name, pin = self.driver[current]
            if self.is_sequential(name):
                self.vectors[current] = boundary_vector(f"register {name} {pin}")
                stack.pop()
                continue
            inputs = self.inputs_of(name)
            missing = [n for _, n in inputs if n not in self.vectors]
            if missing:
                stack.extend(missing)
                continue
            master = self.instances[name][0]
            key = (master, pin)
            if key not in self.compiled:
                if pin not in self.functions[master]:
                    sys.exit(f"eco_patch: {master}/{pin} has no function")
                self.compiled[key] = compile_function(self.functions[master][pin], [p for p, _ in inputs])
            self.vectors[current] = self.compiled[key](*[self.vectors[n] for _, n in inputs])
            stack.pop()
        return self.vectors[net]

    def sinks(self):
        """Register data inputs, clock-gate enables, macro inputs and output ports."""
        found = {}
        for name, (master, pins) in self.instances.items():
            if not self.is_sequential(name):
                continue
            for pin, net in pins.items():
                if self.direction(master, pin) != "output" and pin not in CLOCK_PINS:
                    found[(name, pin)] = net
        for port in self.outputs:
            found[("port", port)] = port
        return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--released", required=True, help="netlist that the layout was built from")
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="instance, output pin and cell of the layout")
    parser.add_argument("--tcl", required=True, help="patch to write, for the ECO stage")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions, functions = read_cells(args.liberty)
    released = Netlist(args.released, directions, functions)
    patched = Netlist(args.patched, directions, functions)

    # The layout escapes brackets in instance names.
    layout = {}
    layout_names = {}
    for line in open(args.layout):
        fields = line.split()
        if len(fields) == 3:
            name = fields[0].replace("\\[", "[").replace("\\]", "]")
            layout[(name, fields[1])] = fields[2]
            layout_names[name] = fields[0]
    if not layout:
        sys.exit("eco_patch: the layout's pin list is empty")

    # RELEASED NETS BY VECTOR
    # A released net stands for its vector while its driver stands in the layout with the same
    # function, whatever the layout's repairs named the net.
    standing = {}
    for net, (name, pin) in released.driver.items():
        master = layout.get((name, pin))
        if master is None or kind(master) != kind(released.instances[name][0]):
            if not (master and released.is_sequential(name)):
                continue
        standing.setdefault(released.vector(net), ("pin", name, pin))
    for port in released.inputs:
        standing.setdefault(released.vector(port), ("port", port))

    # CHANGED SINKS
    released_sinks = released.sinks()
    patched_sinks = patched.sinks()
    changed = []
    added_registers = []
    for sink, net in sorted(patched_sinks.items()):
        name, pin = sink
        if name != "port" and name not in released.instances:
            if name not in added_registers:
                added_registers.append(name)
            changed.append(sink)
            continue
        if name != "port" and kind(released.instances[name][0]) != kind(patched.instances[name][0]):
            sys.exit(f"eco_patch: {name} changed its cell, which this patch does not handle")
        if sink not in released_sinks:
            sys.exit(f"eco_patch: {name}/{pin} is new on a standing instance")
        if patched.vector(net) != released.vector(released_sinks[sink]):
            changed.append(sink)
    removed = sorted(n for n in released.instances if released.is_sequential(n) and n not in patched.instances)
    if removed:
        sys.exit(f"eco_patch: registers removed by the patch, not handled: {' '.join(removed)}")

    # CONES
    new_nets = {}
    new_cells = []

    def resolve(net):
        if net in new_nets:
            return ("net", new_nets[net])
        driver = patched.driver.get(net)
        if driver and driver[0] in added_registers:
            new_nets[net] = f"eco_{driver[0]}_{driver[1]}"
            return ("net", new_nets[net])
        vector = patched.vector(net)
        if vector in standing:
            return standing[vector]
        if driver is None or patched.is_sequential(driver[0]):
            sys.exit(f"eco_patch: {net} has no match in the layout")
        name, pin = driver
        new_nets[net] = f"eco_net_{len(new_nets)}"
        master, pins = patched.instances[name]
        connections = [(pin, ("net", new_nets[net]))]
        for input_pin, input_net in patched.inputs_of(name):
            connections.append((input_pin, resolve(input_net)))
        new_cells.append((f"eco_cell_{len(new_cells)}", master, name, connections))
        return ("net", new_nets[net])

    rewired = [(name, pin, resolve(patched_sinks[(name, pin)])) for name, pin in changed]
    register_outputs = {}
    for name in added_registers:
        master, pins = patched.instances[name]
        register_outputs[name] = [(pin, resolve(net)) for pin, net in sorted(pins.items())
                                  if patched.direction(master, pin) == "output"]

    # PATCH
    def layout_name(name):
        return layout_names.get(name, name.replace("[", "\\[").replace("]", "\\]"))

    def tcl_target(target):
        if target[0] == "pin":
            target = ("pin", layout_name(target[1]), target[2])
        return "{" + " ".join("{" + str(field) + "}" for field in target) + "}"

    with open(args.tcl, "w") as out:
        out.write("# Generated by scripts/eco_patch.py from the released and the patched netlist; do not edit.\n")
        out.write("# A target is {net NAME} (a new net), {pin INSTANCE PIN} (the layout net on that output pin)\n")
        out.write("# or {port NAME} (the layout net that the input port's buffer drives).\n")
        out.write("set eco_new_nets {\n")
        for net in sorted(set(new_nets.values())):
            out.write(f"  {{{net}}}\n")
        out.write("}\n")
        out.write("set eco_registers {\n")
        for name in added_registers:
            master, pins = patched.instances[name]
            outputs = " ".join(f"{pin} {tcl_target(target)}" for pin, target in register_outputs[name])
            out.write(f"  {{{{{layout_name(name)}}} {master} {{{pins.get('CLK', '')}}} {{{outputs}}}}}\n")
        out.write("}\n")
        out.write("set eco_cells {\n")
        for cell, master, source, connections in new_cells:
            pins = " ".join(f"{pin} {tcl_target(target)}" for pin, target in connections)
            out.write(f"  {{{cell} {master} {{{source}}} {{{pins}}}}}\n")
        out.write("}\n")
        out.write("set eco_rewired {\n")
        for name, pin, target in rewired:
            out.write(f"  {{{{{layout_name(name)}}} {pin} {tcl_target(target)}}}\n")
        out.write("}\n")

    with open(args.report, "w") as report:
        report.write(f"released netlist   {args.released}\n")
        report.write(f"patched netlist    {args.patched}\n")
        report.write(f"patterns           {PATTERNS}\n")
        report.write(f"changed sinks      {len(changed)}\n")
        for name, pin, target in rewired:
            report.write(f"  {name}/{pin}\n")
        report.write(f"added registers    {len(added_registers)}\n")
        for name in added_registers:
            report.write(f"  {name} {patched.instances[name][0]}\n")
        report.write(f"copied cells       {len(new_cells)}\n")
        for cell, master, source, connections in new_cells:
            report.write(f"  {cell} {master} from {source}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
