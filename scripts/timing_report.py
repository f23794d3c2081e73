#!/usr/bin/env python3
# Timing and IR report pages

import argparse
import csv
import fnmatch
import hashlib
import json
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

SCRIPT = "scripts/timing_report.py"
MODES = ("func", "bist", "shift", "capture")
ROLES = ("slow", "typical", "fast")
NS = "{:.3f}"


class Missing(Exception):
    pass


def say(text):
    print(f"timing-report: {text}", flush=True)


def need(condition, text):
    if not condition:
        raise Missing(text)


def read_text(path):
    need(path.is_file(), f"no file {path}")
    return path.read_text()


# checkout whose build folder holds the runs, and the make target of the pages
PLACE = {"checkout": Path("."), "target": "reports"}


def locate(path):
    path = Path(path)
    return path if path.is_absolute() else PLACE["checkout"] / path


# A page names a folder from the top of the runs' checkout, also where the
# folder is reached through that checkout's build link, so that no machine's
# cache folder shows.
def shown(path):
    path = Path(os.path.abspath(path))
    checkout = Path(os.path.abspath(PLACE["checkout"]))
    bases = [(Path(), checkout), (Path(), checkout.resolve())]
    for child in sorted(checkout.iterdir()):
        if child.is_symlink() and child.is_dir():
            bases.append((Path(child.name), child.resolve()))
    for candidate in (path, path.resolve()):
        for prefix, base in bases:
            if candidate.is_relative_to(base):
                return str(prefix / candidate.relative_to(base))
    raise Missing(f"{path} is not in the checkout {checkout}, so give that run's checkout with --checkout")


# configuration with its included files
def load_config(root, name):
    path = root / name
    need(path.is_file(), f"no configuration {path}")
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    merged = {}
    includes = data.pop("include", [])
    if isinstance(includes, str):
        includes = [includes]
    for include in includes:
        merge(merged, load_config(root, include))
    merge(merged, data)
    return merged


def merge(into, data):
    for key, value in data.items():
        if isinstance(value, list) and isinstance(into.get(key), list):
            into[key] = into[key] + value
        elif isinstance(value, dict) and isinstance(into.get(key), dict):
            merge(into[key], value)
        else:
            into[key] = value


def corner_names(config, label):
    names = {}
    for corner in config.get("corner", []):
        names[corner.get("role")] = corner.get("name")
    need("slow" in names and "fast" in names, f"{label}: the configuration names no slow or no fast corner")
    return names


def mode_names(config, label):
    names = [mode.get("name") for mode in config.get("mode", [])]
    for mode in MODES:
        need(mode in names, f"{label}: the configuration has no mode {mode}")
    return names


# One sign-off run of a level, with the commit that its layout was built from.
class Run:
    def __init__(self, root, label, folder, name, commit, config_name):
        self.label = label
        self.folder = locate(folder)
        self.shown = shown(self.folder)
        self.name = name
        self.commit = commit
        self.config = load_config(root, config_name)
        need(self.folder.is_dir(), f"{label}: no run folder {self.folder}")
        report = self.folder / "report.json"
        need(report.is_file(), f"{label}: no {report}")
        try:
            self.report = json.loads(report.read_text())
        except json.JSONDecodeError as error:
            raise Missing(f"{label}: {report} can't be parsed: {error}")
        for key in ("name", "verdict", "release", "figures", "checks", "inputs", "not_run"):
            need(key in self.report, f"{label}: {report} has no '{key}'")
        self.corners = corner_names(self.config, label)
        self.modes = mode_names(self.config, label)
        say(f"{label}: run {name} in {self.folder}, design {self.report['name']}, verdict {self.report['verdict']}")

    def heading(self):
        return f"{self.report['name']} ({self.name})"

    def check(self, name):
        need(name not in self.report["not_run"], f"{self.label}: run {self.name} left out the check '{name}'")
        need(name in self.report["checks"], f"{self.label}: run {self.name} has no check '{name}' in report.json")
        return self.report["checks"][name]

    def figure(self, name):
        need(name in self.report["figures"], f"{self.label}: run {self.name} has no figure '{name}'")
        value = self.report["figures"][name]
        need(isinstance(value, (int, float)), f"{self.label}: figure '{name}' of run {self.name} is not a number")
        return float(value)

    def item(self, check, name):
        for item in self.check(check)["items"]:
            if item.get("name") == name:
                return item
        raise Missing(f"{self.label}: check '{check}' of run {self.name} has no item '{name}'")


# Hold the run's tracked inputs to the commit. Bench files are left out,
# because neither page reads a figure that the bench makes.
def check_commit(root, run):
    compared = 0
    differ = []
    for path, digest in sorted(run.report["inputs"].items()):
        if path.startswith(("build/", "tb/", "tests/")) or os.path.isabs(path):
            continue
        shown = subprocess.run(["git", "-C", str(root), "show", f"{run.commit}:{path}"], capture_output=True)
        if shown.returncode != 0:
            differ.append(f"{path} (not in the commit)")
            continue
        compared += 1
        if hashlib.sha256(shown.stdout).hexdigest() != digest:
            differ.append(path)
    need(compared > 0, f"{run.label}: run {run.name} names no tracked input to compare with commit {run.commit}")
    need(not differ, f"{run.label}: run {run.name} read files that differ from commit {run.commit}: {', '.join(differ)}")
    say(f"{run.label}: {compared} tracked inputs of run {run.name} are as in commit {run.commit}")


def resolve_commit(root, revision):
    shown = subprocess.run(["git", "-C", str(root), "rev-parse", "--short", f"{revision}^{{commit}}"],
                           capture_output=True, text=True)
    need(shown.returncode == 0, f"no commit {revision} in {root}")
    return shown.stdout.strip()


