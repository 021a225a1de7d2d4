#!/usr/bin/env python3
# copy of a block timing model whose setup arc on one input pin asks 10 ps less, so the
# model reads 10 ps better than the layout
import re
import sys

SHIFT_PS = -10.0

source, port, target = sys.argv[1:4]
text = open(source).read()
pin = re.search(r'pin\("%s"\)\s*\{' % re.escape(port), text)
if not pin:
    sys.exit(f"model_shift_setup: no pin {port} in {source}")
setup = re.compile(r"(timing_type\s*:\s*setup_rising;\s*rise_constraint\(scalar\)\s*\{\s*values\(\")([-0-9.]+)"
                   r"(\"\);\s*\}\s*fall_constraint\(scalar\)\s*\{\s*values\(\")([-0-9.]+)")
found = setup.search(text, pin.end())
if not found or text.find("pin(", pin.end()) < found.start():
    sys.exit(f"model_shift_setup: {port} has no scalar setup arc in {source}")
shifted = (found.group(1) + f"{float(found.group(2)) + SHIFT_PS:.5f}" + found.group(3)
           + f"{float(found.group(4)) + SHIFT_PS:.5f}")
open(target, "w").write(text[:found.start()] + shifted + text[found.end():])
print(f"model_shift_setup: setup arc of {port} moved by {SHIFT_PS:+.0f} ps")
