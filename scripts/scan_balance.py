#!/usr/bin/env python3
"""smr_core scan chain balance"""

import argparse
import os
import re
import sys

from check_floorplan import Check, check_chains, read_settings
from def_shapes import statements

NAME = "scan-balance"


def say(text):
    print(f"{NAME}: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


class Connectivity:
    # instances and net connections of a DEF, without its wires
    def __init__(self, path, broken=None):
        self.path = path
        self.components = {}
        self.connections = {}
        self.broken = None
        with open(path) as handle:
            for section, text in statements(handle, ("COMPONENTS", "NETS")):
                if section == "COMPONENTS":
                    words = text.split()
                    self.components[words[1]] = {"master": words[2]}
                elif section == "NETS":
                    name = text.split()[1]
                    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split(" + ")[0])
                    if broken is not None and (broken, "SCD") in pins:
                        pins = [p for p in pins if p != (broken, "SCD")]
                        self.broken = broken
                    self.connections[name] = pins


def read_report(path):
    chains = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:4] != ["chain", "position", "kind", "instance"]:
            fail(f"{path} does not start with the stitch report's header")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"unread line in {path}: {line.strip()}")
            row = dict(zip(header, fields))
            chains.setdefault(int(row["chain"]), []).append(row["instance"])
    return [chains[index] for index in sorted(chains)]


def main():
    parser = argparse.ArgumentParser(description="Traces the four scan chains through the stitched netlist and holds them to the scan targets.")
    parser.add_argument("--settings", required=True, help="layout settings of smr_core, for the lock-up cell and the synchronizer names")
    parser.add_argument("--def", dest="design", required=True, help="stitched DEF of smr_core, placed or routed")
    parser.add_argument("--chains", required=True, help="stitch report of that layout (scan_chains.tsv)")
    parser.add_argument("--head", default=r"^u_spi_slave\.u_frame\.spi_miso\W", help="the inverted-SCK MISO register, which must head its chain")
    parser.add_argument("--break", dest="broken", choices=["cut"], help="remove one chain link from the netlist, which must fail")
    arguments = parser.parse_args()

    for path in (arguments.settings, arguments.design, arguments.chains):
        if not os.path.exists(path):
            fail(f"no file {path}")
    settings = read_settings(arguments.settings)
    report = read_report(arguments.chains)
    say(f"stitch report: {len(report)} chains of {', '.join(str(len(chain)) for chain in report)} elements")
    target = None
    if arguments.broken:
        # cut chain 1 in its middle, as the shift test does
        target = report[1][len(report[1]) // 2] if len(report) > 1 else None
    say(f"reading {arguments.design}")
    design = Connectivity(arguments.design, target)
    if arguments.broken:
        if design.broken is None:
            fail("the bad input could not be made: no SCD pin to cut")
        say(f"bad input: SCD of {design.broken} taken off its net")
    flops = {n for n, c in design.components.items() if re.match(r"sg13g2_sdf", c["master"])}
    say(f"{len(design.components)} instances, {len(design.connections)} nets, {len(flops)} scan flip-flops")
    failures = []

    # chains from scan_in to scan_out, through lock-up latches, buffers and hold cells
    check = Check()
    chains = check_chains(settings, design, flops, check)
    if check.failures:
        failures.append(f"{check.failures} chain items failed")

    # the MISO register heads its chain
    heads = [(index, chain.index(name)) for index, chain in enumerate(chains) for name in chain if re.search(arguments.head, name)]
    if len(heads) != 1:
        check.result("scan chain head", False, f"{len(heads)} chain elements match {arguments.head}")
        failures.append("MISO register not found once on the chains")
    else:
        index, position = heads[0]
        check.result("scan chain head", position == 0, f"{chains[index][position]} at position {position} of chain {index}")
        if position != 0:
            failures.append(f"MISO register at position {position} of chain {index}")

    # the netlist's chains against the stitch report
    same = len(report) == len(chains)
    for index, (traced, reported) in enumerate(zip(chains, report)):
        if traced != reported:
            differ = next((position for position, (a, b) in enumerate(zip(traced, reported)) if a != b), min(len(traced), len(reported)))
            check.result(f"stitch report chain {index}", False, f"{len(traced)} elements traced, {len(reported)} reported, first difference at position {differ}")
            same = False
        else:
            check.result(f"stitch report chain {index}", True, f"{len(traced)} elements, in the reported order")
    if not same:
        failures.append("the netlist's chains differ from the stitch report")

    if failures:
        say(f"FAIL {'; '.join(failures)}")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
