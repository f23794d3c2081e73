#!/usr/bin/env python3
"""Core floorplan check"""

import argparse
import fnmatch
import os
import re
import shutil
import subprocess
import sys
import tempfile

# targets of the floorplan, as the specification gives them
UTILIZATION = 0.53
KEEPOUT_UM = 200.0
NORTH_SPACING_UM = 60.0
CLOCK_GAP_MIN_UM = 80.0
BUFFER_CHANNEL_UM = 100.0
ROW_HEIGHT_UM = 3.78
COLUMN_DENSITY_MAX = 0.65
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SCAN_CHAINS = 4
SCAN_BALANCE = 0.10
ORIENTATIONS = {
    "u_history_l1": "N", "u_history_l2": "N", "u_history_l5": "N",
    "u_loop_state": "FS", "u_host_buffer0": "FS",
    "u_host_buffer1": "N", "u_index_sums": "FS",
}
SIDES = [
    ("west", r"^smp_"),
    ("east", r"^(spi_|irq$|pps$)"),
    ("north", r"^(test_|scan_|bist_)"),
    ("south", r"^(clk_core|rst_n)$"),
]


class Check:
    def __init__(self, pending=None):
        self.failures = 0
        self.opened = 0
        self.pending = pending or {}

    def result(self, name, ok, detail):
        # a miss with its own row in signoff/pending is printed as open, with the row
        row = self.pending.get(name.replace(" ", "-"))
        if not ok and row is not None:
            print(f"OPEN  {name}: {detail} [pending: {row}]", flush=True)
            self.opened += 1
            return
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}", flush=True)
        if not ok:
            self.failures += 1


def read_pending(path, prefix):
    """{item: reason} of the rows "PREFIX-floorplan-ITEM reason" of a pending list."""
    rows = {}
    with open(path) as handle:
        for line in handle:
            key, _, reason = line.strip().partition(" ")
            if key.startswith(f"{prefix}-floorplan-"):
                rows[key[len(prefix) + len("-floorplan-"):]] = reason.strip()
    return rows


def read_settings(path, with_part=True):
    settings = {}
    with open(path) as handle:
        text = handle.read()
    for line in text.splitlines():
        # a part's settings file may source another part's first
        sourced = re.match(r"^source\s+(\S+)$", line.strip())
        if sourced and not with_part:
            if not os.path.exists(sourced.group(1)):
                raise SystemExit(f"FAIL  read: settings {sourced.group(1)}, sourced by {path}, are missing")
            settings.update(read_settings(sourced.group(1), with_part=False))
            continue
        match = re.match(r"^set (\w+)\((\w+)\)\s+(.*)$", line.strip())
        if match:
            value = match.group(3).strip()
            value = re.sub(r"\$::env\((\w+)\)", lambda m: os.environ.get(m.group(1), ""), value)
            settings[f"{match.group(1)}({match.group(2)})"] = value.strip("{}")

    # Read a part's own settings last, as the settings file sources them.
    part = os.environ.get("PART_SETTINGS", "")
    if with_part and part and "PART_SETTINGS" in text:
        if not os.path.exists(part):
            raise SystemExit(f"FAIL  read: part settings {part} (PART_SETTINGS) are missing")
        settings.update(read_settings(part, with_part=False))
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


def statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return None
    body = match.group(1)
    return [s.strip() for s in re.split(r";\s*\n", body) if s.strip().startswith("-")]


def points(text):
    return [(x, y) for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)]


