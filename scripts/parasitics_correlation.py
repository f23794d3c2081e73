#!/usr/bin/env python3
"""Parasitics correlation with the sign-off"""

import argparse
import json
import os
import sys

NAME = "correlation"
UNITS_FF = {"FF": 1.0, "PF": 1000.0}
UNITS_OHM = {"OHM": 1.0, "KOHM": 1000.0}


def fail(message):
    print(f"{NAME}: FAIL {message}", flush=True)
    sys.exit(1)


def read_facts(path):
    """Read one step's facts: slacks by check, path ends and nets."""
    if not os.path.exists(path):
        fail(f"{path} is missing")
    facts = {"slack": {}, "nets": [], "spread": {}}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.rstrip("\n").split("\t")
            if words[0] == "slack" and len(words) == 3:
                facts["slack"][words[1]] = float(words[2])
            elif words[0] in ("startpoint", "endpoint") and len(words) == 2:
                facts[words[0]] = words[1]
            elif words[0] == "net" and len(words) == 3:
                facts["nets"].append(words[1])
            elif words[0] == "signoff_spef" and len(words) == 3:
                facts["signoff_spef"] = float(words[2])
            elif words[0] == "spread" and len(words) == 6:
                facts["spread"][words[1]] = (int(words[2]), float(words[3]), float(words[4]), float(words[5]))
            elif words[0] != "ratio":
                fail(f"{path}:{number}: line not understood")
    return facts


def plain(name):
    return name.replace("\\", "")


def read_nets(path, wanted=None):
    """Total capacitance (fF) and the sum of the resistors (ohm) of some nets, or of all."""
    if not os.path.exists(path):
        fail(f"{path} is missing")
    names = {}
    found = {}
    c_unit = r_unit = None
    state = None
    net = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*C_UNIT":
                c_unit = float(words[1]) * UNITS_FF[words[2].upper()]
            elif key == "*R_UNIT":
                r_unit = float(words[1]) * UNITS_OHM[words[2].upper()]
            elif key == "*D_NET":
                name = plain(names.get(words[1], words[1]))
                net = name if wanted is None or name in wanted else None
                if net is not None:
                    found[net] = [float(words[2]) * c_unit, 0.0]
                state = "net"
            elif key == "*RES":
                state = "res"
            elif key in ("*END", "*CAP", "*CONN"):
                state = "net"
            elif state is None and len(words) == 2 and key[1:].isdigit():
                names[key] = words[1]
            elif state == "res" and net is not None and len(words) == 4:
                found[net][1] += float(words[3]) * r_unit
    if c_unit is None or r_unit is None:
        fail(f"{path} has no *C_UNIT or *R_UNIT line")
    missing = [name for name in wanted or [] if name not in found]
    if missing:
        fail(f"{path} has no parasitics for {', '.join(missing)}")
    return found


def median(values):
    ordered = sorted(values)
    middle = len(ordered) // 2
    return ordered[middle] if len(ordered) % 2 else (ordered[middle - 1] + ordered[middle]) / 2


def compare_all(released, grade, signoff):
    """Sign-off's extraction over the flow's, for nets of a size."""
    bins = [(0.5, 2), (2, 5), (5, 10), (10, 20), (20, 50), (50, 100), (100, 1e9)]
    print(f"{NAME}: every net, sign-off's slow extraction over the flow's (C summed, R as median of the nets):")
    print(f"{NAME}: {'grade C (fF)':>16s} {'nets':>7s} {'C, grade':>9s} {'R, grade':>9s} {'R, released':>12s}")
    for low, high in bins:
        names = [name for name, (c, r) in grade.items() if low <= c < high and name in signoff and name in released]
        if not names:
            continue
        c_ratio = sum(signoff[name][0] for name in names) / sum(grade[name][0] for name in names)
        r_grade = median([signoff[name][1] / grade[name][1] for name in names if grade[name][1] > 0])
        r_released = median([signoff[name][1] / released[name][1] for name in names if released[name][1] > 0])
        span = f"{low:g} to {high:g}" if high < 1e9 else f"{low:g} and over"
        print(f"{NAME}: {span:>16s} {len(names):7d} {c_ratio:9.3f} {r_grade:9.3f} {r_released:12.3f}")


