#!/usr/bin/env python3
"""Failing paths by class, core-launched crossings against their step, and two timings compared.

usage: timing_gap.py classes REPORT.json [...]
       timing_gap.py crossings CROSSINGS.json CHECK_CLOCKS_SLOW.txt PERIOD_PS
       timing_gap.py compare BASE.json OTHER.json
"""
import collections
import json
import re
import statistics
import sys

VT_SUFFIX = {"_SL": "SLVT", "_L": "LVT", "_R": "RVT"}
ORDER = ["reset and held ports", "crossings", "AXI ports", "FIFO macros to the east edge", "return buffer address",
         "remap read-and-compare", "clock gate enables", "OCC and root muxes", "tag tracker loop"]


def load(path):
    with open(path) as file:
        text = file.read()
    if not text.strip():
        sys.exit(f"{path} is empty")
    return json.loads(text)["checks"]


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else ""


def is_macro(cell):
    return cell.startswith("fake")


def classify(check):
    start, end = check["startpoint"], check["endpoint"]
    start_port, end_port = "/" not in start, "/" not in end
    points = check["source_path"]
    instances = [point["instance"] for point in points]
    end_cell = points[-1]["cell"]
    bounded = check["type"] == "path_delay"
    if bounded and (start_port or end_port):
        return "reset and held ports"
    if bounded:
        return "crossings"
    if re.match(r"(s_axi_|mbox_irq)", start) or re.match(r"(s_axi_|mbox_irq)", end):
        return "AXI ports"
    if start.startswith("phy_") or end.startswith("phy_") or \
            (is_macro(points[0]["cell"]) and re.match(r"u_(tx|rx)fifo", instances[0])):
        return "FIFO macros to the east edge"
    if is_macro(end_cell) and instance(end).startswith("u_return_buffer"):
        return "return buffer address"
    if any(name.startswith("u_remap") for name in instances):
        return "remap read-and-compare"
    if end_cell.startswith("ICG"):
        return "clock gate enables"
    if any(re.match(r"u_(occ_|rx_test_mux|ring_test_mux)", name) for name in (instance(start), instance(end))):
        return "OCC and root muxes"
    if instance(start).startswith("u_tag_tracker") or instance(end).startswith("u_tag_tracker"):
        return "tag tracker loop"
    module = instance(end).split(".")[0] if "." in instance(end) else "top level"
    return "other, " + module


def data_points(check):
    # the path starts at the launching pin; its clock pin, the last of the clock path, adds the
    # launch arc
    points = check["source_path"]
    clock = check.get("source_clock_path") or []
    if clock and clock[-1]["instance"] and clock[-1]["instance"] == points[0]["instance"]:
        return [clock[-1]] + points
    return points


def measure(check):
    # cell arcs join two pins of one instance, wire arcs two instances
    points = data_points(check)
    total = points[-1]["arrival"] - points[0]["arrival"]
    cell = wire = macro = 0.0
    depth = buffers = 0
    vts = collections.Counter()
    for previous, point in zip(points, points[1:]):
        step = point["arrival"] - previous["arrival"]
        if point["instance"] and point["instance"] == previous["instance"]:
            cell += step
            if is_macro(point["cell"]):
                macro += step
            elif previous is not points[0]:
                depth += 1
                buffers += point["cell"].startswith(("BUF", "INV"))
            for suffix, vt in VT_SUFFIX.items():
                if point["cell"].endswith("_ASAP7_75t" + suffix):
                    vts[vt] += 1
                    break
        else:
            wire += step
    end_macro = is_macro(points[-1]["cell"])
    return {"slack": check["slack"] * 1e12, "delay": total * 1e12, "depth": depth, "buffers": buffers,
            "wire": wire / total if total > 0 else 0.0,
            "macro": (macro + (check["margin"] if end_macro else 0.0)) / (total + check["margin"]) if total > 0 else 0.0,
            "vts": vts}