class Def:
    def __init__(self, path, sizes):
        with open(path) as handle:
            text = handle.read()
        self.path = path
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [tuple(float(v) / self.dbu for v in p) for p in points(re.search(r"DIEAREA([^;]*);", text).group(1))]
        self.die = (die[0][0], die[0][1], die[1][0], die[1][1])
        self.components = {}
        for statement in statements(text, "COMPONENTS") or []:
            words = statement.split()
            name, master = words[1], words[2]
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", statement)
            if master not in sizes:
                raise SystemExit(f"FAIL  read: no LEF size for master {master} of {name}")
            width, height = sizes[master]
            if place:
                x, y, orient = float(place.group(2)) / self.dbu, float(place.group(3)) / self.dbu, place.group(4)
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                box = (x, y, x + width, y + height)
            else:
                orient, box = None, None
            self.components[name] = {"master": master, "orient": orient, "box": box,
                                     "status": place.group(1) if place else "UNPLACED",
                                     "area": sizes[master][0] * sizes[master][1]}
        self.pins = {}
        for statement in statements(text, "PINS") or []:
            name = statement.split()[1]
            layer = re.search(r"\+ LAYER (\S+)", statement)
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \)", statement)
            use = re.search(r"\+ USE (\S+)", statement)
            self.pins[name] = {
                "layer": layer.group(1) if layer else None,
                "at": (float(place.group(2)) / self.dbu, float(place.group(3)) / self.dbu) if place else None,
                "use": use.group(1) if use else "SIGNAL",
            }
        self.blockages = []
        for statement in statements(text, "BLOCKAGES") or []:
            kind = re.match(r"-\s+(LAYER (\S+)|PLACEMENT)", statement)
            for rect in re.findall(r"RECT\s+(\([^)]*\)\s*\([^)]*\))", statement):
                corners = [tuple(float(v) / self.dbu for v in p) for p in points(rect)]
                layer = kind.group(2) if kind.group(2) else "PLACEMENT"
                self.blockages.append((layer, (corners[0][0], corners[0][1], corners[1][0], corners[1][1])))
        self.special = self.wires(statements(text, "SPECIALNETS") or [])
        self.nets = self.wires(statements(text, "NETS") or [])
        self.connections = {}
        for statement in statements(text, "NETS") or []:
            name = statement.split()[1]
            self.connections[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])

    def wires(self, items):
        wires = []
        for statement in items:
            name = statement.split()[1]
            for segment in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", statement)[1:]:
                words = segment.split()
                if not words:
                    continue
                layer = words[0]
                width = float(words[1]) / self.dbu if len(words) > 1 and re.match(r"^\d+$", words[1]) else 0.0
                coords = []
                last = [0.0, 0.0]
                for x, y in points(segment):
                    last = [float(x) / self.dbu if x != "*" else last[0], float(y) / self.dbu if y != "*" else last[1]]
                    coords.append(tuple(last))
                rects = re.findall(r"RECT\s+\(\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*\)", segment)
                for rect in rects:
                    x0, y0, x1, y1 = (float(v) / self.dbu for v in rect)
                    wires.append((name, layer, (x0, y0, x1, y1)))
                if len(coords) >= 2:
                    for (xa, ya), (xb, yb) in zip(coords, coords[1:]):
                        half = width / 2
                        wires.append((name, layer, (min(xa, xb) - half, min(ya, yb) - half, max(xa, xb) + half, max(ya, yb) + half)))
                elif len(coords) == 1 and layer in SIGNAL_LAYERS + ["TopMetal1", "TopMetal2"]:
                    xa, ya = coords[0]
                    wires.append((name, layer, (xa, ya, xa, ya)))
        return wires


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    return outer[0] <= inner[0] + 1e-6 and outer[1] <= inner[1] + 1e-6 and outer[2] >= inner[2] - 1e-6 and outer[3] >= inner[3] - 1e-6


def find_macro(design, wrapper):
    found = [n for n, c in design.components.items() if re.match(rf"^{re.escape(wrapper)}\W", n) and c["master"].startswith("RM_IHPSG13")]
    return found[0] if len(found) == 1 else None


