#!/usr/bin/env python3
import sys

source, output = sys.argv[1:3]
lines = open(source).read().splitlines()
edited = []
dropped = None
for line in lines:
    fields = line.split()
    # the first clock gate goes missing from the list of cells not scanned
    if dropped is None and fields[:1] == ["nonscan"] and fields[4] == "clock_gate":
        dropped = fields[1]
        continue
    # the link chain's tenth flop is given the wrong polarity
    if fields[:3] == ["flop", "12", "9"]:
        fields[5] = str(1 - int(fields[5]))
        line = " ".join(fields)
    # an rx chain claims capture through the core clock controller
    if fields[:2] == ["chain", "13"]:
        fields[6:8] = ["rx_clk", "u_occ_a"]
        line = " ".join(fields)
    edited.append(line)

open(output, "w").write("\n".join(edited) + "\n")
print(f"dropped {dropped} from the cells not scanned, flipped chain 12 position 9, moved chain 13's capture to u_occ_a")
