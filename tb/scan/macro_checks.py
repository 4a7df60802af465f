#!/usr/bin/env python3
"""usage: macro_checks.py NETLIST TOP MINIMUM CHECKS_OUT MODEL..."""

import re
import sys

# enable pin and the clock that samples it
ENABLES = {"ce_in": "clk", "we_in": "clk", "ren_in": "rclk", "wen_in": "wclk"}

MODULE = re.compile(r"^\s*module\s+(\w+)\s*(?:#\s*\(.*?\))?\s*\((.*?)\)\s*;", re.M | re.S)
PORT = re.compile(r"\b(?:input|output|inout)\b[^,;)]*?(\w+)\s*(?=[,)]|$)", re.S)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)


def models(paths):
    found = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in MODULE.finditer(text):
            ports = set(PORT.findall(match.group(2)))
            pins = [pin for pin in ENABLES if pin in ports]
            if not pins:
                sys.exit(f"macro checks: model {match.group(1)} in {path} has none of the enable pins {', '.join(ENABLES)}")
            for pin in pins:
                if ENABLES[pin] not in ports:
                    sys.exit(f"macro checks: model {match.group(1)} has {pin} but no {ENABLES[pin]}")
            found[match.group(1)] = pins
    if not found:
        sys.exit("macro checks: no macro models")
    return found


def instances(netlist, top, cells):
    with open(netlist) as handle:
        text = handle.read()
    found = []
    module = None
    for line in text.splitlines():
        header = re.match(r"\s*module\s+(\w+)", line)
        if header:
            module = header.group(1)
            continue
        match = INSTANCE.match(line)
        if match and match.group(1) in cells:
            # a path into a submodule would need its parent's instance name as well
            if module != top:
                sys.exit(f"macro checks: {match.group(1)} {match.group(2)} sits in module {module}, only a flat {top} is supported")
            found.append((match.group(2), match.group(1)))
    return found


def reference(name, pin):
    if name.startswith("\\"):
        return f"dut.{name} .{pin}"
    return f"dut.{name}.{pin}"


def main():
    if len(sys.argv) < 6:
        sys.exit(__doc__)
    netlist, top, minimum, out = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]
    cells = models(sys.argv[5:])
    macros = instances(netlist, top, cells)
    if len(macros) < minimum:
        listed = ", ".join(name.lstrip("\\") for name, _ in macros) or "none"
        sys.exit(f"macro checks: {len(macros)} macros in {netlist} ({listed}), at least {minimum} expected")

    lines = [f"localparam int Macros = {len(macros)};", ""]
    tally = ["task automatic tally_macros;"]
    check = 0
    for index, (name, cell) in enumerate(macros):
        plain = name.lstrip("\\")
        tally.append(f'  macro_name[{index}] = "{plain}";')
        tally.append(f'  macro_cell[{index}] = "{cell}";')
        for pin in cells[cell]:
            lines.append(f'scan_enable_check #(.Macro("{plain}"), .Pin("{pin}")) u_enable_{check} (')
            lines.append(f"  .clock    ({reference(name, ENABLES[pin])}),")
            lines.append(f"  .enable   ({reference(name, pin)}),")
            lines.append("  .shifting (shifting)")
            lines.append(");")
            tally.append(f'  tally({index}, "{pin}", u_enable_{check}.edges, u_enable_{check}.violations);')
            check += 1
    tally.append("endtask")

    with open(out, "w") as handle:
        handle.write("\n".join(lines + [""] + tally) + "\n")
    print(f"macro checks: {len(macros)} macros, {check} enable pins")


if __name__ == "__main__":
    main()
