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

# the link chain's middle cell is bypassed: its successor takes the middle cell's scan input
position = len(chains[12]) // 2
dropped = chains[12][position]
successor = chains[12][position + 1]
net = scan_input(text, dropped).group(1)
pin = scan_input(text, successor)
text = text[:pin.start(1)] + net + text[pin.end(1):]

open(output, "w").write(text)
print(f"{successor} now takes {net}, so {dropped} (chain 12, position {position}) is off the chain")
