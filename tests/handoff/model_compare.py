#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

BOUND_PS = 5.0
SHOWN = 12

parser = argparse.ArgumentParser()
parser.add_argument("runs", nargs="+", help="MODE:CORNER:FLAT_DIR:CONTEXT_DIR:LIB")
parser.add_argument("--report", required=True)
args = parser.parse_args()


def number(text):
    return None if text == "-" else float(text)


def read_rows(path, width):
    rows = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) != width:
            sys.exit(f"MODEL CHECK FAIL: cannot read {path}: {line!r}")
        rows[fields[0]] = fields[1:]
    return rows


def interface(port):
    if port.endswith("_rst_n"):
        return "reset"
    for prefix, name in (("s_axi_", "axi"), ("mbox_irq", "axi"), ("phy_tx", "phy_tx"), ("phy_rx", "phy_rx"),
                         ("ring_", "ring"), ("scan_", "scan"), ("test_mode", "scan")):
        if port.startswith(prefix):
            return name
    return "other"


def pin_groups(text):
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        depth, index = 1, match.end()
        while depth and index < len(text):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        yield match.group(1), text[match.end():index]


# the checks each pin of the model can carry, and the clock tree paths of each clock pin (rise)
def read_model(lib_path):
    arcs = {}
    trees = {}
    for pin, body in pin_groups(Path(lib_path).read_text()):
        for group in re.findall(r"timing\(\)\s*\{(.*?)\n\s*\}\n", body, re.S):
            kind = re.search(r"timing_type\s*:\s*(\w+);", group)
            kind = kind.group(1) if kind else "combinational"
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
            if kind.startswith("setup") or kind.startswith("recovery"):
                arcs.setdefault(pin, set()).add("setup")
            elif kind.startswith("hold") or kind.startswith("removal"):
                arcs.setdefault(pin, set()).add("hold")
            elif kind in ("combinational", "rising_edge", "falling_edge"):
                arcs.setdefault(pin, set()).update(("setup", "hold"))
                if kind == "combinational" and related:
                    arcs.setdefault(related.group(1), set()).update(("setup", "hold"))
            elif kind.endswith("clock_tree_path"):
                value = re.search(r'cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)', group)
                if value:
                    trees.setdefault(pin, {})[kind.split("_")[0]] = float(value.group(1))
    return arcs, trees


report = open(args.report, "w")


def say(line=""):
    print(line)
    report.write(line + "\n")


