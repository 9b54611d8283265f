import argparse
import re
import sys
from pathlib import Path

CHAINS = 8
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|[\[\]:(){},;.=]", re.S)

SCAN_FLOP = re.compile(r"^SDFH")
SPARE_FLOP = re.compile(r"spare_\d+_flop")
BUFFER = re.compile(r"^(BUF|HB|assign$)")
INVERTER = re.compile(r"^(INV|CKINV)")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # name -> (direction, msb, lsb)
        self.port_order = []
        self.vectors = {}        # name -> (msb, lsb) of every bus, ports and wires
        self.instances = []      # (master, name, {pin bit: net})
        self.sinks = {}          # net -> [(instance index, pin bit)]

    def port_bits(self, name):
        direction, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


# PARSER
# Reads the structural Verilog that OpenROAD writes: modules of cell instances with named pins, bit and
# part selects, concatenations and assignments. An escaped name keeps its backslash, so \a[0] and bit 0 of bus a stay
# apart as they do in the simulator.
def parse(path, modules):
    text = Path(path).read_text()
    tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise NetlistError(f"{path}: unexpected end of file")
        token = tokens[position]
        if expected is not None and token != expected:
            raise NetlistError(f"{path}: expected '{expected}' at token {position}, found '{token}'")
        position += 1
        return token

    def peek():
        return tokens[position] if position < len(tokens) else None

    def expression():
        token = take()
        if token == "{":
            bits = []
            while True:
                bits.extend(expression())
                if take() == "}":
                    return bits
        if re.match(r"\d+'", token):
            width, value = token.split("'")
            radix = value[0].lower()
            digits = value[1:].replace("_", "")
            if radix != "b":
                digits = bin(int(digits, {"h": 16, "d": 10}[radix]))[2:]
            digits = digits.zfill(int(width))[-int(width):]
            return [f"1'b{digit.lower()}" for digit in digits]
        if peek() == "[":
            take("[")
            msb = int(take())
            lsb = msb
            if peek() == ":":
                take(":")
                lsb = int(take())
            take("]")
            step = -1 if msb >= lsb else 1
            return [f"{token}[{bit}]" for bit in range(msb, lsb + step, step)]
        if token in module.vectors:
            msb, lsb = module.vectors[token]
            step = -1 if msb >= lsb else 1
            return [f"{token}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [token]

    while position < len(tokens):
        take("module")
        module = Module(take())
        modules[module.name] = module
        if peek() == "(":
            take("(")
            while take() != ")":
                pass
        take(";")

        while peek() != "endmodule":
            keyword = take()
            if keyword in ("input", "output", "inout", "wire"):
                msb = lsb = None
                if peek() == "[":
                    take("[")
                    msb = int(take())
                    take(":")
                    lsb = int(take())
                    take("]")
                while True:
                    name = take()
                    if msb is not None:
                        module.vectors[name] = (msb, lsb)
                    if keyword != "wire":
                        module.ports[name] = (keyword, msb, lsb)
                        module.port_order.append(name)
                    if take() == ";":
                        break
                continue
            # An assignment joins nets like a buffer, one per bit.
            if keyword == "assign":
                targets = expression()
                take("=")
                sources = expression()
                take(";")
                if len(targets) != len(sources):
                    raise NetlistError(f"{path}: assignment to {targets[0]} has unequal widths")
                for target, source in zip(targets, sources):
                    module.instances.append(("assign", f"assign {target}", {"A": [source], "Y": [target]}))
                continue

            master = keyword
            name = take()
            take("(")
            connections = {}
            while peek() != ")":
                take(".")
                pin = take()
                take("(")
                connections[pin] = [] if peek() == ")" else expression()
                take(")")
                if peek() == ",":
                    take(",")
            take(")")
            take(";")
            module.instances.append((master, name, connections))
        take("endmodule")


# Pin bits of an instance, with the bit names of the master's ports where the master is a module here.
def pin_bits(modules, master, connections):
    bits = {}
    for pin, nets in connections.items():
        if not nets:
            continue
        if master in modules and pin in modules[master].ports:
            names = modules[master].port_bits(pin)
            if len(names) != len(nets):
                raise NetlistError(f"{master} pin {pin} has {len(names)} bits and {len(nets)} connected")
        elif len(nets) == 1:
            names = [pin]
        else:
            names = [f"{pin}[{bit}]" for bit in range(len(nets) - 1, -1, -1)]
        for name, net in zip(names, nets):
            bits[name] = net
    return bits


def index_sinks(modules):
    for module in modules.values():
        for index, (master, name, connections) in enumerate(module.instances):
            bits = pin_bits(modules, master, connections)
            module.instances[index] = (master, name, bits)
            for pin, net in bits.items():
                if is_input(modules, master, pin):
                    module.sinks.setdefault(net, []).append((index, pin))


def is_input(modules, master, pin):
    if master in modules:
        base = pin.split("[")[0]
        return modules[master].ports.get(base, ("output",))[0] == "input"
    if SCAN_FLOP.match(master):
        return pin in ("D", "SE", "SI", "CLK")
    if BUFFER.match(master) or INVERTER.match(master):
        return pin == "A"
    return False


def output_net(master, bits):
    return bits.get("Y")


def is_scan_port(name, prefix):
    return re.fullmatch(rf"{prefix}\[\d+\]", name) is not None


# CHAIN TRACE
# From a net, the next chain element lies behind any tree of buffers and inverters: the SI pin of a scan
# flop, the scan input of a partition, or a scan output port. Exactly one must be found.
def next_elements(modules, module, net):
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in module.ports or current.split("[")[0] in module.ports:
            if is_scan_port(current, "scan_out"):
                found.append(("out", current, inversions))
        for index, pin in module.sinks.get(current, []):
            master, name, bits = module.instances[index]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", index, inversions))
            elif master in modules and is_scan_port(pin, "scan_in"):
                found.append(("enter", (index, pin), inversions))
            elif (BUFFER.match(master) or INVERTER.match(master)) and output_net(master, bits):
                step = 1 if INVERTER.match(master) else 0
                pending.append((output_net(master, bits), inversions + step))
    return found


def trace(modules, top, in_port, flop_limit):
    # Each frame is (module, instance path, instance index in the parent or None)
    stack = [(modules[top], "", None)]
    net = in_port
    length = 0
    inversions = 0
    segments = []             # (instance path, flops)
    flops = []
    last = in_port
    while True:
        module, path, _ = stack[-1]
        elements = next_elements(modules, module, net)
        if not elements:
            raise NetlistError(f"chain from {in_port} breaks after {last}")
        if len(elements) > 1:
            raise NetlistError(f"chain from {in_port} forks after {last}")
        kind, where, more = elements[0]
        inversions += more

        if kind == "flop":
            master, name, bits = module.instances[where]
            length += 1
            inversions += 1
            if segments and segments[-1][0] == path:
                segments[-1][1] += 1
            else:
                segments.append([path, 1])
            last = path + name
            flops.append(last)
            net = bits.get("QN")
            if net is None:
                raise NetlistError(f"scan flop {last} has no QN connection")
            if length > flop_limit:
                raise NetlistError(f"chain from {in_port} does not end")
        elif kind == "enter":
            index, pin = where
            master, name, bits = module.instances[index]
            stack.append((modules[master], path + name + ".", index))
            net = pin
        else:
            if len(stack) == 1:
                return {"out": where, "length": length, "inversions": inversions, "segments": segments, "flops": flops}
            _, _, index = stack.pop()
            parent = stack[-1][0]
            master, name, bits = parent.instances[index]
            if where not in bits:
                raise NetlistError(f"{path}{where} is not connected in the parent")
            net = bits[where]
            last = path + where


# Spare flops are found by name, whatever their master, so that a spare without scan is reported as
# one that lies on no chain. Each is (instance path, name, master).
def spare_flops(modules, name, path=""):
    found = []
    for master, instance, _ in modules[name].instances:
        if master in modules:
            found.extend(spare_flops(modules, master, path + instance + "."))
        elif SPARE_FLOP.fullmatch(instance.lstrip("\\")):
            found.append((path, instance, master))
    return found


def count_flops(modules, name):
    total = 0
    for master, _, _ in modules[name].instances:
        if SCAN_FLOP.match(master):
            total += 1
        elif master in modules:
            total += count_flops(modules, master)
    return total


# INSTANCE OF THE DESIGN
# Every input other than the clock, the scan ports and the resets is held low.
def write_instance(module, stream, resets):
    inputs = []
    for name in module.port_order:
        direction, msb, lsb = module.ports[name]
        if direction != "input":
            continue
        if name == "clk":
            inputs.append(".clk(clk)")
        elif name == "scan_en":
            inputs.append(".scan_en(scan_en)")
        elif name == "scan_in":
            inputs.append(".scan_in(scan_in)")
        elif name in resets:
            inputs.append(f".{name}({resets[name]})")
        else:
            width = 1 if msb is None else abs(msb - lsb) + 1
            inputs.append(f".{name}({width}'d0)")
    connections = inputs + [".scan_out(scan_out)"]
    stream.write(f"  {module.name} dut (\n    " + ",\n    ".join(connections) + "\n  );\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="folder for the bench's includes")
    parser.add_argument("--no-spares-expected", action="store_true",
                        help="pass netlists without spare flops, those of release 1.0")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    modules = {}
    for path in arguments.netlists:
        if not Path(path).is_file():
            print(f"missing netlist {path}")
            return 1
        try:
            parse(path, modules)
        except NetlistError as error:
            print(error)
            return 1
    if arguments.top not in modules:
        print(f"no module {arguments.top} in {' '.join(arguments.netlists)}")
        return 1
    index_sinks(modules)

    top = modules[arguments.top]
    for port, direction in (("clk", "input"), ("scan_en", "input"), ("scan_in", "input"), ("scan_out", "output")):
        if port not in top.ports or top.ports[port][0] != direction:
            print(f"{arguments.top} has no {direction} port {port}")
            return 1
    if len(top.port_bits("scan_in")) != CHAINS or len(top.port_bits("scan_out")) != CHAINS:
        print(f"{arguments.top} has {len(top.port_bits('scan_in'))} scan inputs and "
              f"{len(top.port_bits('scan_out'))} scan outputs, not {CHAINS}")
        return 1
    for master, name, _ in top.instances:
        if master in modules:
            print(f"block {name} ({master}) simulated from its own netlist")

    flop_total = count_flops(modules, arguments.top)
    spares = spare_flops(modules, arguments.top)
    results = []
    faults = 0
    for chain in range(CHAINS):
        in_port = f"scan_in[{chain}]"
        try:
            result = trace(modules, arguments.top, in_port, flop_total)
            if result["length"] == 0:
                raise NetlistError(f"chain from {in_port} holds no scan flop")
            if result["out"] != f"scan_out[{chain}]":
                raise NetlistError(f"chain from {in_port} ends at {result['out']}")
        except NetlistError as error:
            print(f"chain {chain}: {error}")
            faults += 1
            result = {"length": 0, "inversions": 0, "segments": [], "flops": []}
        results.append(result)

    chained = sum(result["length"] for result in results)
    spare_paths = {path + name for path, name, _ in spares}
    chained_spares = set()
    for chain, result in enumerate(results):
        on_chain = [flop for flop in result["flops"] if flop in spare_paths]
        chained_spares.update(on_chain)
        if result["length"]:
            parts = ", ".join(f"{path.rstrip('.') or arguments.top} {count}" for path, count in result["segments"])
            print(f"chain {chain}: {result['length']} flops, {result['inversions']} inversions, "
                  f"{len(on_chain)} spare ({parts})")
    print(f"scan flops: {flop_total}, on chains: {chained}")
    traced = faults == 0
    if traced and chained != flop_total:
        print(f"{flop_total - chained} scan flops lie on no chain")
        faults += 1

    # SPARE FLOPS
    blocks = {}
    for path, _, _ in spares:
        block = path.rstrip(".") or arguments.top
        blocks[block] = blocks.get(block, 0) + 1
    parts = ", ".join(f"{block} {count}" for block, count in blocks.items())
    print(f"spare flops: {len(spares)}, on chains: {len(chained_spares)}" + (f" ({parts})" if parts else ""))
    if not spares and not arguments.no_spares_expected:
        print(f"no spare flop in {arguments.top} or its blocks")
        faults += 1
    if traced:
        for path, name, master in spares:
            if path + name not in chained_spares:
                print(f"spare flop {path + name} ({master}) lies on no chain")
                faults += 1

    resets = {"rst": "1'b0", "rst_n": "1'b1", "axi_rst_n": "1'b1"}
    out = Path(arguments.out)
    with open(out / "chains.svh", "w") as stream:
        stream.write("// Written by tb/scan_shift/chains.py from the netlist.\n")
        stream.write(f"localparam int FLOPS = {chained};\n")
        stream.write(f"localparam int LONGEST = {max(result['length'] for result in results)};\n")
        stream.write("function automatic int chain_length(input int chain);\n  case (chain)\n")
        for chain, result in enumerate(results):
            stream.write(f"    {chain}: return {result['length']};\n")
        stream.write("    default: return 0;\n  endcase\nendfunction\n")
        stream.write("function automatic bit chain_inverts(input int chain);\n  case (chain)\n")
        for chain, result in enumerate(results):
            stream.write(f"    {chain}: return 1'b{result['inversions'] % 2};\n")
        stream.write("    default: return 1'b0;\n  endcase\nendfunction\n")
    with open(out / "instance.svh", "w") as stream:
        stream.write("// Written by tb/scan_shift/chains.py from the netlist.\n")
        write_instance(top, stream, resets)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
