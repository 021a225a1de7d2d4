#!/usr/bin/env python3
"""Writes the 1.25 GHz grade's test programming note from the base's.

usage: grade_test_note.py BASE.rst GRADE.rst [--check]

Every figure that follows the core period or the grade's own layout and runs is replaced, and each
replaced text must occur in the base note exactly as often as stated, so that a change there stops
this script instead of leaving an 888.9 ps figure in the grade's note. With --check, the grade's
note must equal what the script would write.
"""
import sys

TITLE = "Sabie-C2C test programming note"
GRADE_TITLE = "Sabie-C2C test programming note, 1.25 GHz grade"

# (base text, grade text, occurrences in the base note)
REPLACEMENTS = [
    ("     - 888.9 ps and 1000 ps (constraints)", "     - 800 ps and 1000 ps (constraints)", 1),
    ("     - settled at least 800 ps before a capture edge (constraints)",
     "     - settled at least 700 ps before a capture edge (constraints)", 1),
    ("   * - period\n     - 888.9 ps\n", "   * - period\n     - 800 ps\n", 1),
    ("     - 2 to 3 cycles, 1.778 to 2.667 ns", "     - 2 to 3 cycles, 1.600 to 2.400 ns", 1),
    ("     - at most 4.5 cycles, 4.000 ns", "     - at most 4.5 cycles, 3.600 ns", 1),
    ("     - at most 5.5 cycles, 4.889 ns", "     - at most 5.5 cycles, 4.400 ns", 1),
    # occ-sim at CORE_PERIOD_PS=800, seeds 1 to 3
    ("     - 1.778 to 2.665 ns\n     - 2.001 to 2.999 ns", "     - 1.600 to 2.400 ns\n     - 2.001 to 2.996 ns", 1),
    ("     - at most 3.999 ns\n     - at most 4.499 ns", "     - at most 3.600 ns\n     - at most 4.496 ns", 1),
    ("are bounded to 800 ps by the constraints, well inside the 1.778 ns before the first core pulse",
     "are bounded to 700 ps by the constraints, well inside the 1.600 ns before the first core pulse", 1),
    ("The constraints bound the paths from the reset ports to 800 ps with no clock, so the port must be steady 800 ps "
     "before the trigger",
     "The constraints bound the paths from the reset ports to 700 ps with no clock, so the port must be steady 700 ps "
     "before the trigger", 1),
    ("on free-running functional clocks of 888.9 ps (core) and 1000 ps (link)",
     "on free-running functional clocks of 800 ps (core) and 1000 ps (link)", 1),
]

INTRODUCTION = (
    "This note is for the 1.25 GHz grade of Sabie-C2C (configuration ``sabie_c2c_1p25g``), whose ``core_clk`` runs "
    "at 800 ps in functional operation and in at-speed capture. It is the 1.125 GHz note with every figure that "
    "follows the core period replaced by the grade's, and is written by flow/grade_test_note.py, so it is not "
    "edited by hand. A tester set up from the 1.125 GHz note would screen these parts at the slower clock.\n\n"
)


def grade_note(text):
    for old, new, count in REPLACEMENTS:
        found = text.count(old)
        if found != count:
            raise SystemExit(f"the base note holds {found} copies of {old!r}, not {count}")
        text = text.replace(old, new)
    head = f"{TITLE}\n{'=' * len(TITLE)}\n\n"
    if not text.startswith(head):
        raise SystemExit("the base note does not open with its title")
    text = f"{GRADE_TITLE}\n{'=' * len(GRADE_TITLE)}\n\n" + INTRODUCTION + text[len(head):]
    for stale in ("888.9", "1.778", "0.889"):
        if stale in text:
            raise SystemExit(f"the grade's note still holds {stale}")
    return text


def main():
    arguments = [argument for argument in sys.argv[1:] if argument != "--check"]
    if len(arguments) != 2:
        raise SystemExit(__doc__)
    with open(arguments[0]) as file:
        text = grade_note(file.read())
    if "--check" in sys.argv:
        with open(arguments[1]) as file:
            if file.read() != text:
                raise SystemExit(f"FAIL {arguments[1]} differs from what flow/grade_test_note.py writes")
        print(f"PASS {arguments[1]} is what flow/grade_test_note.py writes from {arguments[0]}")
        return
    with open(arguments[1], "w") as file:
        file.write(text)


if __name__ == "__main__":
    main()
