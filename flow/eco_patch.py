"""Find the registers whose logic the changed RTL alters, and write their fan-in cones as a patch.

Both netlists come from flow/synth.tcl, so registers keep the names of the RTL's registers while gates
and nets are numbered afresh, and ABC maps unchanged logic differently too. A register has therefore
changed when it is new, or when its inputs differ between the two netlists in a random simulation of
their gates from equal register, macro and port values. The patch holds every gate of those registers'
cones, copied from the changed netlist, and names the frozen registers, clock gates, macros and ports at
their edge. The ECO stage builds it into the frozen database, and sign-off's equivalence check proves
the result against the changed netlist.
"""
import argparse
import gzip
import hashlib
import json
import random
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

KIT = Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "asap7"
MACRO_LEFS = ["fakeregfile_32x46", "fakeregfile_64x64"]
BOUNDARY = re.compile(r"^(DFF|SDF|ICG|fake)")


# NETLIST
def read_directions():
    """Pin directions of every cell and macro, from the kit's LEF."""
    directions = {}
    lefs = sorted(KIT.glob("lef/asap7sc7p5t_28_*_1x_220121a.lef")) + [KIT / "lef" / f"{name}.lef" for name in MACRO_LEFS]
    if len(lefs) < 3:
        sys.exit(f"eco_patch: no cell LEF under {KIT}")
    for lef in lefs:
        master = pin = None
        for line in lef.read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
                directions[master] = {}
            elif len(words) >= 2 and words[0] == "PIN" and master:
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1]
    return directions


def bits(name, ranges):
    """The bit names of a declared vector, or the name itself."""
    if name in ranges:
        high, low = ranges[name]
        step = 1 if high >= low else -1
        return [f"{name}[{i}]" for i in range(high, low - step, -step)]
    return [name]


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def expression_bits(text, ranges):
    """Bits of a connection: a net, a bit or part select, a constant or a concatenation."""
    text = text.strip()
    if text.startswith("{"):
        result = []
        for part in split_top(text[1:-1]):
            result += expression_bits(part, ranges)
        return result
    constant = re.fullmatch(r"(\d+)'b([01xz]+)", text)
    if constant:
        return [f"1'b{bit}" for bit in constant.group(2)]
    if text.startswith("\\"):
        name, _, rest = text.partition(" ")
        name, rest = name[1:], rest.strip()
    else:
        plain = re.fullmatch(r"([A-Za-z_][\w$]*)\s*(.*)", text)
        if not plain:
            sys.exit(f"eco_patch: connection not read: {text}")
        name, rest = plain.groups()
    if not rest:
        return bits(name, ranges)
    select = re.fullmatch(r"\[(\d+)(?::(\d+))?\]", rest)
    if not select:
        sys.exit(f"eco_patch: connection not read: {text}")
    high, low = int(select.group(1)), select.group(2)
    if low is None:
        return [f"{name}[{high}]"]
    low = int(low)
    step = 1 if high >= low else -1
    return [f"{name}[{i}]" for i in range(high, low - step, -step)]


def split_top(text):
    parts, depth, start = [], 0, 0
    for i, character in enumerate(text):
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif character == "," and depth == 0:
            parts.append(text[start:i])
            start = i + 1
    parts.append(text[start:])
    return parts