def classes(paths):
    for path in paths:
        checks = [check for check in load(path) if check["slack"] < 0]
        by_class = collections.defaultdict(list)
        for check in checks:
            by_class[classify(check)].append((check, measure(check)))
        total = sum(check["slack"] for check in checks) * 1e12
        worst = min((check["slack"] for check in checks), default=0.0) * 1e12
        print(f"{path}: {len(checks)} failing endpoints, worst {worst:.1f} ps, total {total:.1f} ps")
        if not checks:
            continue
        print(f"  {'class':34} {'ends':>5} {'worst':>8} {'total':>9} {'depth':>5} {'bufs':>4} {'LVT':>4} {'RVT':>4} "
              f"{'SLVT':>4} {'wire':>5} {'macro':>5}  worst path")
        names = sorted(by_class, key=lambda name: (ORDER.index(name) if name in ORDER else len(ORDER), name))
        for name in names:
            items = by_class[name]
            worst_check, worst_measure = min(items, key=lambda item: item[1]["slack"])
            vts = sum((item[1]["vts"] for item in items), collections.Counter())
            cells = sum(vts.values()) or 1
            print(f"  {name:34} {len(items):5d} {worst_measure['slack']:8.1f} {sum(m['slack'] for _, m in items):9.1f} "
                  f"{statistics.median(m['depth'] for _, m in items):5.0f} "
                  f"{statistics.median(m['buffers'] for _, m in items):4.0f} "
                  f"{100 * vts['LVT'] / cells:3.0f}% {100 * vts['RVT'] / cells:3.0f}% {100 * vts['SLVT'] / cells:3.0f}% "
                  f"{100 * statistics.mean(m['wire'] for _, m in items):4.0f}% "
                  f"{100 * statistics.mean(m['macro'] for _, m in items):4.0f}%  "
                  f"{worst_check['startpoint']} to {worst_check['endpoint']}")


def skews(path):
    # check-clocks' report: clock corner sinks insertion late skew latest_sink, one line per leg
    found = {}
    with open(path) as file:
        for line in file:
            words = line.split()
            if len(words) == 7 and words[0] != "clock":
                found[words[0]] = float(words[5])
    if not found:
        sys.exit(f"{path} gives no skew")
    return found


def crossings(path, trees, period):
    # a gray count launched on core_clk steps once a period; its data path and both skews must fit in it
    skew = skews(trees)
    longest = {}
    for check in load(path):
        start = instance(check["startpoint"])
        group = re.sub(r"\[\d+\]_reg$", "", start)
        points = data_points(check)
        delay = (points[-1]["arrival"] - points[0]["arrival"]) * 1e12
        key = (group, check["target_clock"])
        if key not in longest or delay > longest[key][0]:
            longest[key] = (delay, start, check["endpoint"])
    print(f"{'launch register group':44} {'capture':9} {'data ps':>8} {'budget ps':>9}  longest path")
    for (group, capture), (delay, start, end) in sorted(longest.items(), key=lambda item: -item[1][0]):
        launch_skew = skew["core_clk_func"]
        capture_skew = skew.get(capture + "_func", skew.get(capture, 0.0))
        budget = period - launch_skew - capture_skew
        print(f"{group:44} {capture:9} {delay:8.1f} {budget:9.1f}  {start} to {end}")
    print("skews used: " + ", ".join(f"{name} {value:.1f} ps" for name, value in sorted(skew.items())))


def worst_by_endpoint(checks):
    worst = {}
    for check in checks:
        if check["endpoint"] not in worst or check["slack"] < worst[check["endpoint"]]["slack"]:
            worst[check["endpoint"]] = check
    return worst


def compare(base_path, other_path):
    base, other = worst_by_endpoint(load(base_path)), worst_by_endpoint(load(other_path))
    by_class = collections.defaultdict(list)
    for end in base.keys() & other.keys():
        by_class[classify(base[end])].append(((other[end]["slack"] - base[end]["slack"]) * 1e12, end,
                                              base[end]["slack"] * 1e12))
    print(f"{len(base.keys() & other.keys())} endpoints in both; slack of the second less the first")
    print(f"  {'class':34} {'ends':>5} {'mean':>7} {'min':>7} {'max':>7}  worst endpoint of the first")
    for name in sorted(by_class, key=lambda name: (ORDER.index(name) if name in ORDER else len(ORDER), name)):
        items = by_class[name]
        differences = [item[0] for item in items]
        worst = min(items, key=lambda item: item[2])
        print(f"  {name:34} {len(items):5d} {statistics.mean(differences):7.1f} {min(differences):7.1f} "
              f"{max(differences):7.1f}  {worst[1]} ({worst[2]:.1f} ps, {worst[0]:+.1f})")


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    command, arguments = sys.argv[1], sys.argv[2:]
    if command == "classes":
        classes(arguments)
    elif command == "crossings" and len(arguments) == 3:
        crossings(arguments[0], arguments[1], float(arguments[2]))
    elif command == "compare" and len(arguments) == 2:
        compare(*arguments)
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