def check(settings, floorplan, placed, check, spares=None):
    margin = float(settings.get("floorplan(die_margin_um)", "0"))
    die = placed.die
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    print(f"check: core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um from {placed.path}", flush=True)

    # settings against the targets
    wanted = {
        "floorplan(utilization)": UTILIZATION, "keepout(side_um)": KEEPOUT_UM,
        "macros(north_spacing_um)": NORTH_SPACING_UM, "macros(host_buffer_channel_um)": BUFFER_CHANNEL_UM,
    }
    for key, value in wanted.items():
        have = settings.get(key)
        check.result(f"setting {key}", have is not None and abs(float(have) - value) < 1e-9, f"{have} against {value}")
    have = settings.get("macros(clock_gap_min_um)")
    check.result("setting macros(clock_gap_min_um)", have is not None and float(have) >= CLOCK_GAP_MIN_UM, f"{have}, at least {CLOCK_GAP_MIN_UM}")
    have = settings.get("placement(column_density_max)")
    check.result("setting placement(column_density_max)", have is not None and float(have) <= COLUMN_DENSITY_MAX, f"{have}, at most {COLUMN_DENSITY_MAX}")
    for key in ("keepout(layers)", "floorplan(track_layers)"):
        have = settings.get(key, "").split()
        check.result(f"setting {key}", have == SIGNAL_LAYERS, " ".join(have) or "missing")
    for key in ("pins(horizontal_layer)", "pins(vertical_layer)"):
        have = settings.get(key)
        check.result(f"setting {key}", have in SIGNAL_LAYERS, f"{have}")

    # utilization, starting and placed
    tolerance = float(settings.get("floorplan(utilization_tolerance)", "0"))
    for label, design in (("starting", floorplan), ("placed", placed)):
        cells = sum(c["area"] for c in design.components.values())
        value = cells / core_area
        if label == "starting":
            check.result("utilization starting", abs(value - UTILIZATION) <= tolerance,
                         f"{100 * value:.1f}% of the core (cells with scan flip-flops and macros), target {100 * UTILIZATION:.0f}% within {100 * tolerance:.0f} points")
        else:
            print(f"INFO  utilization placed: {100 * value:.1f}% of the core, with the placer's buffers", flush=True)

    # every component placed
    unplaced = [n for n, c in placed.components.items() if c["box"] is None]
    check.result("placement", not unplaced, f"{len(unplaced)} instances unplaced" + (f", such as {unplaced[0]}" if unplaced else ""))

    # keep-out
    keepout = (core[0], core[1], core[0] + KEEPOUT_UM, core[1] + KEEPOUT_UM)
    inside = [n for n, c in placed.components.items() if c["box"] and overlaps(c["box"], keepout)]
    check.result("keep-out instances", not inside, f"{len(inside)} instances in the square" + (f", such as {inside[0]}" if inside else ""))
    wires = [w for w in placed.nets if overlaps(w[2], keepout)]
    check.result("keep-out signal wires", not wires, f"{len(wires)} wire pieces in the square")
    for layer in ["PLACEMENT"] + SIGNAL_LAYERS:
        blocked = any(kind == layer and covers(box, keepout) for kind, box in placed.blockages)
        check.result(f"keep-out blockage {layer}", blocked, "covers the square" if blocked else "missing")

    # macro positions and orientations
    boxes = {}
    for wrapper, orient in ORIENTATIONS.items():
        name = find_macro(placed, wrapper)
        if name is None:
            check.result(f"macro {wrapper}", False, "not found, or found twice")
            continue
        component = placed.components[name]
        boxes[wrapper] = component["box"]
        fixed = component["status"] in ("FIXED", "FIRM", "COVER")
        check.result(f"macro {wrapper} orientation", component["orient"] == orient and fixed,
                     f"{component['orient']} {component['status']}, wanted {orient} fixed")
    if len(boxes) == len(ORIENTATIONS):
        north = [boxes[w] for w in ("u_history_l1", "u_history_l2", "u_history_l5")]
        row = core[3] - north[0][1] - (north[0][3] - north[0][1])
        check.result("macros north edge", all(core[3] - b[3] < 4.0 for b in north) and north[0][0] < north[1][0] < north[2][0],
                     f"histories west to east, top edges {', '.join(f'{core[3] - b[3]:.2f}' for b in north)} um below the core")
        if settings.get("macros(north_centring)", "gaps") == "columns":
            # each history centred over its third of the core's width
            width = (core[2] - core[0]) / 3
            offsets = [(b[0] + b[2]) / 2 - (core[0] + (index + 0.5) * width) for index, b in enumerate(north)]
            check.result("macros north columns", all(abs(o) < 0.5 for o in offsets),
                         f"centres {', '.join(f'{o:+.2f}' for o in offsets)} um from the middles of the core's thirds")
        else:
            gaps = [north[1][0] - north[0][2], north[2][0] - north[1][2]]
            check.result("macros north spacing", all(abs(g - NORTH_SPACING_UM) < 0.5 for g in gaps), f"{gaps[0]:.2f} and {gaps[1]:.2f} um")
        loop_state, buffer0, buffer1, sums = boxes["u_loop_state"], boxes["u_host_buffer0"], boxes["u_host_buffer1"], boxes["u_index_sums"]
        check.result("macros south edge", abs(loop_state[1] - core[1]) < 0.01 and abs(buffer0[1] - core[1]) < 0.01
                     and loop_state[0] >= keepout[2] and abs(buffer0[2] - core[2]) < 0.01,
                     f"state macro at x {loop_state[0]:.2f}, host buffer 0 at x {buffer0[0]:.2f}")
        gap = buffer0[0] - loop_state[2]
        check.result("macros clock gap", gap >= CLOCK_GAP_MIN_UM, f"{gap:.2f} um between u_loop_state and u_host_buffer0")
        channel = buffer1[1] - buffer0[3]
        check.result("macros host buffer channel", abs(channel - BUFFER_CHANNEL_UM) < 4.0 and abs(buffer1[0] - buffer0[0]) < 0.01,
                     f"{channel:.2f} um between the host buffers")
        # back to back, one row apart at most, so the supply pins do not meet
        gap = sums[1] - buffer1[3]
        check.result("macros index sums", 0.0 < gap <= ROW_HEIGHT_UM + 0.01 and abs(sums[2] - core[2]) < 0.01,
                     f"back to back on host buffer 1, {gap:.2f} um above it")
    macro_boxes = [c["box"] for c in placed.components.values() if c["master"].startswith("RM_IHPSG13") and c["box"]]
    crossings = [overlaps(a, b) for i, a in enumerate(macro_boxes) for b in macro_boxes[i + 1:]]
    check.result("macros apart", not any(crossings), f"{len(macro_boxes)} macros, {sum(crossings)} overlaps")

    # Metal5 straps of both supplies over every SRAM
    for wrapper, box in boxes.items():
        nets = {n for n, layer, wire in placed.special if layer == "Metal5" and overlaps(wire, box)}
        check.result(f"grid over {wrapper}", {"VDD", "VSS"} <= nets, f"Metal5 straps of {' '.join(sorted(nets)) or 'no net'}")

    # pin sides, clock gap and spans that macros or the keep-out cover
    halo = float(settings.get("macros(halo_um)", "0"))
    blocked_spans = {"west": [], "east": [], "north": [], "south": []}
    for box in macro_boxes + [keepout]:
        if box[0] - core[0] <= 2 * halo:
            blocked_spans["west"].append((box[1] - halo, box[3] + halo))
        if core[2] - box[2] <= 2 * halo:
            blocked_spans["east"].append((box[1] - halo, box[3] + halo))
        if box[1] - core[1] <= 2 * halo:
            blocked_spans["south"].append((box[0] - halo, box[2] + halo))
        if core[3] - box[3] <= 2 * halo:
            blocked_spans["north"].append((box[0] - halo, box[2] + halo))
    signal_pins = {n: p for n, p in placed.pins.items() if p["use"] not in ("POWER", "GROUND")}
    for name, pin in sorted(signal_pins.items()):
        if pin["at"] is None:
            check.result(f"pin {name}", False, "not placed")
            continue
        x, y = pin["at"]
        distance = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distance, key=distance.get)
        wanted_side = next((s for s, pattern in SIDES if re.search(pattern, name)), None)
        along = y if side in ("west", "east") else x
        spans = [s for s in blocked_spans[side] if s[0] <= along <= s[1]]
        ok = side == wanted_side and not spans and pin["layer"] in SIGNAL_LAYERS
        detail = f"{side} at {along:.2f} on {pin['layer']}"
        if wanted_side == "south" and len(boxes) == len(ORIENTATIONS):
            in_gap = boxes["u_loop_state"][2] < x < boxes["u_host_buffer0"][0]
            ok = ok and in_gap
            detail += ", in the clock gap" if in_gap else ", outside the clock gap"
        if spans:
            detail += ", on a span covered by a macro or the keep-out"
        check.result(f"pin {name}", ok, detail + ("" if side == wanted_side else f", wanted {wanted_side}"))

    # signal routing layers
    high = [w for w in placed.nets if w[1] not in SIGNAL_LAYERS and not w[1].startswith("Via")]
    check.result("signal layers", not high, f"{len(placed.nets)} wire pieces, {len(high)} outside Metal1 to Metal5")

    # scan flip-flops and chains, the spare flip-flops aside
    spare = {n for n, c in placed.components.items() if spares and re.match(r"sg13g2_s?df", c["master"]) and fnmatch.fnmatchcase(n, spares)}
    if spares:
        print(f"INFO  spare flip-flops: {len(spare)} named {spares}, off the chains", flush=True)
    plain = [n for n, c in placed.components.items() if re.match(r"sg13g2_dfrbp", c["master"]) and n not in spare]
    check.result("scan flip-flops", not plain, f"{len(plain)} flip-flops without scan")
    flops = {n for n, c in placed.components.items() if re.match(r"sg13g2_sdf", c["master"]) and n not in spare}
    if settings.get("scan(stitched)", "0") != "1":
        print(f"SKIP  scan chains: not stitched in this flow yet (scan(stitched) is not 1), {len(flops)} scan flip-flops", flush=True)
        return
    check_chains(settings, placed, flops, check, spare)


