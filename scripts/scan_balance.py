#!/usr/bin/env python3
"""Scan chain balance"""

import argparse
import fnmatch
import os
import re
import sys

from check_floorplan import Check, check_chains, read_settings
from def_shapes import statements

NAME = "scan-balance"
FLIP_FLOPS = r"^sg13g2_s?df"


def say(text):
    print(f"{NAME}: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


class Connectivity:
    # instances and net connections of a DEF, without its wires
    def __init__(self, path, broken=None, renamed=None):
        self.path = path
        self.components = {}
        self.connections = {}
        self.broken = None
        self.renamed = None
        with open(path) as handle:
            for section, text in statements(handle, ("COMPONENTS", "NETS")):
                if section == "COMPONENTS":
                    words = text.split()
                    name = words[1]
                    if renamed is not None and name == renamed[0]:
                        name = self.renamed = renamed[1]
                    self.components[name] = {"master": words[2]}
                elif section == "NETS":
                    name = text.split()[1]
                    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split(" + ")[0])
                    if broken is not None and (broken, "SCD") in pins:
                        pins = [p for p in pins if p != (broken, "SCD")]
                        self.broken = broken
                    if renamed is not None:
                        pins = [(renamed[1] if i == renamed[0] else i, p) for i, p in pins]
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
    parser.add_argument("--settings", required=True, help="layout settings of the core, for the lock-up cell and the synchronizer names")
    parser.add_argument("--def", dest="design", required=True, help="stitched DEF of the core, placed or routed")
    parser.add_argument("--chains", required=True, help="stitch report of that layout (scan_chains.tsv)")
    parser.add_argument("--head", default=r"^u_spi_slave\.u_frame\.spi_miso\W", help="the inverted-SCK MISO register, which must head its chain")
    parser.add_argument("--spares", help="name pattern of the spare flip-flops, the one exception to the rule that every flip-flop is on a chain")
    parser.add_argument("--break", dest="broken", choices=["cut", "spare"],
                        help="remove one chain link from the netlist, or rename one spare flip-flop, which must fail")
    arguments = parser.parse_args()

    for path in (arguments.settings, arguments.design, arguments.chains):
        if not os.path.exists(path):
            fail(f"no file {path}")
    settings = read_settings(arguments.settings)
    report = read_report(arguments.chains)
    say(f"stitch report: {len(report)} chains of {', '.join(str(len(chain)) for chain in report)} elements")
    if arguments.broken == "spare" and not arguments.spares:
        fail("the spare bad input needs --spares")
    target, renamed = None, None
    if arguments.broken == "cut":
        # cut chain 1 in its middle, as the shift test does
        target = report[1][len(report[1]) // 2] if len(report) > 1 else None
    if arguments.broken == "spare":
        # find the first spare flip-flop, then read the DEF again with it renamed
        spares = sorted(n for n, c in Connectivity(arguments.design).components.items()
                        if re.match(FLIP_FLOPS, c["master"]) and fnmatch.fnmatchcase(n, arguments.spares))
        if spares:
            renamed = (spares[0], "renamed_" + spares[0])
    say(f"reading {arguments.design}")
    design = Connectivity(arguments.design, target, renamed)
    if arguments.broken == "cut":
        if design.broken is None:
            fail("the bad input could not be made: no SCD pin to cut")
        say(f"bad input: SCD of {design.broken} taken off its net")
    if arguments.broken == "spare":
        if design.renamed is None:
            fail(f"the bad input could not be made: no flip-flop matches {arguments.spares}")
        say(f"bad input: spare flip-flop {renamed[0]} renamed {renamed[1]}")
    every = {n for n, c in design.components.items() if re.match(FLIP_FLOPS, c["master"])}
    spares = {n for n in every if arguments.spares and fnmatch.fnmatchcase(n, arguments.spares)}
    flops = {n for n in every - spares if re.match(r"sg13g2_sdf", design.components[n]["master"])}
    say(f"{len(design.components)} instances, {len(design.connections)} nets, {len(flops)} scan flip-flops"
        + (f", {len(spares)} spare flip-flops named {arguments.spares}" if arguments.spares else ""))
    failures = []

    # chains from scan_in to scan_out, through lock-up latches, buffers and hold cells
    check = Check()
    chains = check_chains(settings, design, flops, check, spares)
    if check.failures:
        failures.append(f"{check.failures} chain items failed")

    # Every flip-flop off the chains must be a spare, which the check names.
    if arguments.spares:
        on_chains = {name for chain in chains for name in chain}
        off = sorted(every - on_chains - spares)
        listed = ", ".join(sorted(spares)) or "none"
        check.result("flip-flops off the chains", not off,
                     f"{len(spares)} spares, the one exception to the chain rule ({listed})"
                     + (f", and {len(off)} not named as spares, such as {off[0]}" if off else ""))
        if off:
            failures.append(f"{len(off)} flip-flops are neither on a chain nor spares")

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