# path reports
def read_paths(path, level):
    text = read_text(path)
    blocks = re.split(r"^(?=Startpoint: )", text, flags=re.M)
    paths = []
    for block in blocks:
        if not block.startswith("Startpoint: "):
            need(not block.strip(), f"{path}: text before the first path")
            continue
        start = re.match(r"Startpoint: (\S+)", block)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        kind = re.search(r"^Path Type: (max|min)$", block, re.M)
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        need(start and end and group and kind and slack, f"{path}: a path that can't be parsed, near '{block[:80]}'")
        lines = block.rstrip("\n").split("\n")
        paths.append({
            "start": start.group(1), "end": end.group(1), "group": group.group(1).strip(),
            "type": kind.group(1), "slack": float(slack.group(1)), "lines": lines, "level": level,
        })
    need(paths, f"{path}: no path")
    return paths


def worst_by_group(paths):
    groups = {}
    for path in paths:
        group = path["group"]
        if group not in groups or path["slack"] < groups[group]["slack"]:
            groups[group] = path
    return groups


# endpoint slacks and port delays of one mode and corner
def read_endpoints(path):
    slacks = []
    delays = []
    need(path.is_file(), f"no file {path}")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                need(len(fields) == 7, f"{path}:{number}: a slack row that can't be parsed")
                try:
                    value = float(fields[4])
                except ValueError:
                    raise Missing(f"{path}:{number}: slack '{fields[4]}' is not a number")
                slacks.append({"type": fields[1], "kind": fields[2], "output": fields[3] == "1",
                               "slack": value, "end": fields[5], "start": fields[6]})
            elif fields[0] == "sdc" and len(fields) > 2 and fields[1] in ("set_input_delay", "set_output_delay"):
                delays.append(fields)
    need(slacks, f"{path}: no slack rows")
    need(line.strip() == "end", f"{path}: no end row, so the file is cut short")
    return slacks, delays


def port_base(name):
    name = name.removeprefix("u_core/")
    return name.split("[")[0] if "/" not in name else None


class Level:
    def __init__(self, run):
        self.run = run
        self.paths = {}
        self.groups = {}
        self.endpoints = {}
        for mode in MODES:
            for role in ROLES:
                if role not in run.corners:
                    continue
                corner = run.corners[role]
                folder = run.folder / "timing" / mode / corner
                need(folder.is_dir(), f"{run.label}: no timing folder {folder}")
                for check in ("setup", "hold"):
                    paths = read_paths(folder / f"{check}.rpt", run.heading())
                    worst = min(path["slack"] for path in paths)
                    figure = run.figure(f"{check}_slack_{mode}_{corner}_ns")
                    need(abs(worst - figure) < 6e-4,
                         f"{run.label}: worst {check} path in {folder}/{check}.rpt is {worst}, the report's figure {figure}")
                    self.paths[(mode, role, check)] = paths
                    self.groups[(mode, role, check)] = worst_by_group(paths)
                self.endpoints[(mode, role)] = read_endpoints(folder / "sta.tsv")
        say(f"{run.label}: read the paths of {len(self.endpoints)} modes and corners")


# flat timing logs of the project's own check
class Flat:
    def __init__(self, folder, name, core, chip):
        self.folder = locate(folder)
        self.shown = shown(self.folder)
        self.name = name
        self.groups = {}
        self.worst = {}
        self.verdicts = {}
        self.paths = {}
        self.sources = set()
        need(self.folder.is_dir(), f"flat: no folder {self.folder}")
        for mode in MODES:
            for role in ("slow", "fast"):
                self.read_log(mode, role)
        need(len(self.sources) == 1, f"flat: the logs linked different netlists: {sorted(self.sources)}")
        chip_netlist, core_netlist = (locate(path) for path in next(iter(self.sources)))
        self.same_layout = (same_file(core_netlist, core.folder / "layout" / "final.v")
                            and same_file(chip_netlist, chip.folder / "layout" / "final.v"))
        self.netlists = (shown(chip_netlist), shown(core_netlist))
        if not self.same_layout:
            say(f"flat: WARNING the logs timed {chip_netlist} and {core_netlist}, not the layouts of the level runs")
        say(f"flat: run {name} in {self.folder}, {2 * len(MODES)} logs read")

    def read_log(self, mode, role):
        log = self.folder / f"{mode}_{role}.log"
        text = read_text(log)
        lines = [line[len("flat-timing: "):] for line in text.split("\n") if line.startswith("flat-timing: ")]
        linked = [re.match(r"linked \w+_chip from (\S+) and \w+_core from (\S+)$", line) for line in lines]
        linked = [match for match in linked if match]
        need(len(linked) == 1, f"{log}: no line that names the linked netlists")
        self.sources.add(linked[0].groups())
        if f"PASS {mode} {role}" in lines:
            self.verdicts[(mode, role)] = "PASS"
        else:
            need(any(line.startswith("FAIL") for line in lines), f"{log}: no verdict, so the run did not finish")
            self.verdicts[(mode, role)] = "FAIL"
        for check in ("setup", "hold"):
            total = [re.match(rf"{check}: WNS (-?[\d.]+) ns, TNS (-?[\d.]+) ns$", line) for line in lines]
            total = [match for match in total if match]
            need(len(total) == 1, f"{log}: no {check} WNS line")
            self.worst[(mode, role, check)] = float(total[0].group(1))
            groups = {}
            for line in lines:
                match = re.match(rf"{check} (.+?): (\S+) to (\S+), slack (-?[\d.]+) ns$", line)
                if match:
                    groups[match.group(1)] = {"start": match.group(2), "end": match.group(3),
                                              "slack": float(match.group(4))}
            need(groups, f"{log}: no {check} line of any path group")
            need(abs(min(group["slack"] for group in groups.values()) - self.worst[(mode, role, check)]) < 1.5e-3,
                 f"{log}: the worst {check} group differs from the {check} WNS")
            self.groups[(mode, role, check)] = groups
            self.paths[(mode, role, check)] = read_paths(self.folder / f"{mode}_{role}" / f"{check}.rpt", f"flat ({self.name})")


