#!/usr/bin/env python3
"""Flat gate-level simulation of the chip"""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

from scan_shift import kit_cells, pad_stubs

SRAM_CORE_MODEL = "RM_IHPSG13_1P_core_behavioral_bm_bist.v"
BROKEN_MACRO = "u_loop_state.u_macro"
BROKEN_PORT = "smp_l1_i"


def say(text):
    print(f"flat-sim: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def read_netlist(path, module):
    if not os.path.exists(path):
        fail(f"no netlist {path}")
    with open(path) as handle:
        text = handle.read()
    if not re.search(rf"^module {module}\s*\(", text, re.M):
        fail(f"no module {module} in {path}")
    return text


def bench_files(path):
    # the netlists stand in for the RTL, all but its packages
    if not os.path.exists(path):
        fail(f"no design description {path}")
    with open(path) as handle:
        design = json.load(handle)
    bench = design.get("bench", {})
    if not bench.get("top") or not bench.get("files"):
        fail(f"{path} gives no bench top and files")
    packages = []
    for name in design["files"]:
        if not os.path.exists(name):
            fail(f"no RTL file {name}")
        with open(name) as handle:
            if re.search(r"^\s*package\s+\w+", handle.read(), re.M):
                packages.append(name)
    files = [name for name in bench["files"] if name not in design["files"]]
    for name in files:
        if not os.path.exists(name):
            fail(f"no bench file {name}")
    return bench["top"], packages + files, bench.get("inc", [])


def masters_of(text):
    return set(re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_]\w*)\s*\(", text, re.M)) - {"module"}


def modules_of(path):
    with open(path) as handle:
        return set(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))


def instance_block(text, master, instance):
    name = re.escape("\\" + instance + " ") if "." in instance else re.escape(instance) + r"\s"
    match = re.search(rf"^\s*{master}\s+{name}\s*\((.*?)\);", text, re.S | re.M)
    if not match:
        fail(f"no instance {instance} of {master} in the netlist")
    return match


def break_bist_enable(core_text):
    # With its BIST enable low the macro listens to the functional pins,
    # which the collar holds idle during a run.
    block = instance_block(core_text, r"RM_IHPSG13_\w+", BROKEN_MACRO)
    body, count = re.subn(r"\.A_BIST_EN\([^()]*\)", ".A_BIST_EN(1'b0)", block.group(1))
    if count != 1:
        fail(f"{BROKEN_MACRO} has {count} A_BIST_EN connections, not 1")
    say(f"broken netlist: A_BIST_EN of {BROKEN_MACRO} tied low")
    return core_text[:block.start(1)] + body + core_text[block.end(1):]


def break_sample_input(chip_text, core_top):
    block = instance_block(chip_text, core_top, "u_core")
    connection = re.search(rf"\.{BROKEN_PORT}\(\{{([^{{}}]*)\}}\)", block.group(1))
    if not connection:
        fail(f"u_core.{BROKEN_PORT} is not connected bit by bit in the chip netlist")
    bits = [bit.strip() for bit in connection.group(1).split(",")]
    say(f"broken netlist: u_core.{BROKEN_PORT}[0] cut from its pad net {bits[-1]} and tied low")
    bits[-1] = "1'b0"
    start = block.start(1) + connection.start(1)
    end = block.start(1) + connection.end(1)
    return chip_text[:start] + ", ".join(bits) + chip_text[end:]


def run_options(path, name):
    # the bench's own options of a run, such as its watchdog, less the two-state simulator's
    with open(path) as handle:
        runs = json.load(handle).get("bench", {}).get("plusargs", [])
    for run in runs:
        words = run.split()
        if words and words[0] == f"+test={name}":
            return [word for word in words[1:] if word.startswith("+") and not word.startswith("+verilator")]
    return []


