#!/usr/bin/env python3
"""Chip testbench run of enable pulses against records in flight"""

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bench_starts  # noqa: E402

ERROR_PATTERN = bench_starts.ERROR_PATTERN


def say(text):
    print(f"bench-enable: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


# the build's messages and failures carry this step's name
bench_starts.say = say


def part_design(name, design_path, source, work):
    # Point the design's files at the part's source copy, which may be a
    # copy other than the one the description names.
    if not os.path.exists(design_path):
        fail(f"{name}: no design description {design_path}")
    with open(design_path) as handle:
        design = json.load(handle)
    named = [path for path in design.get("files", []) + design.get("bench", {}).get("files", [])]
    prefixes = {path.split("/rtl/")[0] for path in named if "/rtl/" in path}
    prefixes |= {path.split("/tb/")[0] for path in named if "/tb/" in path}
    if len(prefixes) != 1:
        fail(f"{name}: {design_path} names sources in {len(prefixes)} folders, one expected")
    old = prefixes.pop()
    text = json.dumps(design).replace(f'"{old}/', f'"{source.rstrip("/")}/')
    os.makedirs(work, exist_ok=True)
    path = os.path.join(work, "design.json")
    with open(path, "w") as handle:
        handle.write(text)
    return path


def run(name, binary, period, arguments, work):
    command = [binary, "+test=enable", "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}",
               f"+period_ns={period}", f"+watchdog_us={arguments.watchdog_us}"]
    log_path = os.path.join(work, f"enable_{period}.log")
    started = time.monotonic()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout)
        output = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired as error:
        output = error.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        code = None
    seconds = time.monotonic() - started
    with open(log_path, "w") as handle:
        handle.write(" ".join(shlex.quote(word) for word in command) + "\n" + output)

    # the simulator's closing report starts with "- "
    lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    problems = []
    if code is None:
        problems.append(f"ran past {arguments.timeout} s")
    elif code != 0:
        problems.append(f"exit {code}")
    if any(line.startswith("BENCH FAIL") for line in lines):
        problems.append("BENCH FAIL")
    elif not lines or lines[-1].strip() != "BENCH PASS":
        problems.append(f"last line '{lines[-1].strip() if lines else ''}'")
    failures = [line for line in lines if line.startswith("FAIL ")]
    if failures:
        problems.append(f"{len(failures)} checks failed")
    errors = [line for line in output.splitlines() if ERROR_PATTERN.search(line)]
    if errors:
        problems.append(f"{len(errors)} error or assertion lines")
    pulses = re.search(r"index enable: (\d+) pulses", output)
    windows = [line for line in lines if re.search(r"index enable: window \d+, \d+ results off", line)]
    missed = [line for line in windows if not re.search(r", 0 results off", line)]
    if pulses is None or len(windows) != int(pulses.group(1)):
        problems.append(f"{len(windows)} windows checked for {pulses.group(1) if pulses else 'no'} pulses")
    return {"name": name, "period": period, "problems": problems, "seconds": seconds, "log": log_path,
            "pulses": int(pulses.group(1)) if pulses else 0, "missed": len(missed), "failures": failures}


def main():
    parser = argparse.ArgumentParser(description="Builds each part's chip testbench and runs its enable case at each clock.")
    parser.add_argument("--part", nargs=4, action="append", required=True, metavar=("NAME", "DESIGN", "SOURCE", "PERIODS"),
                        help="a part's name, design description, source copy and clk_core periods in ns, comma separated")
    parser.add_argument("--work", required=True, help="folder for the builds and the logs")
    parser.add_argument("--verilate", default=os.environ.get("SIM_VERILATE", ""),
                        help="two-state simulator command that takes Verilator's options (default $SIM_VERILATE)")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "4")), help="threads of each build")
    parser.add_argument("--jobs", type=int, default=4, help="runs at a time")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random start state")
    parser.add_argument("--watchdog-us", type=int, default=30000, help="simulated time before the bench's watchdog fails a run")
    parser.add_argument("--timeout", type=int, default=300, help="seconds before a run counts as failed")
    parser.add_argument("--build-timeout", type=int, default=900, help="seconds before a build counts as failed")
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    parser.add_argument("--kit-srams", default=os.path.join(kit, "sg13g2_sram", "verilog"), help="the kit's SRAM models")
    arguments = parser.parse_args()
    if not arguments.verilate:
        fail("no simulator command (--verilate or SIM_VERILATE)")
    started = time.monotonic()

    # build every part once
    jobs = []
    for name, design_path, source, periods in arguments.part:
        work = os.path.join(arguments.work, name)
        path = part_design(name, design_path, source, work)
        design, bench = bench_starts.read_design(path)
        options = argparse.Namespace(work=work, verilate=arguments.verilate, threads=arguments.threads,
                                     build_timeout=arguments.build_timeout, own_cells=None, kit_srams=arguments.kit_srams)
        say(f"{name}: sources in {source}")
        binary = bench_starts.build(options, design, bench)
        for period in periods.split(","):
            if not re.fullmatch(r"\d+(\.\d+)?", period):
                fail(f"{name}: cannot read the period '{period}'")
            jobs.append((name, binary, period, work))

    # run every part at every clock, a few at a time
    say(f"{len(jobs)} runs, {arguments.jobs} at a time, +test=enable +verilator+rand+reset+2 +verilator+seed+{arguments.seed}")
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(run, name, binary, period, arguments, work) for name, binary, period, work in jobs]
        for future in concurrent.futures.as_completed(futures):
            result = future.result()
            results.append(result)
            verdict = "PASS" if not result["problems"] else "FAIL " + "; ".join(result["problems"])
            say(f"{result['name']} at {result['period']} ns: {verdict}, {result['pulses']} pulses, "
                f"{result['missed']} windows off the record streams, {result['seconds']:.1f} s, log {result['log']}")
            for line in result["failures"][:3]:
                say(f"  {line}")

    # sum up
    failed = [result for result in results if result["problems"]]
    seconds = time.monotonic() - started
    if not failed:
        say(f"PASS, {len(results)} runs, {sum(result['pulses'] for result in results)} pulses, {seconds:.0f} s with the builds")
        return 0
    listed = ", ".join(f"{result['name']} at {result['period']} ns" for result in sorted(failed, key=lambda r: (r["name"], float(r["period"]))))
    say(f"FAIL {len(failed)} of {len(results)} runs: {listed}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