def same_file(first, second):
    first = Path(first)
    second = Path(second)
    if not first.is_file() or not second.is_file():
        return False
    if first.resolve() == second.resolve():
        return True
    return hashlib.sha256(first.read_bytes()).digest() == hashlib.sha256(second.read_bytes()).digest()


# reStructuredText pieces
def title(text, mark):
    return [text, mark * len(text), ""]


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + str(cell))
    return lines + [""]


def paragraph(text):
    words = text.split()
    lines = []
    line = ""
    for word in words:
        if line and len(line) + 1 + len(word) > 79:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    if line:
        lines.append(line)
    return lines + [""]


def literal(name):
    return f"``{name}``"


def corner_label(run, role):
    return f"{role} ({run.corners[role]})"


# Clock groups in the order of the main mode's reports, then any others.
def group_order(levels, flat, mode):
    order = []
    for level in levels:
        for role in ROLES:
            for check in ("setup", "hold"):
                for group in level.groups.get((mode, role, check), {}):
                    if group not in order:
                        order.append(group)
    for key, groups in flat.groups.items():
        if key[0] == mode:
            for group in groups:
                if group not in order:
                    order.append(group)
    return order


def group_cell(groups, group):
    if group not in groups:
        return "no path"
    return NS.format(groups[group]["slack"])


# port windows from the configuration
def window(config, port, mode, key, label):
    found = []
    for entry in config.get("timing", {}).get("port", []):
        if key not in entry:
            continue
        if "modes" in entry and mode not in entry["modes"]:
            continue
        if fnmatch.fnmatchcase(port, entry.get("name", "")):
            found.append(entry)
    named = [entry for entry in found if entry["name"] != "*"]
    chosen = named or found
    need(chosen, f"{label}: no [[timing.port]] {key} for {port} in mode {mode}")
    values = {tuple(entry[key]) for entry in chosen}
    need(len(values) == 1, f"{label}: {port} in mode {mode} has more than one {key}")
    return next(iter(values))


PORT_ROWS = (
    ("sample inputs", ("smp_l*",), "input", ("func", "bist")),
    ("SPI inputs", ("spi_mosi", "spi_cs_n"), "input", ("func", "bist")),
    ("SPI output", ("spi_miso", "spi_miso_oe"), "output", ("func", "bist")),
    ("scan inputs", ("scan_in",), "input", ("shift", "capture")),
    ("scan and BIST outputs", ("scan_out", "bist_done", "bist_fail"), "output", ("shift", "capture")),
)


# A reset-like input such as spi_cs_n meets its registers at recovery and
# removal checks, which count as its setup and hold.
INPUT_KINDS = {"setup": ("setup", "recovery"), "hold": ("hold", "removal")}


def port_slacks(level, patterns, direction, modes, check, untimed=None):
    worst = None
    ports = set()
    command = "set_input_delay" if direction == "input" else "set_output_delay"
    for mode in modes:
        for role in ROLES:
            if (mode, role) not in level.endpoints:
                continue
            rows, delays = level.endpoints[(mode, role)]
            constrained = {fields[-1].removeprefix("ports:") for fields in delays if fields[1] == command}
            constrained = {port for port in constrained
                           if any(fnmatch.fnmatchcase(port_base(port) or "", pattern) for pattern in patterns)}
            timed = set()
            for row in rows:
                if direction == "input":
                    if row["output"] or row["kind"] not in INPUT_KINDS[check]:
                        continue
                    base = port_base(row["start"])
                else:
                    if not row["output"] or row["kind"] not in (check, f"output {check}"):
                        continue
                    base = port_base(row["end"])
                if base is None or not any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns):
                    continue
                ports.add(base)
                port = (row["start"] if direction == "input" else row["end"]).removeprefix("u_core/")
                timed.add(port)
                if worst is None or row["slack"] < worst[0]:
                    worst = (row["slack"], role, mode, port)
            if untimed is not None:
                for port in constrained - timed:
                    untimed.setdefault(port, set()).add(f"{mode} {role}")
    return worst, ports


# A complete endpoint file without a check of these ports means that the
# level has none, which the page states and lists.
def slack_cell(worst):
    if worst is None:
        return "no check"
    slack, role, _mode, port = worst
    return f"{NS.format(slack)} ({role}, {literal(port)})"


def window_text(values, direction):
    return f"{direction} {values[0]:g} / {values[1]:g}"


# SRAM pins of the core
SRAM_INPUT = re.compile(r"^(.+)/(A_ADDR|A_DIN)\[\d+\]$")
SRAM_BIST_INPUT = re.compile(r"^(.+)/(A_BIST_ADDR|A_BIST_DIN)\[\d+\]$")
SRAM_OUTPUT = re.compile(r"^(.+)/A_DOUT\[\d+\]$")


def sram_worst(rows, pattern, field, check):
    worst = {}
    for row in rows:
        if row["kind"] != check or row["output"]:
            continue
        match = pattern.match(row[field])
        if match:
            macro = match.group(1)
            if macro not in worst or row["slack"] < worst[macro]["slack"]:
                worst[macro] = row
    return worst


