#!/usr/bin/env python3
"""Index engine timers of the fast grade"""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

# Figures of the fast grade at 130.944 MHz, typed in rather than read from
# the RTL, so that a wrong constant there fails the check.
EXPECTED = {
    "CYCLES_PER_SECOND": 130_944_000,
    "window cycles": 7_856_640_000,
    "window timer bits": 33,
    "PPS time-out cycles": 261_888_000,
    "PPS timer bits": 28,
}

ENGINE = "u_index_engine"
NETLIST_TIMERS = {"window timer bits": "window_timer", "PPS timer bits": "pps_silence"}


def say(text):
    print(f"index-timer-check: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def source_files(design, src):
    """The design's RTL files, moved to another copy of the sources if one is given."""
    files = design["files"]
    if not src:
        return files
    roots = {os.path.dirname(os.path.dirname(name)) for name in files}
    if len(roots) != 1:
        fail(f"the design's files lie under {len(roots)} folders, so they cannot be moved to {src}")
    root = roots.pop()
    return [os.path.join(src, os.path.relpath(name, root)) for name in files]


def write_top(path, core):
    """A top that elaborates the core unconnected and prints the engine's figures."""
    engine = f"u_core.{ENGINE}"
    lines = [
        "// Index engine figures of the elaborated core",
        "",
        "module index_timer_top;",
        "",
        f"  {core} u_core ();",
        "",
        "  initial begin",
        f'    $display("index-timer: CYCLES_PER_SECOND %0d", {engine}.CYCLES_PER_SECOND);',
        f'    $display("index-timer: window cycles %0d", {engine}.WINDOW_CYCLES);',
        f'    $display("index-timer: window timer bits %0d", $bits({engine}.window_timer));',
        f'    $display("index-timer: PPS time-out cycles %0d", {engine}.PPS_TIMEOUT_CYCLES);',
        f'    $display("index-timer: PPS timer bits %0d", $bits({engine}.pps_silence));',
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def netlist_widths(path):
    """Register bits of each timer in a synthesized netlist, by instance name."""
    bits = {key: set() for key in NETLIST_TIMERS}
    pattern = re.compile(r"^\s*(sg13g2_\w*df\w*)\s+\\" + ENGINE + r"\.(\w+)\[(\d+)\]\S*\s+\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if not match:
                continue
            for key, name in NETLIST_TIMERS.items():
                if match.group(2) == name:
                    bits[key].add(int(match.group(3)))
    widths = {}
    for key, indices in bits.items():
        if not indices:
            fail(f"no register of {ENGINE}.{NETLIST_TIMERS[key]} in {path}")
        if indices != set(range(max(indices) + 1)):
            fail(f"{ENGINE}.{NETLIST_TIMERS[key]} in {path} has bits {sorted(indices)}, not 0 up")
        widths[key] = len(indices)
    return widths


def main():
    parser = argparse.ArgumentParser(description="Elaborates the core and checks the index engine's second, window and PPS time-out.")
    parser.add_argument("--design", required=True, help="design description of the core")
    parser.add_argument("--src", default=None, help="another copy of the sources, holding rtl, to use instead of the design's")
    parser.add_argument("--netlist", default=None, help="synthesized netlist of the core, whose timer registers are counted too")
    parser.add_argument("--work", required=True, help="folder for the top, file list and log")
    parser.add_argument("--timeout", type=int, default=600, help="seconds before the simulation counts as failed")
    arguments = parser.parse_args()

    simulator = shlex.split(os.environ.get("SIM", ""))
    if not simulator:
        fail("SIM is not set; give the simulator command in SIM")
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    os.makedirs(arguments.work, exist_ok=True)

    # read the design and find its files
    try:
        with open(arguments.design) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"{arguments.design} could not be read: {error}")
    core = design["top"]
    files = source_files(design, arguments.src)
    models = [os.path.join(kit, f"RM_IHPSG13_1P_{size}_c2_bm_bist.v") for size in ("512x32", "256x64", "64x64")]
    models.append(os.path.join(kit, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    cells_folder = os.path.join(os.path.dirname(os.path.dirname(files[0])), "tb", "cells")
    if not os.path.isdir(cells_folder):
        fail(f"no cell models in {cells_folder}")
    cells = sorted(os.path.join(cells_folder, name) for name in os.listdir(cells_folder) if name.endswith(".sv"))
    for name in files + models + cells:
        if not os.path.isfile(name):
            fail(f"{name} is missing")
    say(f"core {core}, {len(files)} RTL files from {os.path.dirname(files[0])}")

    # write the top and the file list
    top = os.path.join(arguments.work, "index_timer_top.sv")
    write_top(top, core)
    file_list = os.path.join(arguments.work, "index_timer.f")
    with open(file_list, "w") as handle:
        handle.write("+define+FUNCTIONAL\n")
        handle.write("\n".join(files + models + cells + [top]) + "\n")

    # elaborate and print the figures
    log = os.path.join(arguments.work, "index_timer.log")
    say(f"elaborating {core} with the simulator, log in {log}")
    command = simulator + ["-f", file_list, "--top", "index_timer_top", "--seed", "1"]
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=arguments.timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"the simulation ran past {arguments.timeout} s")
    with open(log) as handle:
        text = handle.read()
    if status != 0:
        print(text[-3000:])
        fail(f"the simulator exited {status}")
    found = {}
    for key in EXPECTED:
        match = re.search(r"^index-timer: " + re.escape(key) + r" (-?\d+)$", text, re.MULTILINE)
        if not match:
            fail(f"the log has no line for {key}")
        found[key] = int(match.group(1))

    # compare with the grade's figures
    misses = []
    for key, value in EXPECTED.items():
        verdict = "ok" if found[key] == value else "MISS"
        say(f"{verdict:4}  elaborated {key} {found[key]}, expected {value}")
        if found[key] != value:
            misses.append(f"{key} {found[key]}")
    if found["window cycles"] >= 1 << found["window timer bits"]:
        misses.append(f"window of {found['window cycles']} cycles beyond a timer of {found['window timer bits']} bits")

    # count the timer registers of the netlist
    if arguments.netlist:
        if not os.path.isfile(arguments.netlist):
            fail(f"no netlist {arguments.netlist}")
        for key, width in netlist_widths(arguments.netlist).items():
            verdict = "ok" if width == EXPECTED[key] else "MISS"
            say(f"{verdict:4}  netlist {ENGINE}.{NETLIST_TIMERS[key]} {width} register bits, expected {EXPECTED[key]}")
            if width != EXPECTED[key]:
                misses.append(f"netlist {NETLIST_TIMERS[key]} {width} bits")

    if misses:
        fail("; ".join(misses))
    say("PASS CYCLES_PER_SECOND, window and PPS time-out of the fast grade")


if __name__ == "__main__":
    main()