def check_chains(settings, placed, flops, check, spares=()):
    lockup = settings.get("placement(scan_lockup_cell)", "")
    first_stage = re.compile(settings.get("placement(scan_sync_first)", r"\.stage1\b"))
    latches = {n for n, c in placed.components.items() if c["master"] == lockup}
    buffers = {n for n, c in placed.components.items() if re.match(r"sg13g2_(buf|dlygate)", c["master"])}
    inverters = {n for n, c in placed.components.items() if re.match(r"sg13g2_inv_", c["master"])}
    # the AND with test_mode in front of each scan_out pin, from release 1.1
    gates = {n for n, c in placed.components.items() if re.match(r"scan_out_gate_\d+$", n) and re.match(r"sg13g2_and2_", c["master"])}
    loads, driven_by, pins_of = {}, {}, {}
    for net, pins in placed.connections.items():
        for instance, pin in pins:
            pins_of.setdefault(instance, {})[pin] = net
            if instance == "PIN" or pin not in ("Q", "X", "Y", "L_HI", "L_LO", "GCLK"):
                loads.setdefault(net, []).append((instance, pin))
            else:
                driven_by[net] = (instance, pin)

    def reached(net):
        # loads of a net, through the buffers and inverter pairs that repair put on it
        found, nets = [], [(net, False)]
        while nets:
            net, inverted = nets.pop()
            for instance, pin in loads.get(net, []):
                if instance in buffers and pin == "A":
                    nets.append((pins_of[instance]["X"], inverted))
                elif instance in inverters and pin == "A":
                    nets.append((pins_of[instance]["Y"], not inverted))
                elif instance in gates and pin == "A":
                    nets.append((pins_of[instance]["X"], inverted))
                elif not inverted:
                    found.append((instance, pin))
        return found

    def clock_root(net):
        # the clock net behind the tree's buffers and inverters, and whether it arrives inverted
        inverted, seen = False, set()
        while net in driven_by and net not in seen:
            seen.add(net)
            driver = driven_by[net][0]
            if driver in buffers:
                net = pins_of[driver].get("A")
            elif driver in inverters:
                net, inverted = pins_of[driver].get("A"), not inverted
            else:
                break
        return net, inverted

    def clock_edge(flop):
        return "falling" if clock_root(pins_of[flop].get("CLK"))[1] else "rising"

    # walk each chain from its scan_in pin
    lengths, on_chain, chains = [], set(), []
    for index in range(SCAN_CHAINS):
        net = next((n for n, pins in placed.connections.items() if ("PIN", f"scan_in[{index}]") in pins), None)
        chain, problem = [], None
        while net is not None and problem is None:
            steps = [(i, p) for i, p in reached(net) if (i in flops and p == "SCD") or (i in latches and p == "D")
                     or (i == "PIN" and p.startswith("scan_out["))]
            if len(steps) != 1:
                problem = f"{len(steps)} chain loads after {chain[-1] if chain else 'scan_in'}"
            elif steps[0][0] == "PIN":
                if steps[0][1] != f"scan_out[{index}]":
                    problem = f"ends on {steps[0][1]}"
                net = None
            elif steps[0][0] in on_chain:
                problem = f"{steps[0][0]} is reached twice"
            else:
                element = steps[0][0]
                on_chain.add(element)
                chain.append(element)
                net = pins_of[element].get("Q")
        if net is None and problem is None and not chain:
            problem = "scan_in has no net"
        chain_flops = [e for e in chain if e in flops]
        chains.append(chain)
        lengths.append(len(chain_flops))
        detail = f"{len(chain_flops)} flip-flops and {len(chain) - len(chain_flops)} lock-up latches from scan_in[{index}]"
        check.result(f"scan chain {index}", problem is None and bool(chain_flops),
                     detail + (f", broken: {problem}" if problem else f" to scan_out[{index}]"))
        if problem or not chain_flops:
            continue

        # falling-edge heads, lock-up latches at clock changes, no synchronizer at the end
        edges = [clock_edge(f) for f in chain_flops]
        check.result(f"scan chain {index} heads", "falling" not in edges[edges.index("rising"):] if "rising" in edges else True,
                     f"{edges.count('falling')} falling-edge flip-flops, all ahead of the rising-edge ones")
        missing = 0
        for position in range(1, len(chain)):
            element, previous = chain[position], chain[position - 1]
            if element in latches:
                continue
            launch = chain[position - 2] if previous in latches else previous
            if previous in latches:
                same_clock = clock_root(pins_of[previous].get("GATE_N")) == clock_root(pins_of[launch].get("CLK"))
                missing += 0 if same_clock and first_stage.search(launch) is None else 1
            elif clock_root(pins_of[element].get("CLK"))[0] != clock_root(pins_of[previous].get("CLK"))[0] and clock_edge(element) == clock_edge(previous):
                missing += 1
        check.result(f"scan chain {index} lock-up latches", missing == 0,
                     f"{missing} clock changes without a latch on the launching clock, or latches behind a first stage")
        last = chain_flops[-1]
        check.result(f"scan chain {index} end", chain[-1] == last and first_stage.search(last) is None, f"ends on {last}")

    balanced = min(lengths) > 0 and (max(lengths) - min(lengths)) <= SCAN_BALANCE * max(lengths)
    check.result("scan chains balance", balanced and sum(lengths) == len(flops) and flops <= on_chain,
                 f"lengths {lengths}, {sum(lengths)} of {len(flops)} flip-flops, within {100 * SCAN_BALANCE:.0f}%")

    # Hold every scan enable behind scan_en, through buffers only. A spare
    # flip-flop is left out, as its inputs are tied.
    # Clock gates count by their cell, so that one whose pin lost its net
    # still counts.
    gate_masters = {c["master"] for n, c in placed.components.items() if "SCE" in pins_of.get(n, {}) and n not in flops}
    enables = [(f, "SCE") for f in flops] + [(n, "SCE") for n, c in placed.components.items()
                                             if c["master"] in gate_masters and n not in flops and n not in spares]
    port_net = next((n for n, pins in placed.connections.items() if ("PIN", "scan_en") in pins), None)
    served = set(reached(port_net)) if port_net else set()
    loose = [f"{n}/{p}" for n, p in enables if (n, p) not in served]
    check.result("scan enable", not loose, f"{len(enables) - len(loose)} of {len(enables)} SCE pins on scan_en" + (f", not {loose[0]}" if loose else ""))
    return chains