def sram_tables(core):
    macros = set()
    found = {}
    for mode in ("func", "bist"):
        for role in ROLES:
            if (mode, role) not in core.endpoints:
                continue
            rows, _ = core.endpoints[(mode, role)]
            found[(mode, role)] = {
                "input": sram_worst(rows, SRAM_INPUT, "end", "hold"),
                "bist": sram_worst(rows, SRAM_BIST_INPUT, "end", "hold"),
                "output": sram_worst(rows, SRAM_OUTPUT, "start", "setup"),
            }
            for kind in found[(mode, role)].values():
                macros.update(kind)
    need(macros, f"{core.run.label}: no SRAM pin in the endpoint slacks")
    for key, kinds in found.items():
        for kind, worst in kinds.items():
            lost = sorted(macros - set(worst))
            need(not lost, f"{core.run.label}: no {kind} slack of {', '.join(lost)} in {key[0]} at {key[1]}")
    return sorted(macros), found


def excerpt(path):
    lines = path["lines"]
    head = []
    for line in lines:
        if not line.strip():
            break
        head.append(line)
    tail = [line for line in lines if line.strip()]
    summary = [index for index, line in enumerate(tail) if line.strip().endswith("data required time")]
    need(summary, f"a path of {path['level']} has no data required time")
    return head + ["..."] + tail[summary[-1]:]


def worst_path(pathsets, check):
    worst = None
    for key, paths in pathsets.items():
        if key[2] != check:
            continue
        for path in paths:
            if worst is None or path["slack"] < worst[1]["slack"]:
                worst = (key, path)
    return worst


def source_text(run):
    return f"run {run.name} (folder {literal(run.shown)}, layout commit {run.commit})"


# cell names of the two levels, as the command line gives them
LEVEL_NAMES = {"core": "smr_core", "chip": "smr_chip"}


