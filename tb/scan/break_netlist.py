#!/usr/bin/env python3
"""usage: break_netlist.py NETLIST MEMBERS BAD_NETLIST SWAP_CHAIN SE_CHAIN MACRO PIN"""

import re
import sys


def statement(text, name):
    escaped = re.escape(name)
    match = re.search(rf"^\s*\S+\s+(\\{escaped}\s|{escaped}\s*\()", text, re.M)
    if match is None:
        sys.exit(f"instance {name} not found")
    end = text.index(";", match.end())
    return match.start(), end + 1


def pin_span(text, span, pin):
    start, end = span
    match = re.compile(rf"\.{pin}\(\s*(\\\S+\s+|[^\s)]+\s*)\)").search(text, start, end)
    if match is None:
        sys.exit(f"no {pin} pin in {text[start:end].split()[1]}")
    return match.start(1), match.end(1)


def main():
    if len(sys.argv) != 8:
        sys.exit(__doc__)
    good, members_path, bad = sys.argv[1:4]
    swap_chain, enable_chain = int(sys.argv[4]), int(sys.argv[5])
    macro, macro_pin = sys.argv[6:8]

    members = {}
    with open(members_path) as handle:
        for line in handle:
            chain, position, name = line.split(maxsplit=2)
            members.setdefault(int(chain), []).append(name.strip())
    with open(good) as handle:
        text = handle.read()

    # two scan inputs two flops apart trade nets, which cuts two flops out into a loop
    chain = members[swap_chain]
    first, second = chain[len(chain) // 2], chain[len(chain) // 2 + 2]
    first_pin = pin_span(text, statement(text, first), "SI")
    second_pin = pin_span(text, statement(text, second), "SI")
    first_net, second_net = text[first_pin[0]:first_pin[1]], text[second_pin[0]:second_pin[1]]
    edits = [(first_pin, second_net), (second_pin, first_net)]

    # one flop loses its scan enable
    flop = members[enable_chain][len(members[enable_chain]) // 3]
    edits.append((pin_span(text, statement(text, flop), "SE"), "1'b0"))

    # one macro enable follows scan_en instead of being held off by it
    macro_span = pin_span(text, statement(text, macro), macro_pin)
    macro_net = text[macro_span[0]:macro_span[1]]
    edits.append((macro_span, "scan_en"))

    for (start, end), replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    with open(bad, "w") as handle:
        handle.write(text)

    print(f"chain {swap_chain}: SI of {first} ({first_net.strip()}) and {second} ({second_net.strip()}) swapped")
    print(f"chain {enable_chain}: SE of {flop} tied low")
    print(f"macro {macro}: {macro_pin} moved from {macro_net.strip()} to scan_en")


if __name__ == "__main__":
    main()