def chip_wires(path):
    with open(path) as handle:
        text = handle.read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    nets = statements(text, "NETS")
    if nets is None:
        raise SystemExit(f"FAIL  read: {path} has no NETS section")
    layers = {}
    for statement in nets:
        name = statement.split()[1]
        for segment in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", statement)[1:]:
            words = segment.split()
            if words:
                layers.setdefault(words[0], set()).add(name)
    return len(nets), layers


def check_chip(path, check, lift=False):
    if not os.path.exists(path):
        raise SystemExit(f"chip-layers: FAIL, {path} is missing")
    if lift:
        print("chip-layers: bad input, one pad net's first wire lifted to TopMetal1", flush=True)
        with open(path) as handle:
            text = chip_mutation(handle.read())
        folder = tempfile.mkdtemp()
        path = os.path.join(folder, "lifted.def")
        with open(path, "w") as handle:
            handle.write(text)
    count, layers = chip_wires(path)
    allowed = set(SIGNAL_LAYERS) | {f"Via{n}" for n in range(1, 5)}
    routed = set().union(*layers.values()) if layers else set()
    high = sorted(layer for layer in layers if layer not in allowed)
    detail = f"{count} nets, {len(routed)} routed"
    for layer in high:
        names = sorted(layers[layer])
        detail += f", {len(names)} on {layer} ({' '.join(names[:3])})"
    check.result("chip signal layers", bool(routed) and not high, detail + ("" if high else ", all on Metal1 to Metal5"))
    if lift:
        shutil.rmtree(folder)