def timing_page(core, chip, flat):
    lines = title("Timing report", "=")
    lines += paragraph(
        "Jamnagar-SMR is timed at two levels and flat. The sign-off command times the core partition "
        f"{literal(LEVEL_NAMES['core'])} with its own parasitics and the top {literal(LEVEL_NAMES['chip'])} with the partition "
        "as its Liberty view, in every mode and corner. The project's flat timing links both routed netlists, "
        "reads both levels' parasitics and times the chip as one design at the slow and fast corners. Every "
        "slack below is in ns, and a negative slack is a violation.")
    lines += paragraph(
        f"This page is generated by {literal(SCRIPT)} ({literal('make ' + PLACE['target'])}). It reads the core's "
        f"{source_text(core.run)}, the chip's {source_text(chip.run)} and the flat timing logs of run "
        f"{flat.name} (folder {literal(flat.shown)}). Each table names the run of its figures. "
        "Do not edit it by hand.")
    if flat.same_layout:
        lines += paragraph("The flat logs linked the same routed netlists as the two sign-off runs.")
    else:
        lines += paragraph(
            f"Note that the flat logs linked {literal(flat.netlists[1])} and {literal(flat.netlists[0])}, "
            "which are not the layouts of the two sign-off runs, so the flat figures belong to another layout.")

    # summary of every mode and corner
    lines += title("Worst slack", "-")
    lines += paragraph(
        "The worst setup and hold slack over all path groups, for each mode and corner. The flat timing "
        "has no typical corner.")
    header = ["mode", "corner",
              f"{core.run.heading()} setup", f"{core.run.heading()} hold",
              f"{chip.run.heading()} setup", f"{chip.run.heading()} hold",
              f"flat ({flat.name}) setup", f"flat ({flat.name}) hold"]
    rows = []
    for mode in MODES:
        for role in ROLES:
            if role not in core.run.corners:
                continue
            row = [mode, corner_label(core.run, role)]
            for level in (core, chip):
                for check in ("setup", "hold"):
                    row.append(NS.format(level.run.figure(f"{check}_slack_{mode}_{level.run.corners[role]}_ns")))
            for check in ("setup", "hold"):
                row.append(NS.format(flat.worst[(mode, role, check)]) if role != "typical" else "not run")
            rows.append(row)
    lines += table(header, rows)
    verdicts = sorted({verdict for verdict in flat.verdicts.values()})

    def verdict(run):
        # a run with --release holds every check to the release bars
        bars = " (under the release bars)" if run.report["release"] else ""
        return f"{run.report['name']} {run.report['verdict']}{bars}"

    lines += paragraph(
        f"Sign-off verdicts of these runs: {verdict(core.run)}, {verdict(chip.run)}. "
        f"The flat timing gave {' and '.join(verdicts)} in its {len(MODES)} modes at the slow and fast corners.")

    # each clock group
    lines += title("Path groups", "-")
    lines += paragraph(
        "The worst slack of each path group. A group takes the name of its capture clock, and the timer puts "
        "recovery and removal checks in the group asynchronous and bounded paths "
        f"({literal('set_max_delay')}) in the group path delay. \"no path\" means that the level's report holds "
        f"no path of that group. The top has no register of its own, so {literal('clk_core')} appears there "
        "only through the partition's pins.")
    for mode in MODES:
        lines += title(f"Mode {mode}", "~")
        header = ["group", "corner",
                  f"{core.run.heading()} setup", f"{core.run.heading()} hold",
                  f"{chip.run.heading()} setup", f"{chip.run.heading()} hold",
                  f"flat ({flat.name}) setup", f"flat ({flat.name}) hold"]
        rows = []
        for group in group_order((core, chip), flat, mode):
            for role in ROLES:
                if role not in core.run.corners:
                    continue
                row = [group, role]
                for level in (core, chip):
                    for check in ("setup", "hold"):
                        row.append(group_cell(level.groups[(mode, role, check)], group))
                for check in ("setup", "hold"):
                    row.append(group_cell(flat.groups[(mode, role, check)], group) if role != "typical" else "not run")
                rows.append(row)
        lines += table(header, rows)

    # port budgets
    lines += title("Port budgets", "-")
    lines += paragraph(
        "The specification's windows stand at the chip's pins as input and output delays against the edge of "
        "the port's clock at its pin (minimum / maximum, in ns). The partition's budgets are those windows with "
        "the pads taken off, as derived in the run record on port budgets. A positive slack is the margin that "
        "the window leaves. Each cell gives the worst slack over the rows' modes and every corner, with the "
        "corner and the port.")
    header = ["ports", "modes", "window at the pins", "partition budget",
              f"{chip.run.heading()} setup", f"{chip.run.heading()} hold",
              f"{core.run.heading()} setup", f"{core.run.heading()} hold"]
    rows = []
    unchecked = []
    for label, patterns, direction, modes in PORT_ROWS:
        key = "input_ns" if direction == "input" else "output_ns"
        cells = {}
        ports_seen = set()
        for level in (chip, core):
            for check in ("setup", "hold"):
                untimed = {}
                worst, ports = port_slacks(level, patterns, direction, modes, check, untimed)
                cells[(level.run.label, check)] = slack_cell(worst)
                if worst is None:
                    unchecked.append(f"The {level.run.heading()} run has no {check} check of the {label} "
                                     f"in {' or '.join(modes)}.")
                elif untimed:
                    names = ", ".join(literal(port) for port in sorted(untimed))
                    unchecked.append(f"The {level.run.heading()} run has an {direction} delay but no {check} "
                                     f"slack at {names} in {' or '.join(modes)}.")
                if level is chip:
                    ports_seen.update(ports)
        need(ports_seen, f"{chip.run.label}: no slack of the {label} at all")
        pins = {window(chip.run.config, port, mode, key, chip.run.label) for port in ports_seen for mode in modes}
        need(len(pins) == 1, f"{chip.run.label}: the {label} have different windows: {sorted(pins)}")
        budget_ports = set()
        for mode in modes:
            budget_ports.update(port_slacks(core, patterns, direction, (mode,), "setup")[1])
        need(budget_ports, f"{core.run.label}: no setup slack of the {label}")
        budgets = {window(core.run.config, port, mode, key, core.run.label) for port in budget_ports for mode in modes}
        need(len(budgets) == 1, f"{core.run.label}: the {label} have different budgets: {sorted(budgets)}")
        rows.append([label, ", ".join(modes), window_text(next(iter(pins)), direction),
                     window_text(next(iter(budgets)), direction),
                     cells[(chip.run.label, "setup")], cells[(chip.run.label, "hold")],
                     cells[(core.run.label, "setup")], cells[(core.run.label, "hold")]])
    lines += table(header, rows)
    lines += paragraph(
        "For an input port the cells take the registers whose worst path starts at that port, and for an "
        "output the port itself. The top times the partition by its Liberty view, so the chip's columns rest "
        "on that abstract of the core's timing. The flat reports list only the five worst paths of each group "
        "and are not tabulated here.")

    # SRAM paths
    macros, found = sram_tables(core)
    lines += title("SRAM paths", "-")
    lines += paragraph(
        f"The SRAM clock pins run ahead of their launch registers, so the input hold of {literal('A_ADDR')} and "
        f"{literal('A_DIN')} and the read path from {literal('A_DOUT')} to the capture register are the paths "
        f"that the clock plan trades. The figures come from the core's run {core.run.name}, which times the "
        "macros by the kit's Liberty views.")
    header = ["mode", "corner", "functional input hold", "BIST input hold", "DOUT to capture setup"]
    rows = []
    for (mode, role), kinds in found.items():
        row = [mode, role]
        for kind in ("input", "bist", "output"):
            worst = min(kinds[kind].values(), key=lambda entry: entry["slack"])
            pin = worst["end"] if kind != "output" else worst["start"]
            row.append(f"{NS.format(worst['slack'])} ({literal(pin)})")
        rows.append(row)
    lines += table(header, rows)
    lines += paragraph(f"Each macro in the mode {literal('func')}:")
    header = ["macro", "input hold, slow", "input hold, fast", "DOUT setup, slow", "DOUT setup, fast"]
    rows = []
    for macro in macros:
        rows.append([literal(macro),
                     NS.format(found[("func", "slow")]["input"][macro]["slack"]),
                     NS.format(found[("func", "fast")]["input"][macro]["slack"]),
                     NS.format(found[("func", "slow")]["output"][macro]["slack"]),
                     NS.format(found[("func", "fast")]["output"][macro]["slack"])])
    lines += table(header, rows)

    # path excerpts
    lines += title("Worst paths", "-")
    lines += paragraph(
        "The worst setup and hold path of each level over every mode and corner, cut to the path's "
        "ends and its summary.")
    for label, pathsets in ((core.run.heading(), core.paths), (chip.run.heading(), chip.paths),
                            (f"flat ({flat.name})", flat.paths)):
        for check in ("setup", "hold"):
            (mode, role, _), path = worst_path(pathsets, check)
            lines += paragraph(f"{label}, {check}, mode {mode}, {role} corner:")
            lines += ["::", ""] + ["    " + line for line in excerpt(path)] + [""]

    # what is not covered
    lines += title("Not covered", "-")
    items = []
    if core.run.report["not_run"]:
        items.append(f"The core's run {core.run.name} left out: {', '.join(core.run.report['not_run'])}.")
    if chip.run.report["not_run"]:
        items.append(f"The chip's run {chip.run.name} left out: {', '.join(chip.run.report['not_run'])}.")
    items += unchecked
    items.append("Flat timing has no typical corner.")
    items.append("Port slack of an input counts only registers whose worst path starts at the port, so a "
                 "port path hidden behind a worse path into the same register is not listed.")
    for item in items:
        lines += [f"* {line}" if index == 0 else f"  {line}"
                  for index, line in enumerate(paragraph(item)[:-1])]
    return lines + [""]


