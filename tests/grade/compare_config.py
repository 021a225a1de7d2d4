#!/usr/bin/env python3
"""The speed grade's configuration and design file against the base's.

usage: compare_config.py BASE.toml GRADE.toml GRADE.limits.toml BASE_DESIGN.json GRADE_DESIGN.json
"""
import json
import sys
import tomllib

GRADE = "sabie_c2c_1p25g"
CORE_PERIOD_NS = 0.8


def load_toml(path):
    with open(path, "rb") as file:
        return tomllib.load(file)


def held(entry, locked_entries):
    # a base entry leaves the grade's configuration where the grade's locked limits hold its name
    # in every one of its modes
    modes = set(entry.get("modes", []))
    for locked in locked_entries:
        if locked.get("name") == entry.get("name") and modes and modes <= set(locked.get("modes", [])):
            return True
    return False


def expected_config(base, limits):
    grade = json.loads(json.dumps(base))
    grade["include"] = f"signoff/{GRADE}.limits.toml"
    grade["design"] = f"design_{GRADE.split('_')[-1]}.json"
    grade["files"] = {key: path.replace("build/sabie_c2c/", f"build/{GRADE}/") for key, path in base["files"].items()}
    for mode in grade["mode"]:
        mode["sdc"] = [path.replace("constraints/", f"constraints/{GRADE}/") for path in mode["sdc"]]
    # a fault's build runs the grade's make target and writes into the grade's build folder
    for fault in grade.get("fault", []):
        if fault.get("build", "").startswith("make "):
            build = fault["build"].replace("make ", "make grade-", 1)
            fault["build"] = build.replace("build/sabie_c2c/", f"build/{GRADE}/")
    timing = grade.get("timing", {})
    locked_timing = limits.get("timing", {})
    for kind in ("clock", "port"):
        kept = [entry for entry in timing.get(kind, []) if not held(entry, locked_timing.get(kind, []))]
        if kept:
            timing[kind] = kept
        else:
            timing.pop(kind, None)
    return grade


def differences(expected, actual, path=""):
    found = []
    if isinstance(expected, dict) and isinstance(actual, dict):
        for key in sorted(set(expected) | set(actual)):
            where = f"{path}.{key}" if path else key
            if key not in actual:
                found.append(f"{where}: missing in the grade")
            elif key not in expected:
                found.append(f"{where}: not in the base")
            else:
                found += differences(expected[key], actual[key], where)
    elif isinstance(expected, list) and isinstance(actual, list) and len(expected) == len(actual):
        for index, (left, right) in enumerate(zip(expected, actual)):
            found += differences(left, right, f"{path}[{index}]")
    elif expected != actual:
        found.append(f"{path}: {expected!r} in the base, {actual!r} in the grade")
    return found


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    base_config, grade_config, grade_limits, base_design, grade_design = sys.argv[1:]
    faults = []

    expected = expected_config(load_toml(base_config), load_toml(grade_limits))
    faults += [f"configuration {fault}" for fault in differences(expected, load_toml(grade_config))]

    with open(base_design) as file:
        design = json.load(file)
    core = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
    if len(core) != 1:
        faults.append("design file: the base has no single core_clk")
    else:
        core[0]["period_ns"] = CORE_PERIOD_NS
        core[0]["target_ns"] = CORE_PERIOD_NS
    flow = design.get("flow", {})
    if "config" in flow:
        flow["config"] = flow["config"].replace("flow/sabie_c2c/", f"flow/{GRADE}/")
    if "sdc" in flow:
        flow["sdc"] = [path.replace("constraints/", f"constraints/{GRADE}/") for path in flow["sdc"]]
    with open(grade_design) as file:
        faults += [f"design file {fault}" for fault in differences(design, json.load(file))]

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(1)
    print(f"PASS {grade_config} and {grade_design} differ from the base only in the grade's names, paths, "
          f"core period and locked entries")


if __name__ == "__main__":
    main()