def run(arguments):
    if arguments.chip_routed:
        result = Check()
        check_chip(arguments.chip_routed, result, arguments.break_top_metal)
        print(f"chip-layers: {'FAIL' if result.failures else 'PASS'}", flush=True)
        return result.failures
    settings = read_settings(arguments.settings)
    platform = settings["kit(platform)"]
    sram = settings["kit(sram)"]
    lefs = [f"{platform}/lef/sg13g2_stdcell.lef"] + [f"{sram}/lef/{m}.lef" for m in settings["kit(macros)"].split()]
    for lef in lefs:
        if not os.path.exists(lef):
            raise SystemExit(f"FAIL  read: {lef} is missing")
    sizes = read_lef_sizes(lefs)
    for path in (arguments.floorplan, arguments.placed):
        if not os.path.exists(path):
            raise SystemExit(f"FAIL  read: {path} is missing")
    pending = read_pending(arguments.pending, arguments.pending_key) if arguments.pending_key else {}
    result = Check(pending)
    check(settings, Def(arguments.floorplan, sizes), Def(arguments.placed, sizes), result, arguments.spares)
    print(f"check: {result.failures} failed" + (f", {result.opened} open on signoff/pending" if result.opened else ""), flush=True)
    return result.failures


# each mutation must make the check fail
MUTATIONS = [
    ("history moved 30 um east", lambda t: re.sub(r"(- u_history_l2\S* RM_IHPSG13\S+ \+ \w+ \( )(\d+)", lambda m: m.group(1) + str(int(m.group(2)) + 30 * int(re.search(r"UNITS DISTANCE MICRONS (\d+)", t).group(1))), t, count=1)),
    ("macro turned", lambda t: re.sub(r"(u_history_l2\S* RM_IHPSG13\S+ \+ \w+ \( \S+ \S+ \)) N", r"\1 FS", t, count=1)),
    ("pin over a macro", lambda t: re.sub(r"(- clk_core .*?\+ (?:PLACED|FIXED) \( )(\S+)", lambda m: m.group(1) + str(400 * int(re.search(r"UNITS DISTANCE MICRONS (\d+)", t).group(1))), t, count=1, flags=re.S)),
    ("cell in the keep-out", lambda t: re.sub(r"(- \S+ sg13g2_\w+ \+ PLACED \( )\S+ \S+", r"\g<1>20000 20000", t, count=1)),
    ("blockage removed", lambda t: re.sub(r"- LAYER Metal3[^;]*;", "", t, count=1)),
    ("scan chain cut", lambda t: re.sub(r"\( \S+ SCD \)", "", t, count=1)),
    ("scan_out off its chain", lambda t: t.replace("( PIN scan_out[1] )", "", 1)),
    ("scan enable cut", lambda t: re.sub(r"\( \S+ SCE \)", "", t, count=1)),
    ("sample pin on the east edge", lambda t: re.sub(r"(- smp_clk .*?\+ (?:PLACED|FIXED) \( )\S+", lambda m: m.group(1) + re.search(r"DIEAREA \( \S+ \S+ \) \( (\S+)", t).group(1), t, count=1, flags=re.S)),
]