# rails of one run's IR check
def read_rails(run):
    check = run.check("ir")
    rails = {}
    for item in check["items"]:
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"^(-?[\d.eE+-]+) % \(at most ([\d.]+)\), (-?[\d.eE+-]+) mV at (.+) \((-?[\d.]+), (-?[\d.]+)\)$",
                         item.get("text", ""))
        need(match, f"{run.label}: IR item {name} of run {run.name} can't be parsed: {item.get('text')}")
        rail = name.split("/", 1)[1]
        rails[rail] = {"pct": float(match.group(1)), "limit": float(match.group(2)), "mv": float(match.group(3)),
                       "place": match.group(4), "x": match.group(5), "y": match.group(6), "status": item.get("status")}
        log = read_text(run.folder / "ir" / f"{rail}.log")
        logged = re.search(r"^Percentage drop\s*:\s*([\d.]+) %", log, re.M)
        need(logged, f"{run.folder}/ir/{rail}.log has no percentage drop")
        need(abs(float(logged.group(1)) - rails[rail]["pct"]) < 0.01,
             f"{run.folder}/ir/{rail}.log gives {logged.group(1)}%, the report {rails[rail]['pct']}%")
        peak = re.search(r"^Maximum current\s*:\s*([\d.eE+-]+) A", log, re.M)
        need(peak, f"{run.folder}/ir/{rail}.log has no maximum current")
        rails[rail]["peak_ma"] = float(peak.group(1)) * 1e3
    for rail in ("VDD", "VSS"):
        need(rail in rails, f"{run.label}: run {run.name} has no IR item drop/{rail}")
    limit = run.config.get("limits", {}).get("ir_drop_pct")
    need(limit is not None, f"{run.label}: the configuration sets no ir_drop_pct")
    for rail, figures in rails.items():
        need(abs(figures["limit"] - float(limit)) < 1e-9,
             f"{run.label}: run {run.name} held {rail} to {figures['limit']}%, the configuration to {limit}%")
    volts = read_text(run.folder / "ir" / "VDD.log")
    supply = re.search(r"^Supply voltage\s*:\s*([\d.eE+-]+) V", volts, re.M)
    need(supply and float(supply.group(1)) > 0, f"{run.folder}/ir/VDD.log has no supply voltage")
    return rails, float(supply.group(1)), check.get("notes", [])


def read_power(run):
    check = run.check("power")
    total = run.item("power", "total")
    match = re.match(r"^([\d.]+) mW on the run (\S+), mode (\S+), corner (\S+)$", total.get("text", ""))
    need(match, f"{run.label}: power total of run {run.name} can't be parsed: {total.get('text')}")
    power = {name: run.figure(f"{name}_mw") for name in ("power", "macro_power", "pad_power")}
    power.update({"workload": match.group(2), "mode": match.group(3), "corner": match.group(4)})
    return power, check.get("notes", [])


# DEF pins and components of the supply nets
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


def read_supply_pins(path, nets):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    need(units, f"{path}: no UNITS line")
    scale = float(units.group(1))
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    need(section, f"{path}: no PINS section")
    pins = {net: [] for net in nets}
    for pin in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
        net = re.search(r"\+ NET (\S+)", pin)
        if not net or net.group(1) not in nets:
            continue
        for port in re.split(r"\+ PORT", pin)[1:] or [pin]:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            need(place, f"{path}: a pin of {net.group(1)} has no placement")
            need(place.group(3) in ORIENT, f"{path}: orientation {place.group(3)} can't be read")
            turn = ORIENT[place.group(3)]
            for layer, *box in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                corners = [turn(int(box[0]), int(box[1])), turn(int(box[2]), int(box[3]))]
                xs = [int(place.group(1)) + corner[0] for corner in corners]
                ys = [int(place.group(2)) + corner[1] for corner in corners]
                pins[net.group(1)].append((layer, min(xs) / scale, min(ys) / scale, max(xs) / scale, max(ys) / scale))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    need(section, f"{path}: no COMPONENTS section")
    for name, x, y in re.findall(r"^\s*- (\S+) \S+ .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", section.group(1), re.M):
        components[name] = (int(x) / scale, int(y) / scale)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    need(die, f"{path}: no DIEAREA")
    return pins, components, [int(value) / scale for value in die.groups()]


# The pad at a pin is the component placed at the pin's corner, a bond
# pad, whose name ends in the name of its pad cell.
def pad_name(box, components):
    placed = [name for name, (x, y) in components.items() if abs(x - box[1]) < 0.01 and abs(y - box[2]) < 0.01]
    need(len(placed) == 1, f"no single component at the supply pin at ({box[1]}, {box[2]})")
    name = placed[0]
    inner = [other for other in components if other != name and name.endswith(other)]
    return max(inner, key=len) if inner else name


def side(box, die):
    x = (box[1] + box[3]) / 2
    y = (box[2] + box[4]) / 2
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


# Current into the grid at each pin: the sum over wire pieces that leave
# the pin's outline. Pieces within one outline, vias included, carry none
# of it.
def pin_currents(path, boxes):
    need(path.is_file(), f"no file {path}")
    currents = [0.0] * len(boxes)
    with open(path) as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        need(header and len(header) == 7 and header[-1].strip() == "Current", f"{path}: unexpected header {header}")
        for number, row in enumerate(rows, 2):
            need(len(row) == 7, f"{path}:{number}: a row that can't be parsed")
            try:
                x0, y0, x1, y1, amps = float(row[1]), float(row[2]), float(row[4]), float(row[5]), float(row[6])
            except ValueError:
                raise Missing(f"{path}:{number}: a row that can't be parsed")
            for index, box in enumerate(boxes):
                first = box[1] <= x0 <= box[3] and box[2] <= y0 <= box[4]
                second = box[1] <= x1 <= box[3] and box[2] <= y1 <= box[4]
                if first != second:
                    currents[index] += amps
    return currents