class Netlist:
    def __init__(self, path, directions):
        text = Path(path).read_text()
        module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
        if not module:
            sys.exit(f"eco_patch: no module in {path}")
        self.top = module.group(1)
        body = module.group(3)
        statements = [statement.strip() for statement in body.split(";")]
        ranges = {}
        self.inputs, self.outputs = [], []
        self.cells = {}          # name: (master, {pin: bit})
        aliases = []
        for statement in statements:
            declaration = re.match(r"(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
            if declaration:
                kind, high, low, name = declaration.groups()
                name = unescape(name)
                if high is not None:
                    ranges[name] = (int(high), int(low))
                if kind == "input":
                    self.inputs.append(name)
                elif kind == "output":
                    self.outputs.append(name)
                continue
            assign = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
            if assign:
                aliases.append(assign.groups())
                continue
            cell = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if cell:
                master, name, connections = cell.groups()
                pins = {}
                for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", connections, re.S):
                    if expression:
                        selected = expression_bits(expression, ranges)
                        if len(selected) == 1 and pin in directions.get(master, {}):
                            pins[pin] = selected[0]
                        else:
                            # A macro's bus, most significant bit first
                            for index, bit in enumerate(selected):
                                pins[f"{pin}[{len(selected) - 1 - index}]"] = bit
                self.cells[unescape(name)] = (master, pins)
            elif statement and not statement.startswith(("/*", "//")):
                sys.exit(f"eco_patch: {path}: statement not read: {statement[:80]}")

        # Assignments join nets, so each bit resolves to one representative: a constant or an input
        # where there is one.
        self.parent = {}
        self.keep = {bit for name in self.inputs for bit in bits(name, ranges)}
        for left, right in aliases:
            left_bits, right_bits = expression_bits(left, ranges), expression_bits(right, ranges)
            if len(left_bits) != len(right_bits):
                sys.exit(f"eco_patch: {path}: assignment widths differ: {left} = {right}")
            for a, b in zip(left_bits, right_bits):
                self.join(a, b)
        self.input_bits = {self.find(bit): bit for name in self.inputs for bit in bits(name, ranges)}
        self.output_bits = [(bit, self.find(bit)) for name in self.outputs for bit in bits(name, ranges)]

        # Drivers and loads by net
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            if master not in directions:
                sys.exit(f"eco_patch: {path}: no LEF for {master}")
            for pin, bit in list(pins.items()):
                bit = self.find(bit)
                pins[pin] = bit
                direction = directions[master].get(pin)
                if direction is None:
                    sys.exit(f"eco_patch: {path}: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    if bit in self.driver:
                        sys.exit(f"eco_patch: {path}: net {bit} has two drivers")
                    self.driver[bit] = (name, pin)
                else:
                    self.loads[bit].append((name, pin))
        self.directions = directions

    def find(self, bit):
        while self.parent.get(bit, bit) != bit:
            bit = self.parent[bit]
        return bit

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            # A constant or a port stays the representative.
            if b.startswith("1'b") or b in self.keep:
                a, b = b, a
            self.parent[b] = a

    def is_boundary(self, name):
        return bool(BOUNDARY.match(self.cells[name][0]))

    def input_pins(self, name):
        master, pins = self.cells[name]
        return sorted((pin, bit) for pin, bit in pins.items() if self.directions[master][pin] != "OUTPUT")


# CONE SIGNATURES
UNNAMED = re.compile(r"^_\d+_$")


class Signatures:
    """With anonymous set, registers that synthesis left unnamed count by their kind alone."""

    def __init__(self, netlist, anonymous=False):
        self.netlist = netlist
        self.anonymous = anonymous
        self.memo = {}

    def net(self, bit):
        if bit in self.memo:
            return self.memo[bit]
        netlist = self.netlist
        if bit.startswith("1'b"):
            text = bit
        elif bit in netlist.input_bits:
            text = "port " + netlist.input_bits[bit]
        elif bit not in netlist.driver:
            text = "undriven"
        else:
            name, pin = netlist.driver[bit]
            if netlist.is_boundary(name):
                shown = netlist.cells[name][0] if self.anonymous and UNNAMED.match(name) else name
                text = f"register {shown} {pin}"
            else:
                master = netlist.cells[name][0]
                text = master + " " + pin + " (" + ", ".join(
                    f"{input_pin}={self.net(input_bit)}" for input_pin, input_bit in netlist.input_pins(name)) + ")"
        digest = hashlib.sha1(text.encode()).hexdigest()
        self.memo[bit] = digest
        return digest

    def cell(self, name):
        return hashlib.sha1(" ".join(
            f"{pin}={self.net(bit)}" for pin, bit in self.netlist.input_pins(name)).encode()).hexdigest()


def rename_unnamed(frozen, changed):
    """Give the changed netlist's unnamed registers the frozen names of the registers whose cones
    match theirs. A cone that matches several, or none, stops the patch."""
    by_signature = {}
    for netlist in (frozen, changed):
        signatures = Signatures(netlist, anonymous=True)
        found = defaultdict(list)
        for name in netlist.cells:
            if netlist.is_boundary(name) and UNNAMED.match(name):
                found[signatures.cell(name)].append(name)
        by_signature[netlist] = found
    names = {}
    for signature, changed_names in by_signature[changed].items():
        frozen_names = by_signature[frozen].get(signature, [])
        if len(changed_names) != 1 or len(frozen_names) != 1:
            sys.exit(f"eco_patch: unnamed registers {changed_names} match {frozen_names} of the frozen netlist")
        names[changed_names[0]] = frozen_names[0]
    # A gate of the changed netlist may hold one of those numbers; gates keep no name in the patch.
    for name in set(names.values()):
        if name in changed.cells and name not in names:
            if changed.is_boundary(name):
                sys.exit(f"eco_patch: register {name} of the changed netlist holds a frozen register's name")
            names[name] = name + "changed_"

    cells = {}
    for name, cell in changed.cells.items():
        cells[names.get(name, name)] = cell
    changed.cells = cells
    changed.driver = {bit: (names.get(name, name), pin) for bit, (name, pin) in changed.driver.items()}
    changed.loads = defaultdict(list, {bit: [(names.get(name, name), pin) for name, pin in loads]
                                       for bit, loads in changed.loads.items()})
    return sum(1 for name in names if changed.is_boundary(names[name]))


# SIMULATION
WORD_BITS = 4096
SEED = 11


def read_functions():
    """Output functions of the kit's combinational cells, as Python expressions on the input pins."""
    functions = {}
    for path in sorted(KIT.glob("lib/NLDM/asap7sc7p5t_*_[LR]VT_SS_nldm_2*.lib.gz")):
        cell = pin = None
        with gzip.open(path, "rt") as stream:
            for line in stream:
                found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if found and cell and pin:
                    expression = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    if not re.fullmatch(r"[\w\s()~&|^]+", expression):
                        sys.exit(f"eco_patch: function of {cell}.{pin} not read: {found.group(1)}")
                    expression = re.sub(r"\b([A-Za-z]\w*)\b", r"v['\1']", expression)
                    expression = re.sub(r"\b1\b", "MASK", expression)
                    functions.setdefault(cell, {})[pin] = compile(f"({expression}) & MASK", f"{cell}.{pin}", "eval")
    if not functions:
        sys.exit(f"eco_patch: no Liberty under {KIT}/lib/NLDM")
    return functions


def simulate(netlist, functions, sources):
    """Values of every net, from the values of the boundary cells' outputs and the inputs."""
    values = dict(sources)
    mask = (1 << WORD_BITS) - 1
    values["1'b0"] = 0
    values["1'b1"] = mask
    pending = {}
    order = []
    for name, (master, pins) in netlist.cells.items():
        if netlist.is_boundary(name):
            continue
        inputs = [bit for pin, bit in netlist.input_pins(name)]
        pending[name] = inputs
    # Evaluate in dependency order, depth first from each gate.
    state = {}
    for start in pending:
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if state.get(name) == 2:
                continue
            if expanded:
                state[name] = 2
                order.append(name)
                continue
            if state.get(name) == 1:
                sys.exit(f"eco_patch: combinational loop through {name}")
            state[name] = 1
            stack.append((name, True))
            for bit in pending[name]:
                driver = netlist.driver.get(bit)
                if driver and driver[0] in pending and state.get(driver[0]) != 2:
                    stack.append((driver[0], False))
    for name in order:
        master, pins = netlist.cells[name]
        v = {pin: values.get(bit, 0) for pin, bit in pins.items()}
        for pin, function in functions.get(master, {}).items():
            if pin in pins:
                values[pins[pin]] = eval(function, {"v": v, "MASK": mask})
        if master not in functions:
            sys.exit(f"eco_patch: no function for {master}")
    return values


def boundary_sources(netlist, generator):
    """Random values for every boundary output and input port, keyed by their names."""
    named = {}
    for name, (master, pins) in netlist.cells.items():
        if netlist.is_boundary(name):
            for pin, bit in pins.items():
                if netlist.directions[master][pin] == "OUTPUT":
                    named[f"{name}/{pin}"] = bit
    for bit, port in netlist.input_bits.items():
        named[f"port {port}"] = bit
    return named


# PATCH
def main():
    parser = argparse.ArgumentParser(description="Write the fan-in cones of changed registers as an ECO patch.")
    parser.add_argument("--frozen", required=True, help="the frozen RTL's synthesized netlist")
    parser.add_argument("--changed", required=True, help="the changed RTL's synthesized netlist")
    parser.add_argument("--out", required=True, help="the patch, in JSON")
    arguments = parser.parse_args()

    directions = read_directions()
    sys.setrecursionlimit(100000)
    frozen = Netlist(arguments.frozen, directions)
    changed = Netlist(arguments.changed, directions)
    renamed = rename_unnamed(frozen, changed)

    frozen_boundary = {name for name in frozen.cells if frozen.is_boundary(name)}
    changed_boundary = {name for name in changed.cells if changed.is_boundary(name)}
    removed = sorted(frozen_boundary - changed_boundary)
    if removed:
        sys.exit(f"eco_patch: {len(removed)} registers of the frozen netlist are gone, such as {removed[:3]}")

    # Both netlists see the same random values at every register, macro and port.
    functions = read_functions()
    generator = random.Random(SEED)
    frozen_named = boundary_sources(frozen, generator)
    changed_named = boundary_sources(changed, generator)
    drawn = {key: generator.getrandbits(WORD_BITS) for key in sorted(set(frozen_named) | set(changed_named))}
    frozen_values = simulate(frozen, functions, {bit: drawn[key] for key, bit in frozen_named.items()})
    changed_values = simulate(changed, functions, {bit: drawn[key] for key, bit in changed_named.items()})

    def differs(name, pin):
        return frozen_values.get(frozen.cells[name][1][pin]) != changed_values.get(changed.cells[name][1][pin])

    # Changed and new registers
    changed_registers = []
    added_registers = []
    changed_pins = {}
    for name in sorted(changed_boundary):
        if name not in frozen_boundary:
            added_registers.append(name)
            continue
        if frozen.cells[name][0] != changed.cells[name][0]:
            sys.exit(f"eco_patch: {name} is {frozen.cells[name][0]} in one netlist and {changed.cells[name][0]} in the other")
        pins = [pin for pin, _ in changed.input_pins(name) if differs(name, pin)]
        if "CLK" in pins:
            sys.exit(f"eco_patch: the clock of {name} has changed, which the patch does not handle")
        if pins:
            changed_registers.append(name)
            changed_pins[name] = pins
    frozen_outputs = dict(frozen.output_bits)
    for bit, representative in changed.output_bits:
        if frozen_values.get(frozen_outputs[bit]) != changed_values.get(representative):
            sys.exit(f"eco_patch: output {bit} has changed logic, which the patch does not handle")

    # Copy the cones of those registers' inputs.
    cells = {}
    nets = {}
    edges = {}

    def net_of(bit):
        """A patch net for a changed-netlist net, or the frozen object that stands at its edge."""
        if bit in nets:
            return nets[bit]
        if bit.startswith("1'b"):
            sys.exit(f"eco_patch: constant {bit} on a cone input; map it to a tie cell in synthesis")
        if bit in changed.input_bits:
            reference = {"port": changed.input_bits[bit]}
        elif bit not in changed.driver:
            sys.exit(f"eco_patch: net {bit} in a changed cone has no driver")
        else:
            name, pin = changed.driver[bit]
            if changed.is_boundary(name):
                if name not in frozen.cells and name not in added_registers:
                    sys.exit(f"eco_patch: {name} is not in the frozen netlist")
                reference = {"instance": name, "pin": pin}
            else:
                reference = {"net": f"eco_net_{len(nets)}"}
                nets[bit] = reference
                copy(name)
                return reference
        nets[bit] = reference
        return reference

    def copy(name):
        if name in cells:
            return
        master, pins = changed.cells[name]
        entry = {"name": f"eco_cell_{len(cells)}", "master": master, "pins": {}}
        cells[name] = entry
        for pin, bit in sorted(pins.items()):
            entry["pins"][pin] = net_of(bit)

    # A new register's clock is taken from a frozen register on the same clock net, the one with the
    # longest common name, so that it hangs on that register's leaf of the tree.
    def clock_sibling(name, bit):
        best, best_length = None, -1
        for load, pin in changed.loads[bit]:
            if load == name or load not in frozen.cells or not changed.is_boundary(load):
                continue
            length = len(os.path.commonprefix([load, name]))
            if length > best_length:
                best, best_length = (load, pin), length
        if best is None:
            sys.exit(f"eco_patch: no frozen register shares the clock of {name}")
        return {"clock_of": best[0], "pin": best[1]}

    registers = []
    for name in added_registers + changed_registers:
        master, pins = changed.cells[name]
        entry = {"name": name, "master": master, "added": name in added_registers, "pins": {}}
        for pin, bit in sorted(pins.items()):
            direction = changed.directions[master][pin]
            if direction == "OUTPUT":
                if name in added_registers:
                    reference = {"net": f"eco_net_{len(nets)}"}
                    nets[bit] = reference
                    entry["pins"][pin] = reference
                continue
            if pin == "CLK":
                if name in added_registers:
                    entry["pins"][pin] = clock_sibling(name, bit)
                continue
            if name in added_registers or pin in changed_pins[name]:
                entry["pins"][pin] = net_of(bit)
        registers.append(entry)

    # Nets that an added register drives reach only other changed cones, which the patch holds.
    for name in added_registers:
        for pin, bit in changed.cells[name][1].items():
            if changed.directions[changed.cells[name][0]][pin] == "OUTPUT":
                for load, _ in changed.loads[bit]:
                    if changed.is_boundary(load) and load not in added_registers and load not in changed_registers:
                        sys.exit(f"eco_patch: added register {name} feeds unchanged register {load}")

    masters = defaultdict(int)
    for entry in cells.values():
        masters[entry["master"]] += 1
    patch = {
        "frozen": arguments.frozen,
        "changed": arguments.changed,
        "registers": registers,
        "cells": list(cells.values()),
        "nets": sorted({reference["net"] for reference in nets.values() if "net" in reference}),
    }
    Path(arguments.out).write_text(json.dumps(patch, indent=1) + "\n")
    print(f"eco_patch: {len(frozen_boundary)} frozen and {len(changed_boundary)} changed registers, clock gates and macros")
    print(f"eco_patch: {renamed} unnamed registers paired by their cones")
    print(f"eco_patch: {len(added_registers)} registers added, {len(changed_registers)} with changed inputs")
    print(f"eco_patch: {len(cells)} gates and {len(patch['nets'])} nets in their cones")
    print("eco_patch: gates by master: " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())))
    prefixes = defaultdict(int)
    for name in changed_registers:
        prefixes[re.sub(r"\[\d+\]", "[*]", name)] += 1
    for prefix, count in sorted(prefixes.items()):
        print(f"eco_patch: changed {count} x {prefix}")


if __name__ == "__main__":
    main()
