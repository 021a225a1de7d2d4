#!/usr/bin/env python3
# copy of a block timing model without the setup arc of one input pin
import re
import sys


def block_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("model_drop_arc: unbalanced braces")


source, port, target = sys.argv[1:4]
text = open(source).read()
pin = re.search(r'pin\("%s"\)\s*\{' % re.escape(port), text)
if not pin:
    sys.exit(f"model_drop_arc: no pin {port} in {source}")
pin_end = block_end(text, pin.start())
for group in re.finditer(r"timing\(\)\s*\{", text[pin.start():pin_end]):
    start = pin.start() + group.start()
    end = block_end(text, start)
    if re.search(r"timing_type\s*:\s*setup_rising;", text[start:end]):
        open(target, "w").write(text[:start] + text[end:])
        print(f"model_drop_arc: setup arc of {port} removed")
        sys.exit(0)
sys.exit(f"model_drop_arc: {port} has no setup arc in {source}")