failures = []
for run in args.runs:
    mode, corner, flat_dir, context_dir, lib = run.split(":")
    label = f"{mode} {corner}"
    for path in (f"{flat_dir}/flat_ports.txt", f"{flat_dir}/flat_clocks.txt", f"{context_dir}/context_ports.txt",
                 f"{context_dir}/context_clocks.txt", lib):
        if not Path(path).is_file():
            sys.exit(f"MODEL CHECK FAIL: {label}: {path} is missing")
    flat = read_rows(f"{flat_dir}/flat_ports.txt", 4)
    context = read_rows(f"{context_dir}/context_ports.txt", 3)
    flat_clocks = read_rows(f"{flat_dir}/flat_clocks.txt", 7)
    context_clocks = read_rows(f"{context_dir}/context_clocks.txt", 3)
    arcs, trees = read_model(lib)
    clock_ports = {fields[0] for fields in flat_clocks.values()}

    rows = []
    missing = []
    extra = []
    for port, (kind, *flat_slacks) in sorted(flat.items()):
        if kind == "clock" or port in clock_ports:
            continue
        if port not in context:
            missing.append((port, "port"))
            continue
        row = {"port": port, "group": interface(port), "kind": kind}
        worst = 0.0
        for check, flat_text, model_text in zip(("setup", "hold"), flat_slacks, context[port]):
            flat_slack, model_slack = number(flat_text), number(model_text)
            # a bound from a port ends at the model's pin when the pin has no arc, which is no check
            if check not in arcs.get(port, set()):
                model_slack = None
            row[check] = (flat_slack, model_slack, None)
            if flat_slack is not None and model_slack is None:
                missing.append((port, check))
            elif flat_slack is None and model_slack is not None:
                extra.append((port, check))
            elif flat_slack is not None:
                difference = model_slack - flat_slack
                row[check] = (flat_slack, model_slack, difference)
                worst = max(worst, abs(difference))
        row["worst"] = worst
        rows.append(row)

    say(f"model check {label}: {len(rows)} ports compared, bound {BOUND_PS:.0f} ps, difference is model minus flat slack")
    say(f"{'port':<22} {'group':<7} {'setup flat':>10} {'model':>8} {'diff':>7} {'hold flat':>10} {'model':>8} {'diff':>7}")

    def cells(value):
        flat_slack, model_slack, difference = value
        show = lambda item, width: f"{'-' if item is None else f'{item:.1f}':>{width}}"
        diff = "-" if difference is None else f"{difference:+.1f}"
        return f"{show(flat_slack, 10)} {show(model_slack, 8)} {diff:>7}"

    ranked = sorted(rows, key=lambda row: -row["worst"])
    for index, row in enumerate(ranked):
        line = f"{row['port']:<22} {row['group']:<7} {cells(row['setup'])} {cells(row['hold'])}"
        if index < SHOWN:
            say(line)
        else:
            report.write(line + "\n")

    say(f"{'group':<8} {'ports':>5} {'over':>5} {'setup diff':>16} {'hold diff':>16}")
    for group in sorted({row["group"] for row in rows}):
        members = [row for row in rows if row["group"] == group]
        over = sum(1 for row in members if row["worst"] > BOUND_PS)
        spans = []
        for check in ("setup", "hold"):
            values = [row[check][2] for row in members if row[check][2] is not None]
            spans.append(f"{min(values):+.1f} .. {max(values):+.1f}" if values else "-")
        say(f"{group:<8} {len(members):>5} {over:>5} {spans[0]:>16} {spans[1]:>16}")

    notes = [f"missing {check} arc: {port} is timed in the flat run and has no {check} path in the model"
             for port, check in missing]
    notes += [f"extra {check} arc: {port} has a {check} path in the model and none in the flat run" for port, check in extra]
    for index, note in enumerate(notes):
        if index < SHOWN:
            say(note)
        else:
            report.write(note + "\n")
    if len(notes) > SHOWN:
        say(f"{len(notes) - SHOWN} more arcs missing or extra, listed in {args.report}")

    # insertion delay: the model's clock tree paths after the context's pin driver, against the flat
    # arrival midway between early and late at every register and macro clock pin
    say(f"{'clock':<10} {'sinks':>6} {'model min':>9} {'max':>7} {'driver':>7} {'flat earliest':>13} {'mean':>7} {'latest':>7} "
        f"{'diff min':>8} {'max':>6}")
    clock_over = []
    for clock, (port, sinks, driver, earliest, mean, latest) in sorted(flat_clocks.items()):
        if int(sinks) == 0:
            say(f"{clock:<10} {0:>6} no register reaches this clock in {mode}")
            continue
        tree = trees.get(port, {})
        if "min" not in tree or "max" not in tree:
            clock_over.append(clock)
            say(f"{clock:<10} {sinks:>6} the model has no clock tree path on {port}")
            continue
        pin = float(context_clocks[clock][1]) if clock in context_clocks else None
        if pin is None:
            clock_over.append(clock)
            say(f"{clock:<10} {sinks:>6} the context has no arrival at {port}")
            continue
        driver = float(driver)
        flat_early, flat_mean, flat_late = (float(value) + driver for value in (earliest, mean, latest))
        low = tree["min"] + pin - flat_early
        high = tree["max"] + pin - flat_late
        if max(abs(low), abs(high)) > BOUND_PS:
            clock_over.append(clock)
        say(f"{clock:<10} {sinks:>6} {tree['min']:>9.1f} {tree['max']:>7.1f} {pin:>7.1f} {flat_early:>13.1f} {flat_mean:>7.1f} "
            f"{flat_late:>7.1f} {low:>+8.1f} {high:>+6.1f}")
    say()

    over = [row for row in rows if row["worst"] > BOUND_PS]
    reasons = []
    if over:
        worst = ranked[0]
        check = max(("setup", "hold"), key=lambda name: abs(worst[name][2] or 0.0))
        reasons.append(f"{len(over)} ports differ by more than {BOUND_PS:.0f} ps "
                       f"(worst {worst[check][2]:+.1f} ps, {check} at {worst['port']})")
    if missing:
        reasons.append(f"{len(missing)} checks timed flat have no arc in the model (first {missing[0][1]} at {missing[0][0]})")
    if extra:
        reasons.append(f"{len(extra)} checks in the model are not timed flat")
    if clock_over:
        reasons.append(f"insertion of {', '.join(clock_over)} differs by more than {BOUND_PS:.0f} ps")
    if reasons:
        failures.append(f"{label}: " + "; ".join(reasons))

verdict = "MODEL CHECK FAIL: " + " | ".join(failures) if failures else "MODEL CHECK PASS"
say(verdict)
report.close()
sys.exit(1 if failures else 0)
