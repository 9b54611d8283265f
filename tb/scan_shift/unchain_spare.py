import argparse
import re
import sys
from pathlib import Path

MODULE = re.compile(r"^\s*module\b.*?^\s*endmodule\b", re.M | re.S)
SPARE = re.compile(r"^\s*(SDFH\w*)\s+(spare_\d+_flop)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^(){},\s]*)\s*\)")


def mentions(text, net):
    return len(re.findall(rf"(?<![\w$\\]){re.escape(net)}(?![\w$\[])", text))


def port_bases(module_text):
    bases = set()
    for declaration in re.findall(r"^\s*(?:input|output|inout)\b([^;]*);", module_text, re.M):
        declaration = re.sub(r"\[\s*\d+\s*:\s*\d+\s*\]", " ", declaration)
        bases.update(name.strip() for name in declaration.split(","))
    return bases


# The spare flop leaves its chain while the chain stays whole. Every pin on its QN net moves to its SI
# net, and its SI is tied low. A spare whose QN net is a port, or is used other than as a pin, is passed
# over, so that the copy needs no new assignment.
def unchain(module_text):
    ports = port_bases(module_text)
    for spare in SPARE.finditer(module_text):
        pins = dict(PIN.findall(spare.group(3)))
        scan_in = pins.get("SI", "")
        scan_out = pins.get("QN", "")
        if not scan_in or not scan_out or scan_in.startswith(("1'b", "1'B")):
            continue
        if scan_out.split("[")[0] in ports:
            continue

        before = module_text[:spare.start()]
        after = module_text[spare.end():]
        sink = re.compile(rf"(\.\w+\s*\(\s*){re.escape(scan_out)}(\s*\))")
        moved = len(sink.findall(before)) + len(sink.findall(after))
        declared = len(re.findall(rf"^\s*wire\s+{re.escape(scan_out)}\s*;", module_text, re.M))
        if moved == 0 or moved + declared != mentions(before + after, scan_out):
            continue

        instance = re.sub(rf"(\.SI\s*\(\s*){re.escape(scan_in)}(\s*\))", r"\g<1>1'b0\g<2>", spare.group(0), count=1)

        # An escaped name ends at white space.
        net = scan_in + " " if scan_in.startswith("\\") else scan_in

        def join(match):
            return match.group(1) + net + match.group(2)

        text = sink.sub(join, before) + instance + sink.sub(join, after)
        return spare.group(2), scan_in, scan_out, moved, text
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("copy")
    arguments = parser.parse_args()

    if not Path(arguments.netlist).is_file():
        print(f"missing netlist {arguments.netlist}", file=sys.stderr)
        return 1
    text = Path(arguments.netlist).read_text()

    for module in MODULE.finditer(text):
        result = unchain(module.group(0))
        if result is None:
            continue
        name, scan_in, scan_out, moved, module_text = result
        Path(arguments.copy).write_text(text[:module.start()] + module_text + text[module.end():])
        print(f"{name}: {moved} pins moved from QN net {scan_out} to SI net {scan_in}, SI tied low", file=sys.stderr)
        print(name)
        return 0

    print(f"no spare flop in {arguments.netlist} can be taken off its chain", file=sys.stderr)
    return 1


if __name__ == "__main__":
    sys.exit(main())