def ir_page(core, chip):
    core_rails, core_volts, core_notes = read_rails(core)
    chip_rails, chip_volts, chip_notes = read_rails(chip)
    core_power, core_power_notes = read_power(core)
    chip_power, chip_power_notes = read_power(chip)
    need(abs(core_volts - chip_volts) < 1e-6, f"the two runs' IR used {core_volts} V and {chip_volts} V")
    estimate = any("estimate" in note for note in chip_notes + chip_power_notes)

    # currents at the chip's supply pads
    pins, components, die = read_supply_pins(chip.folder / "layout" / "final.def", ("VDD", "VSS"))
    pads = {}
    for rail in ("VDD", "VSS"):
        boxes = pins[rail]
        need(boxes, f"{chip.label}: no pin of {rail} in the layout of run {chip.name}")
        counted = [note for note in chip_notes if re.search(rf"{rail} over its (\d+) pin shapes", note)]
        need(counted, f"{chip.label}: no IR note of {rail}'s feed points in run {chip.name}")
        shapes = int(re.search(rf"{rail} over its (\d+) pin shapes", counted[0]).group(1))
        need(shapes == len(boxes), f"{chip.label}: {rail} has {len(boxes)} pins in the DEF, {shapes} in the IR note")
        currents = pin_currents(chip.folder / "ir" / f"{rail}.current.csv", boxes)
        drawn = (chip_power["power"] - chip_power["pad_power"]) / chip_volts
        need(abs(sum(currents) * 1e3 - drawn) < 0.01 * drawn,
             f"{chip.label}: {rail} pads carry {sum(currents) * 1e3:.2f} mA, the power gives {drawn:.2f} mA")
        for box, amps in zip(boxes, currents):
            pads[(rail, pad_name(box, components))] = (amps * 1e3, side(box, die))
        say(f"{chip.label}: {rail} pads carry {sum(currents) * 1e3:.2f} mA of {drawn:.2f} mA")
    pairs = []
    for (rail, name), (current, place) in sorted(pads.items()):
        if rail != "VDD":
            continue
        partner = name.replace("vdd", "vss").replace("VDD", "VSS")
        need(("VSS", partner) in pads, f"{chip.label}: no VSS pad {partner} beside {name}")
        pairs.append((place, name, current, partner, pads[("VSS", partner)][0]))
    need(len(pairs) == len(pins["VSS"]), f"{chip.label}: {len(pins['VSS'])} VSS pads for {len(pairs)} pairs")

    inner_limit = core_rails["VDD"]["limit"]
    outer_limit = chip_rails["VDD"]["limit"]
    lines = title("IR drop report", "=")
    lines += paragraph(
        "The core supply enters the die at the core VDD and VSS pads, runs over the top's TopMetal1 and "
        "TopMetal2 ring and stripes to the partition's TopMetal1 supply pins, and reaches the cells through the "
        f"partition's own grid. The drops of the two levels add, so the specification's limit of "
        f"{inner_limit + outer_limit:g}% per rail is shared out as {inner_limit:g}% in the partition and "
        f"{outer_limit:g}% at the top. The sign-off command finds the static drop of each level with ideal "
        "supplies at that level's feed points: the partition's pins, and the pads at the top.")
    lines += paragraph(
        f"This page is generated by {literal(SCRIPT)} ({literal('make ' + PLACE['target'])}). It reads the IR and power "
        f"checks of the core's {source_text(core)} and of the chip's {source_text(chip)}, with their "
        f"{literal('ir')} folders and the chip's exported layout. Do not edit it by hand.")

    # drop on each rail
    lines += title("Static drop", "-")
    lines += paragraph(
        f"The drop at the supply of {core_volts:g} V, in percent and mV, with the place of the worst drop "
        "(instance and location in um).")
    total_limit = inner_limit + outer_limit
    header = ["rail", f"{core.heading()}, at the partition's pins", "share",
              f"{chip.heading()}, at the top", "share", "sum", "limit"]
    rows = []
    for rail in ("VDD", "VSS"):
        inner = core_rails[rail]
        outer = chip_rails[rail]
        rows.append([rail,
                     f"{inner['pct']:.3f}% ({inner['mv']:.2f} mV, {literal(inner['place'])} at {inner['x']}, {inner['y']})",
                     f"{inner['limit']:g}%",
                     f"{outer['pct']:.3f}% ({outer['mv']:.2f} mV, {literal(outer['place'])} at {outer['x']}, {outer['y']})",
                     f"{outer['limit']:g}%",
                     f"{inner['pct'] + outer['pct']:.3f}%",
                     f"{total_limit:g}%"])
    lines += table(header, rows)
    verdict = all(core_rails[rail]["pct"] <= core_rails[rail]["limit"] and
                  chip_rails[rail]["pct"] <= chip_rails[rail]["limit"] for rail in ("VDD", "VSS"))
    lines += paragraph(
        ("Both rails meet their share at both levels." if verdict else "A rail misses its share at one level.")
        + (" The top's figures are estimates, as the chip's run states, because the partition's power there "
           "is what its Liberty view and the configuration give." if estimate else ""))

    # power and current
    lines += title("Power and current", "-")
    lines += paragraph(
        "The drop follows from the power of the workload on the final netlist. At the top the partition is one "
        "instance, and its power is the figure that the chip's run took for that macro.")
    header = ["figure", core.heading(), chip.heading()]
    rows = [
        ["workload, mode, corner",
         f"{core_power['workload']}, {core_power['mode']}, {core_power['corner']}",
         f"{chip_power['workload']}, {chip_power['mode']}, {chip_power['corner']}"],
        ["total power (mW)", f"{core_power['power']:.2f}", f"{chip_power['power']:.2f}"],
        ["macro power (mW)", f"{core_power['macro_power']:.2f}", f"{chip_power['macro_power']:.2f}"],
        ["pad power (mW), left out of the drop", f"{core_power['pad_power']:.2f}", f"{chip_power['pad_power']:.2f}"],
        ["supply current (mA)",
         f"{(core_power['power'] - core_power['pad_power']) / core_volts:.2f}",
         f"{(chip_power['power'] - chip_power['pad_power']) / chip_volts:.2f}"],
        ["largest current in one wire piece, VDD / VSS (mA)",
         f"{core_rails['VDD']['peak_ma']:.2f} / {core_rails['VSS']['peak_ma']:.2f}",
         f"{chip_rails['VDD']['peak_ma']:.2f} / {chip_rails['VSS']['peak_ma']:.2f}"],
    ]
    lines += table(header, rows)
    if abs(chip_power["macro_power"] - core_power["power"]) > 0.01 * core_power["power"]:
        ratio = core_power["power"] / chip_power["macro_power"]
        lines += paragraph(
            f"Note that the top drew {chip_power['macro_power']:.2f} mW for the partition, where the partition's "
            f"own run measured {core_power['power']:.2f} mW. Static drop grows in proportion to the current, so "
            f"with the measured power the top's drop would be about {chip_rails['VDD']['pct'] * ratio:.3f}% on VDD "
            f"and {chip_rails['VSS']['pct'] * ratio:.3f}% on VSS.")

    lines += title("Current of each supply pair", "-")
    lines += paragraph(
        f"The current that each core supply pad feeds into the top's grid in run {chip.name}, found from the "
        f"wire pieces that leave the pad's pin in the {literal('VDD.current.csv')} and "
        f"{literal('VSS.current.csv')} files. The pads' sum equals the supply current above.")
    header = ["side", "VDD pad", "VDD current (mA)", "VSS pad", "VSS current (mA)"]
    rows = [[place, literal(vdd), f"{vdd_ma:.2f}", literal(vss), f"{vss_ma:.2f}"]
            for place, vdd, vdd_ma, vss, vss_ma in sorted(pairs)]
    lines += table(header, rows)

    lines += title("Not covered", "-")
    items = [f"Run {chip.name}: {note}." for note in chip_notes]
    items += [f"Run {core.name}: {note}." for note in core_notes]
    items.append("Current density is not judged by the sign-off command and is not judged here.")
    for item in items:
        lines += [f"* {line}" if index == 0 else f"  {line}" for index, line in enumerate(paragraph(item)[:-1])]
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description="Write the timing and IR report pages from sign-off runs.")
    parser.add_argument("--core", default="build/signoff/smr_core")
    parser.add_argument("--core-run", required=True)
    parser.add_argument("--chip", default="build/signoff/smr_chip")
    parser.add_argument("--chip-run", required=True)
    parser.add_argument("--chip-ir", help="chip run of the IR page, by default --chip")
    parser.add_argument("--chip-ir-run")
    parser.add_argument("--chip-ir-commit")
    parser.add_argument("--flat", default="build/own/flat")
    parser.add_argument("--flat-run", required=True)
    parser.add_argument("--commit", default="HEAD", help="commit that the layouts were built from")
    parser.add_argument("--core-name", default="smr_core")
    parser.add_argument("--chip-name", default="smr_chip")
    parser.add_argument("--core-config", default="signoff/smr_core.toml")
    parser.add_argument("--chip-config", default="signoff/smr_chip.toml")
    parser.add_argument("--timing-page", default="doc/timing_report.rst")
    parser.add_argument("--ir-page", default="doc/ir_report.rst")
    parser.add_argument("--checkout", default=".", help="checkout whose build folder holds the runs")
    parser.add_argument("--target", default="reports", help="make target named on the pages")
    arguments = parser.parse_args()
    LEVEL_NAMES.update(core=arguments.core_name, chip=arguments.chip_name)
    PLACE.update(checkout=Path(arguments.checkout), target=arguments.target)

    root = Path(__file__).resolve().parent.parent
    try:
        need(PLACE["checkout"].is_dir(), f"no checkout {PLACE['checkout']}")
        commit = resolve_commit(root, arguments.commit)
        core_run = Run(root, "core", arguments.core, arguments.core_run, commit, arguments.core_config)
        chip_run = Run(root, "chip", arguments.chip, arguments.chip_run, commit, arguments.chip_config)
        if arguments.chip_ir:
            ir_commit = resolve_commit(root, arguments.chip_ir_commit or arguments.commit)
            ir_run = Run(root, "chip IR", arguments.chip_ir, arguments.chip_ir_run or arguments.chip_run,
                         ir_commit, arguments.chip_config)
        else:
            ir_run = chip_run
        for run in {id(run): run for run in (core_run, chip_run, ir_run)}.values():
            check_commit(root, run)

        core = Level(core_run)
        chip = Level(chip_run)
        flat = Flat(arguments.flat, arguments.flat_run, core_run, chip_run)
        timing = timing_page(core, chip, flat)
        say("timing page composed")
        ir = ir_page(core_run, ir_run)
        say("IR page composed")
    except Missing as error:
        say(f"stopped, no page written: {error}")
        return 1

    for path, lines in ((arguments.timing_page, timing), (arguments.ir_page, ir)):
        Path(path).write_text("\n".join(lines).rstrip("\n") + "\n")
        say(f"wrote {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