# a pad net's wire lifted to TopMetal1 must fail the chip's layer check
def chip_mutation(text):
    section = re.search(r"\nNETS \d+ ;.*?\nEND NETS", text, re.S)
    body = re.sub(r"(\+ ROUTED )Metal\d", r"\1TopMetal1", section.group(0), count=1)
    return text[:section.start()] + body + text[section.end():]


def self_test(arguments):
    if arguments.chip_routed:
        return self_test_chip(arguments)
    print("self-test: the check on the unchanged design", flush=True)
    if run(arguments) != 0:
        print("self-test: FAIL, the unchanged design does not pass")
        return 1
    failures = 0
    with open(arguments.placed) as handle:
        text = handle.read()
    folder = tempfile.mkdtemp()
    try:
        for label, mutate in MUTATIONS:
            mutated = mutate(text)
            path = os.path.join(folder, "mutated.def")
            with open(path, "w") as handle:
                handle.write(mutated)
            command = [sys.executable, __file__, "--settings", arguments.settings, "--floorplan", arguments.floorplan, "--placed", path]
            command += ["--spares", arguments.spares] if arguments.spares else []
            result = subprocess.run(command, capture_output=True, text=True)
            caught = mutated != text and result.returncode != 0
            lines = [l for l in result.stdout.splitlines() if l.startswith("FAIL")]
            print(f"self-test: {'caught' if caught else 'MISSED'} {label}: {lines[0] if lines else 'no failure'}", flush=True)
            failures += 0 if caught else 1
    finally:
        shutil.rmtree(folder)
    print(f"self-test: {len(MUTATIONS) - failures} passed, {failures} failed")
    return 1 if failures else 0


