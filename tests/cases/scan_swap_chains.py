#!/usr/bin/env python3
import re
import sys


def chain_cells(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["flop"]:
                chains.setdefault(int(fields[1]), {})[int(fields[2])] = fields[3]
    return chains


def scan_input(text, name):
    head = re.search(r"\s\\?" + re.escape(name) + r"\s+\(", text)
    if head is None:
        sys.exit(f"no instance {name}")
    start = head.end()
    end = text.index(");", start)
    pin = re.compile(r"\.SI\(([^)]*)\)").search(text, start, end)
    if pin is None:
        sys.exit(f"{name} has no SI connection")
    return pin


netlist, description, output = sys.argv[1:4]
text = open(netlist).read()
chains = chain_cells(description)

# chain 0 at half its length and chain 1 at a third take each other's scan input
first = chains[0][len(chains[0]) // 2]
second = chains[1][len(chains[1]) // 3]
first_pin = scan_input(text, first)
second_pin = scan_input(text, second)
edits = sorted([(first_pin, second_pin.group(1)), (second_pin, first_pin.group(1))], key=lambda edit: -edit[0].start(1))
for pin, net in edits:
    text = text[:pin.start(1)] + net + text[pin.end(1):]

open(output, "w").write(text)
print(f"swapped the SI nets of {first} (chain 0) and {second} (chain 1)")
