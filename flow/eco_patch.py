#!/usr/bin/env python3
# ============================================================================
# eco_patch.py  Changed logic cones between two synthesized netlists
# ============================================================================
"""Compares the netlist that the frozen database was built from with the netlist of
the patched RTL, and writes the logic to copy into the database as a Tcl file.

Registers, macros, clock gates and ports bound the cones, and keep their names
through synthesis and layout. Every other name is free, so each net is compared by
a hash of the logic behind it, back to those bounds. Drive strength, threshold and
buffers do not count. An input of a register, macro or clock gate, or an output
port, whose hash differs, or that belongs to a new register, is a changed end; its
whole cone is copied from the new netlist.
"""

import argparse
import glob
import gzip
import hashlib
import os
import re
import sys

sys.setrecursionlimit(100000)

# ----------------------------------------------------------------------------
# Pin directions from the kit's LEF
# ----------------------------------------------------------------------------
def read_lef_directions(paths):
    directions = {}
    macro = None
    pin = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
NAME = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)"


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def expand(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        parts = [part for part in expression[1:-1].split(",") if part.strip()]
        return [clean(part) for part in parts]
    return [clean(expression)] if expression else []


class Netlist:
    def __init__(self, path, directions):
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        text = open(path).read()
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output", "wire"):
                match = re.match(r"(input|output|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
                kind, _, high, low, names = match.groups()
                for name in names.split(","):
                    name = clean(name)
                    bits = [name] if high is None else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
                    if kind == "input":
                        self.inputs.update(bits)
                    elif kind == "output":
                        self.outputs.update(bits)
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not match:
                raise SystemExit(f"eco_patch: unread statement in {path}: {statement[:80]}")
            master, name, connections = match.groups()
            name = clean(name)
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:\{[^}]*\})|[^()]*)\)", connections, re.S):
                bits = expand(expression)
                if len(bits) == 1 and not expression.strip().startswith("{"):
                    pins[pin] = bits[0]
                else:
                    width = len(bits)
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{width - 1 - index}]"] = bit
            if master not in directions:
                raise SystemExit(f"eco_patch: no LEF for cell {master}")
            self.cells[name] = (master, pins)

        # Drivers and loads of each net
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise SystemExit(f"eco_patch: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))


def function_of(master):
    match = re.match(r"^([A-Z0-9a-z]+?)x[0-9p]+f?_ASAP7_75t_(L|R|SL)$", master)
    return match.group(1) if match else master


def is_boundary(master):
    return (master.startswith(("DFF", "SDF", "ICG", "fakeram", "fakeregfile")))


# ----------------------------------------------------------------------------
# Signatures
# ----------------------------------------------------------------------------
# Each bound drives a random word of PATTERNS bits, drawn from its own name, so both
# netlists see the same values; every other net is simulated from the cells'
# Liberty functions. Ends whose words agree are taken as unchanged. The equivalence
# check proves the patched database afterwards, so a missed difference cannot pass.
PATTERNS = 2048
MASK = (1 << PATTERNS) - 1


def read_liberty_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as text:
            for line in text:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    return functions


def python_of(function):
    expression = function.replace("!", " ~ ").replace("*", " & ").replace("+", " | ")
    return compile(expression.strip(), function, "eval")


class Simulator:
    def __init__(self, netlist, directions, functions):
        self.netlist = netlist
        self.directions = directions
        self.functions = functions
        self.compiled = {}
        self.memo = {}

    @staticmethod
    def random_word(name):
        words = []
        counter = 0
        while len(words) * 256 < PATTERNS:
            words.append(hashlib.sha256(f"{name}/{counter}".encode()).digest())
            counter += 1
        return int.from_bytes(b"".join(words), "little") & MASK

    def net(self, net):
        if net in self.memo:
            return self.memo[net]
        netlist = self.netlist
        if net in netlist.inputs:
            value = self.random_word(f"port {net}")
        elif net not in netlist.driver:
            value = self.random_word(f"open {net}")
        else:
            cell, pin = netlist.driver[net]
            master, pins = netlist.cells[cell]
            if is_boundary(master):
                value = self.random_word(f"bound {cell} {pin}")
            elif master.startswith("TIEHI"):
                value = MASK
            elif master.startswith("TIELO"):
                value = 0
            else:
                function = self.functions.get(master, {}).get(pin)
                if function is None:
                    raise SystemExit(f"eco_patch: no function for {master}/{pin}")
                key = (master, pin)
                if key not in self.compiled:
                    self.compiled[key] = python_of(function)
                values = {p: self.net(n) for p, n in pins.items()
                          if self.directions[master][p] != "OUTPUT"}
                value = eval(self.compiled[key], {}, values) & MASK
        self.memo[net] = value
        return value


def ends(netlist):
    """Inputs of boundary cells and output ports, each with its net."""
    found = {}
    for name, (master, pins) in netlist.cells.items():
        if not is_boundary(master):
            continue
        for pin, net in pins.items():
            if DIRECTIONS[master][pin] != "OUTPUT":
                found[(name, pin)] = net
    for port in netlist.outputs:
        found[("port", port)] = port
    return found


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
def tcl_word(text):
    return "{" + text + "}"


def main():
    global DIRECTIONS
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lefs = []
    for pattern in args.lef:
        lefs.extend(sorted(glob.glob(pattern)))
    DIRECTIONS = read_lef_directions(lefs)
    old = Netlist(args.old, DIRECTIONS)
    new = Netlist(args.new, DIRECTIONS)
    libs = []
    for pattern in args.lib:
        libs.extend(sorted(glob.glob(pattern)))
    functions = read_liberty_functions(libs)
    old_hash = Simulator(old, DIRECTIONS, functions)
    new_hash = Simulator(new, DIRECTIONS, functions)

    old_ends = ends(old)
    new_ends = ends(new)
    old_registers = {n for n, (m, _) in old.cells.items() if is_boundary(m)}
    new_registers = {n for n, (m, _) in new.cells.items() if is_boundary(m)}
    added = sorted(new_registers - old_registers)
    removed = sorted(old_registers - new_registers)
    for name in added + removed:
        master = (new.cells.get(name) or old.cells.get(name))[0]
        if not master.startswith("DFF"):
            raise SystemExit(f"eco_patch: {name} ({master}) added or removed; only flip-flops may be")

    changed = []
    for end, net in sorted(new_ends.items()):
        if end[0] in added:
            if end[1] != "CLK":
                changed.append(end)
            continue
        if end not in old_ends:
            raise SystemExit(f"eco_patch: end {end} is new on a kept cell")
        if new_hash.net(net) != old_hash.net(old_ends[end]):
            if end[1] == "CLK":
                raise SystemExit(f"eco_patch: the clock of {end[0]} changed")
            changed.append(end)

    # Cones of the changed ends, back to the bounds
    cone_cells = []
    seen_cells = set()
    bound_nets = set()
    stack = [new_ends[end] for end in changed]
    seen_nets = set()
    while stack:
        net = stack.pop()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        if net in new.inputs:
            bound_nets.add(net)
            continue
        if net not in new.driver:
            raise SystemExit(f"eco_patch: net {net} in a changed cone has no driver")
        cell, pin = new.driver[net]
        master, pins = new.cells[cell]
        if is_boundary(master):
            bound_nets.add(net)
            continue
        if cell in seen_cells:
            continue
        seen_cells.add(cell)
        cone_cells.append(cell)
        for p, n in pins.items():
            if DIRECTIONS[master][p] != "OUTPUT":
                stack.append(n)

    # Net references: a bound keeps its database net, the rest are new
    def reference(net):
        if net in new.inputs:
            return f"port {net}"
        if net in bound_nets:
            cell, pin = new.driver[net]
            if cell in added:
                return f"new eco_q{added.index(cell)}"
            return f"pin {{{cell}}} {pin}"
        return f"new eco_n{internal[net]}"

    internal = {}
    for cell in cone_cells:
        master, pins = new.cells[cell]
        for p, n in pins.items():
            if DIRECTIONS[master][p] == "OUTPUT" and n not in internal:
                internal[n] = len(internal)

    with open(args.out, "w") as out:
        out.write("# Generated by flow/eco_patch.py from\n")
        out.write(f"#   {args.old}\n#   {args.new}\n")
        out.write(f"# {len(changed)} changed ends, {len(added)} new and {len(removed)} removed "
                  f"registers, {len(cone_cells)} cone cells\n")
        out.write("set eco_cells {\n")
        for index, cell in enumerate(cone_cells):
            master, pins = new.cells[cell]
            connections = []
            for p, n in sorted(pins.items()):
                if DIRECTIONS[master][p] == "OUTPUT":
                    if n in new.loads or n in new.outputs:
                        connections.append(f"{{{p} {{new eco_n{internal[n]}}}}}")
                else:
                    connections.append(f"{{{p} {{{reference(n)}}}}}")
            out.write(f"  {{eco_c{index} {master} {{{' '.join(connections)}}}}}\n")
        out.write("}\n")
        out.write("set eco_registers {\n")
        for index, cell in enumerate(added):
            master, pins = new.cells[cell]
            clock = pins["CLK"]
            anchor = None
            for other in sorted(new_registers & old_registers):
                other_pins = new.cells[other][1]
                if other.split(".")[0] == cell.split(".")[0] and other_pins.get("CLK") == clock:
                    anchor = other
                    break
            if anchor is None:
                raise SystemExit(f"eco_patch: no kept register shares the clock of {cell}")
            out.write(f"  {{{{{cell}}} {master} {{new eco_q{index}}} {{{anchor}}}}}\n")
        out.write("}\n")
        out.write("set eco_ends {\n")
        for cell, pin in changed:
            net = new_ends[(cell, pin)]
            if cell == "port":
                raise SystemExit(f"eco_patch: output port {pin} changed; the ECO adds no port logic")
            out.write(f"  {{{{{cell}}} {pin} {{{reference(net)}}}}}\n")
        out.write("}\n")
        out.write("set eco_removed {\n")
        for cell in removed:
            out.write(f"  {{{cell}}}\n")
        out.write("}\n")

    print(f"eco_patch: {len(changed)} changed ends ({sum(1 for c in changed if c[0] in added)} on new registers), "
          f"{len(added)} new and {len(removed)} removed registers, {len(cone_cells)} cone cells, "
          f"{len(bound_nets)} bound nets")
    for cell, pin in changed:
        if cell not in added:
            print(f"eco_patch: changed end {cell}/{pin}")


if __name__ == "__main__":
    main()