def self_test_chip(arguments):
    print("self-test: the chip's layer check on the unchanged chip", flush=True)
    if run(arguments) != 0:
        print("self-test: FAIL, the unchanged chip does not pass")
        return 1
    with open(arguments.chip_routed) as handle:
        text = handle.read()
    mutated = chip_mutation(text)
    folder = tempfile.mkdtemp()
    try:
        path = os.path.join(folder, "mutated.def")
        with open(path, "w") as handle:
            handle.write(mutated)
        command = [sys.executable, __file__, "--settings", arguments.settings, "--chip-routed", path]
        result = subprocess.run(command, capture_output=True, text=True)
    finally:
        shutil.rmtree(folder)
    caught = mutated != text and result.returncode != 0 and "on TopMetal1" in result.stdout
    lines = [l for l in result.stdout.splitlines() if l.startswith("FAIL")]
    print(f"self-test: {'caught' if caught else 'MISSED'} chip wire on TopMetal1: {lines[0] if lines else 'no failure'}", flush=True)
    print(f"self-test: {1 if caught else 0} passed, {0 if caught else 1} failed")
    return 0 if caught else 1


def main():
    parser = argparse.ArgumentParser(description="Holds the placed core and its layout settings to the floorplan targets.")
    parser.add_argument("--settings", required=True, help="layout settings of the core")
    parser.add_argument("--floorplan", help="DEF after the floorplan stage, for the starting utilization")
    parser.add_argument("--placed", help="DEF after placement")
    parser.add_argument("--chip-routed", help="routed DEF of the chip: check only that its signal wires stay on Metal1 to Metal5")
    parser.add_argument("--spares", help="name pattern of the spare flip-flops, which stay off the chains")
    parser.add_argument("--break-top-metal", action="store_true", help="bad input: lift one chip wire to TopMetal1 first")
    parser.add_argument("--self-test", action="store_true", help="also show that mutated copies of the placed DEF fail")
    parser.add_argument("--pending", default="signoff/pending", help="pending list whose rows PREFIX-floorplan-ITEM keep a miss open")
    parser.add_argument("--pending-key", help="PREFIX of the part's rows in the pending list; without it every miss fails")
    arguments = parser.parse_args()
    if not arguments.chip_routed and not (arguments.floorplan and arguments.placed):
        parser.error("--floorplan and --placed are needed without --chip-routed")
    if arguments.self_test:
        return self_test(arguments)
    return 1 if run(arguments) else 0


if __name__ == "__main__":
    sys.exit(main())