def main():
    parser = argparse.ArgumentParser(description="Sets the flow's worst slacks and the worst path's parasitics beside the sign-off's.")
    parser.add_argument("--base", required=True, help="folder of the run with the released parts' settings")
    parser.add_argument("--capacitance", required=True, help="folder of the run with the fast grade's capacitance scaling alone")
    parser.add_argument("--grade", required=True, help="folder of the run with the fast grade's settings")
    parser.add_argument("--signoff", required=True, help="folder of the sign-off's run on the same layout")
    parser.add_argument("--mode", default="func", help="mode whose slack is compared")
    parser.add_argument("--slow", default="slow_1p08V_125C", help="sign-off's slow corner")
    parser.add_argument("--fast", default="fast_1p32V_m40C", help="sign-off's fast corner")
    parser.add_argument("--limit-ps", type=float, default=50.0, help="largest difference from the sign-off, in ps")
    parser.add_argument("--out", required=True, help="table of the worst path's nets to write")
    arguments = parser.parse_args()

    # sign-off's figures and worst setup path
    report_path = os.path.join(arguments.signoff, "report.json")
    if not os.path.exists(report_path):
        fail(f"{report_path} is missing")
    with open(report_path) as source:
        report = json.load(source)
    figures = report.get("figures", {})
    setup_key = f"setup_slack_{arguments.mode}_{arguments.slow}_ns"
    hold_key = f"hold_slack_{arguments.mode}_{arguments.fast}_ns"
    for key in (setup_key, hold_key):
        if key not in figures:
            fail(f"{report_path} has no figure {key}")
    signoff = {"setup": figures[setup_key], "hold": figures[hold_key]}
    signoff_path = ""
    for item in report.get("checks", {}).get("slack", {}).get("items", []):
        if item.get("name") == f"setup/{arguments.mode}/{arguments.slow}":
            signoff_path = item.get("text", "")
    print(f"{NAME}: sign-off {report_path}: setup {signoff['setup']:+.4f} ns, hold {signoff['hold']:+.4f} ns", flush=True)

    # the flow's figures, one corner a session and both in one
    rows = []
    spreads = []
    runs = (("released parts' flow", arguments.base), ("capacitance scaled alone", arguments.capacitance),
            ("fast grade's flow", arguments.grade))
    for label, folder in runs:
        slow = read_facts(os.path.join(folder, "slow.tsv"))
        fast = read_facts(os.path.join(folder, "fast.tsv"))
        both = read_facts(os.path.join(folder, "corners.tsv"))
        for check, facts in (("setup", slow), ("hold", fast), ("setup", both), ("hold", both)):
            if check not in facts["slack"]:
                fail(f"{folder}: no {check} slack")
        for check, facts in (("setup", slow), ("hold", fast)):
            if check not in facts["spread"]:
                fail(f"{folder}: no {check} spread against the sign-off's parasitics")
            spreads.append((label, check) + facts["spread"][check])
        rows.append((label + ", one corner a session", slow["slack"]["setup"], fast["slack"]["hold"]))
        rows.append((label + ", both corners", both["slack"]["setup"], both["slack"]["hold"]))
    print(f"{NAME}: {'worst slack (ns)':46s} {'setup, slow':>12s} {'hold, fast':>12s} {'difference (ps)':>16s}")
    for label, setup, hold in rows:
        print(f"{NAME}: {label:46s} {setup:+12.4f} {hold:+12.4f}  {1000 * (setup - signoff['setup']):+7.1f} {1000 * (hold - signoff['hold']):+7.1f}")
    print(f"{NAME}: {'sign-off':46s} {signoff['setup']:+12.4f} {signoff['hold']:+12.4f}")
    on_signoff = (read_facts(os.path.join(arguments.grade, "slow.tsv")), read_facts(os.path.join(arguments.grade, "fast.tsv")))
    if any("signoff_spef" not in facts for facts in on_signoff):
        fail(f"{arguments.grade}: no slack on the sign-off's parasitics")
    label = "the flow's timer on the sign-off's parasitics"
    print(f"{NAME}: {label:46s} {on_signoff[0]['signoff_spef']:+12.4f} {on_signoff[1]['signoff_spef']:+12.4f}"
          f"  {1000 * (on_signoff[0]['signoff_spef'] - signoff['setup']):+7.1f} {1000 * (on_signoff[1]['signoff_spef'] - signoff['hold']):+7.1f}")
    for label, check, count, mean, low, high in spreads:
        print(f"{NAME}: {label}, {check} of the worst {count} endpoints less that on the sign-off's parasitics (ps):"
              f" mean {1000 * mean:+.1f}, from {1000 * low:+.1f} to {1000 * high:+.1f}")

    # the worst setup path's nets in the three extractions
    grade = read_facts(os.path.join(arguments.grade, "slow.tsv"))
    print(f"{NAME}: fast grade's worst setup path {grade['startpoint']} to {grade['endpoint']}")
    print(f"{NAME}: sign-off's worst setup path {signoff_path}")
    released_nets = read_nets(os.path.join(arguments.base, "5_2_eco.spef"))
    grade_nets = read_nets(os.path.join(arguments.grade, "5_2_eco_slow.spef"))
    signoff_nets = read_nets(os.path.join(arguments.signoff, "parasitics", f"{arguments.slow}.spef"))
    for label, nets in (("released", released_nets), ("grade", grade_nets), ("sign-off", signoff_nets)):
        missing = [name for name in grade["nets"] if name not in nets]
        if missing:
            fail(f"the {label} extraction has no parasitics for {', '.join(missing)}")
    sources = [("released", released_nets), ("grade", grade_nets), ("signoff", signoff_nets)]
    header = ["net"] + [f"{label}_{kind}" for label, _ in sources for kind in ("c_ff", "r_ohm")]
    with open(arguments.out, "w") as target:
        target.write("\t".join(header) + "\n")
        for net in grade["nets"]:
            values = [value for _, nets in sources for value in nets[net]]
            target.write(net + "\t" + "\t".join(f"{value:.2f}" for value in values) + "\n")
            print(f"{NAME}: {net:28s} " + " ".join(f"{value:9.2f}" for value in values))
    print(f"{NAME}: nets of the path written to {arguments.out} as {', '.join(header[1:])}")
    compare_all(released_nets, grade_nets, signoff_nets)

    # the fast grade's flow against the limit
    limit = arguments.limit_ps / 1000.0
    misses = []
    for label, setup, hold in rows[-2:]:
        for check, value in (("setup", setup), ("hold", hold)):
            if abs(value - signoff[check]) > limit:
                misses.append(f"{label} {check} {value:+.4f} ns against {signoff[check]:+.4f} ns")
    if misses:
        fail("; ".join(misses) + f", over {arguments.limit_ps:g} ps")
    print(f"{NAME}: PASS the fast grade's flow within {arguments.limit_ps:g} ps of the sign-off at slow setup and fast hold", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