def run_test(name, command, work, timeout, options=()):
    log_path = os.path.join(work, f"{name}.log")
    say(f"{name}: simulating, log in {log_path}" + (f", with {' '.join(options)}" if options else ""))
    started = time.monotonic()
    try:
        result = subprocess.run(command + [f"+test={name}"] + list(options), capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return [f"{name}: ran past {timeout} s"]
    except OSError as error:
        fail(f"the simulator did not start: {error}")
    seconds = time.monotonic() - started
    with open(log_path, "w") as handle:
        handle.write(result.stdout + result.stderr)

    # echo the bench's own lines, and the first failures
    lines = result.stdout.splitlines()
    failures = [line for line in lines if line.startswith("FAIL ")]
    for line in lines:
        if line.startswith(("[", "FIGURE ", "BENCH ")) or line in failures[:10]:
            say(f"{name}: {line}")
    if len(failures) > 10:
        say(f"{name}: {len(failures) - 10} more FAIL lines in {log_path}")

    # judge the run
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    problems = []
    if result.returncode != 0:
        problems.append(f"simulator exit {result.returncode}")
    if not verdicts:
        problems.append("no BENCH verdict")
        print("\n".join((result.stdout + result.stderr).splitlines()[-20:]), flush=True)
    elif verdicts != ["BENCH PASS"]:
        problems.append(verdicts[-1])
    if failures:
        problems.append(f"{len(failures)} checks failed")
    if name == "mbist" and not any(line.startswith("FIGURE mbist_cycles ") for line in lines):
        problems.append("no mbist_cycles figure")
    say(f"{name}: {', '.join(problems) or 'BENCH PASS'} after {seconds:.0f} s")
    return [f"{name}: {', '.join(problems)}"] if problems else []


def main():
    parser = argparse.ArgumentParser(description="Runs the chip testbench on the routed chip netlist with the routed core inside it.")
    parser.add_argument("--core-netlist", required=True, help="routed core netlist")
    parser.add_argument("--chip-netlist", required=True, help="routed chip netlist, which holds u_core")
    parser.add_argument("--core-top", default="smr_core", help="module of the core")
    parser.add_argument("--chip-top", default="smr_chip", help="module of the chip")
    parser.add_argument("--tests", nargs="+", default=["mbist", "index"], help="bench runs, each given as +test=NAME")
    parser.add_argument("--work", required=True, help="folder for the file list, the models and the logs")
    parser.add_argument("--simulator", default=os.environ.get("SIM_NETLIST", ""),
                        help="simulator command for netlists, ahead of -f LIST --top smr_tb --seed N (default $SIM_NETLIST)")
    parser.add_argument("--seed", type=int, default=1, help="seed of the simulator")
    parser.add_argument("--timeout", type=int, default=900, help="seconds before a run counts as failed")
    parser.add_argument("--break", dest="broken", choices=["bist-enable", "sample-input"],
                        help="simulate a broken copy of a netlist, which must fail")
    parser.add_argument("--design", default="design.json", help="the chip's design description, which names the bench")
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    parser.add_argument("--kit-cells", default=os.path.join(kit, "sg13g2_stdcell", "verilog"), help="the kit's cell models")
    parser.add_argument("--kit-srams", default=os.path.join(kit, "sg13g2_sram", "verilog"), help="the kit's SRAM models")
    parser.add_argument("--kit-pads", default=os.path.join(kit, "sg13g2_io", "verilog", "sg13g2_io.v"), help="the kit's I/O cell models")
    parser.add_argument("--own-cells", default="tb/cells", help="the project's cell models, which replace the kit's")
    arguments = parser.parse_args()
    if not arguments.simulator:
        fail("no simulator command (--simulator or SIM_NETLIST)")
    for path in (arguments.kit_pads, arguments.own_cells,
                 os.path.join(arguments.kit_cells, "sg13g2_stdcell.v"), os.path.join(arguments.kit_cells, "sg13g2_udp.v"),
                 os.path.join(arguments.kit_srams, SRAM_CORE_MODEL)):
        if not os.path.exists(path):
            fail(f"no file {path}")
    os.makedirs(arguments.work, exist_ok=True)
    top, bench, includes = bench_files(arguments.design)
    say(f"bench {top} from {', '.join(bench)}")

    # both netlists, the core inside the chip
    core_text = read_netlist(arguments.core_netlist, arguments.core_top)
    chip_text = read_netlist(arguments.chip_netlist, arguments.chip_top)
    instance_block(chip_text, arguments.core_top, "u_core")
    say(f"{arguments.chip_top} from {arguments.chip_netlist}, u_core from {arguments.core_netlist}")
    core_path, chip_path = arguments.core_netlist, arguments.chip_netlist
    if arguments.broken == "bist-enable":
        core_text = break_bist_enable(core_text)
        core_path = os.path.join(arguments.work, f"{arguments.core_top}.v")
        with open(core_path, "w") as handle:
            handle.write(core_text)
    if arguments.broken == "sample-input":
        chip_text = break_sample_input(chip_text, arguments.core_top)
        chip_path = os.path.join(arguments.work, f"{arguments.chip_top}.v")
        with open(chip_path, "w") as handle:
            handle.write(chip_text)

    # models: kit cells less the project's own, SRAMs, pads and bond pads
    own_cells = [os.path.join(arguments.own_cells, name) for name in sorted(os.listdir(arguments.own_cells))]
    replaced = kit_cells(os.path.join(arguments.kit_cells, "sg13g2_stdcell.v"), arguments.own_cells,
                         os.path.join(arguments.work, "kit_cells.v"))
    srams = sorted(master for master in masters_of(core_text) if master.startswith("RM_IHPSG13_"))
    sram_models = [os.path.join(arguments.kit_srams, f"{master}.v") for master in srams]
    for path in sram_models:
        if not os.path.exists(path):
            fail(f"no SRAM model {path}")
    stubs = pad_stubs(chip_text, os.path.join(arguments.work, "bond_pads.v"))
    models = [os.path.join(arguments.work, "kit_cells.v"), os.path.join(arguments.kit_cells, "sg13g2_udp.v")] + own_cells
    models += sram_models + [os.path.join(arguments.kit_srams, SRAM_CORE_MODEL), arguments.kit_pads,
                             os.path.join(arguments.work, "bond_pads.v")]
    say(f"kit cell models less {', '.join(replaced)}, which the project models; kit models of {', '.join(srams)}; "
        f"kit pad models; port-only {', '.join(stubs) or 'no bond pads'}")

    # every master of both netlists has a model
    defined = {arguments.core_top}
    for path in models:
        defined |= modules_of(path)
    missing = sorted((masters_of(core_text) | masters_of(chip_text)) - defined)
    if missing:
        fail(f"no model for {', '.join(missing)}")

    # The bench sets no time unit, so a header ahead of it gives the one
    # that its delays are written in.
    header = os.path.join(arguments.work, "timescale.v")
    with open(header, "w") as handle:
        handle.write("// generated by scripts/flat_sim.py: time unit of the bench\n`timescale 1ns/1ps\n")
    files = [header] + bench + [core_path, chip_path] + models
    file_list = os.path.join(arguments.work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("+define+FUNCTIONAL\n")
        # search the bench's include folders for modules too, as its own runs do
        handle.write("".join(f"+incdir+{os.path.abspath(folder)}\n-y {os.path.abspath(folder)}\n" for folder in includes))
        handle.write("+libext+.sv+.v\n")
        handle.write("\n".join(os.path.abspath(path) for path in files) + "\n")

    # run each test on the same file list
    command = shlex.split(arguments.simulator) + ["-f", file_list, "--top", top, "--seed", str(arguments.seed)]
    say(f"runs {', '.join(arguments.tests)}, seed {arguments.seed}: {' '.join(command)} +test=NAME")
    problems = []
    for name in arguments.tests:
        problems += run_test(name, command, arguments.work, arguments.timeout, run_options(arguments.design, name))
    if problems:
        fail("; ".join(problems))
    say(f"PASS {', '.join(arguments.tests)} on the flat routed chip")
    return 0


if __name__ == "__main__":
    sys.exit(main())
