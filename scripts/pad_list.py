#!/usr/bin/env python3
"""Chip pad list"""

import argparse
import hashlib
import os
import re
import sys
import textwrap

from def_shapes import read_lef, statements, tokens, transform

NAME = "pad-list"

SIDES = ["west", "south", "east", "north"]

# A 56-pin QFN has 14 leads a side. Pin 1 is at the north end of the west
# side and the numbers rise counter-clockwise, as the pads are numbered, and
# each pad is bonded to the lead of its own number.
PACKAGE_LEADS = 56
LEADS_PER_SIDE = PACKAGE_LEADS // 4

# corners of each side, the first being where pin order starts along it
CORNERS = {
    "west": ("north-west", "south-west"),
    "south": ("south-west", "south-east"),
    "east": ("south-east", "north-east"),
    "north": ("north-east", "north-west"),
}

# supply pads
SUPPLY_CELLS = {"VDD": "sg13g2_IOPadVdd", "VSS": "sg13g2_IOPadVss", "IOVDD": "sg13g2_IOPadIOVdd", "IOVSS": "sg13g2_IOPadIOVss"}
CORE_PIN_OF_ENABLE = {"spi_miso": "spi_miso_oe"}

PIN_HEADER = ["pin", "direction", "side", "function", "reset or idle state"]
ORDER_HEADER = ["side", "starts at", "core VDD/VSS pairs", "I/O VDD/VSS pairs", "pads in order from that corner"]


def say(text):
    print(f"{NAME}: {text}", flush=True)


def stop(text):
    say(f"FAIL {text}")
    sys.exit(1)


def find_section(lines, title, path):
    # lines of a section, up to the next heading of any level
    try:
        start = next(i for i in range(len(lines) - 1) if lines[i] == title and re.fullmatch(r"[-~=]{%d,}" % len(title), lines[i + 1]))
    except StopIteration:
        stop(f"no {title} section in {path}")
    end = next((i for i in range(start + 2, len(lines) - 1) if lines[i] and re.fullmatch(r"[-~=]+", lines[i + 1])), len(lines))
    return lines[start + 2:end]


def table_rows(section, title, path):
    # cells of the first list-table of a section, one list a row
    try:
        start = section.index(".. list-table::")
    except ValueError:
        stop(f"no table in the {title} section of {path}")
    rows, row = [], None
    for line in section[start + 1:]:
        if line and not line[0].isspace():
            break
        cell = re.match(r"\s+\* -(?: (.*))?$", line)
        more = re.match(r"\s+-(?: (.*))?$", line)
        if cell:
            row = [(cell.group(1) or "").strip()]
            rows.append(row)
        elif more and row is not None:
            row.append((more.group(1) or "").strip())
        elif line.strip() and row is not None:
            row[-1] += " " + line.strip()
        elif line.strip() and not line.lstrip().startswith(":"):
            stop(f"unparsed line in the {title} table of {path}: {line.strip()}")
    if not rows:
        stop(f"empty table in the {title} section of {path}")
    return rows


def read_pins(lines, path):
    # signal pins with their direction, side, pad cell and state
    section = find_section(lines, "Pins", path)
    text = " ".join(section)
    cells = {}
    for key, pattern in (("in", r"Every input pad is ``(\w+)``"), ("out", r"Outputs use ``(\w+)``")):
        found = re.search(pattern, text)
        if not found:
            stop(f"no {key} pad cell in the Pins section of {path}")
        cells[key] = found.group(1)
    exceptions = dict(re.findall(r"``(\w+)`` uses ``(\w+)``", text))

    rows = table_rows(section, "Pins", path)
    if rows[0] != PIN_HEADER:
        stop(f"the pin table of {path} has the columns {', '.join(rows[0])}, not {', '.join(PIN_HEADER)}")
    pins = {}
    for row in rows[1:]:
        names = re.findall(r"``(\w+)(?:\[(\d+):(\d+)\])?``", row[0])
        if not names or len(row) != len(PIN_HEADER) or row[1] not in ("in", "out", "out, tristate") or row[2] not in SIDES:
            stop(f"unparsed pin row in {path}: {' | '.join(row)}")
        for name, high, low in names:
            bits = [f"{name}[{b}]" for b in range(int(low), int(high) + 1)] if high else [name]
            for bit in bits:
                if bit in pins:
                    stop(f"pin {bit} twice in {path}")
                cell = exceptions.get(name, cells["in"] if row[1] == "in" else cells["out"])
                pins[bit] = {"direction": row[1], "side": row[2], "cell": cell, "state": row[4]}
    return pins


def read_order(lines, path):
    # pads of each side in pin order, and the supply pairs of each side
    rows = table_rows(find_section(lines, "Pad order", path), "Pad order", path)
    if rows[0] != ORDER_HEADER:
        stop(f"the pad order table of {path} has the columns {', '.join(rows[0])}, not {', '.join(ORDER_HEADER)}")
    order, pairs = {}, {}
    for row in rows[1:]:
        names = r"``[\w\[\]]+``"
        if (len(row) != len(ORDER_HEADER) or row[0] not in SIDES or row[1] not in CORNERS[row[0]]
                or not re.fullmatch(r"\d+", row[2]) or not re.fullmatch(r"\d+", row[3])
                or not re.fullmatch(rf"{names}(, {names})*", row[4])):
            stop(f"unparsed pad order row in {path}: {' | '.join(row)}")
        side = row[0]
        if side in order:
            stop(f"the {side} side twice in the pad order of {path}")
        nets = re.findall(r"``([\w\[\]]+)``", row[4])

        # turn the side into pin order
        order[side] = nets if row[1] == CORNERS[side][0] else nets[::-1]
        pairs[side] = {"VDD": int(row[2]), "VSS": int(row[2]), "IOVDD": int(row[3]), "IOVSS": int(row[3])}
        for supply, count in pairs[side].items():
            if nets.count(supply) != count:
                stop(f"the {side} side of the pad order in {path} lists {nets.count(supply)} {supply} pads and {count} pairs")
    missing = [side for side in SIDES if side not in order]
    if missing:
        stop(f"no {', '.join(missing)} side in the pad order of {path}")
    return order, pairs


def read_interface(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    pins = read_pins(lines, path)
    order, pairs = read_order(lines, path)
    return pins, order, pairs


def read_layout(path, lef_paths):
    # pad cells, bond pads, ports and pin connections of the routed chip
    layout = {"dbu": None, "die": None, "components": {}, "ports": {}, "nets": {}}
    with open(path) as handle:
        for section, text in statements(handle, ("COMPONENTS", "PINS", "NETS", "SPECIALNETS")):
            words = tokens(text)
            if section == "HEADER":
                if words[0] == "UNITS":
                    layout["dbu"] = float(words[3])
                elif words[0] == "DIEAREA":
                    layout["die"] = [float(w) for w in words if re.fullmatch(r"-?\d+", w)]
            elif section == "COMPONENTS":
                place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
                layout["components"][words[1]] = {"master": words[2], "place": place and (int(place.group(1)), int(place.group(2)), place.group(3))}
            elif section == "PINS":
                direction = re.search(r"\+ DIRECTION (\w+)", text)
                layout["ports"][words[1]] = direction.group(1) if direction else None
            else:
                cut = words.index("+") if "+" in words else len(words)
                members = words[2:cut]
                pairs = [(members[i + 1], members[i + 2]) for i in range(len(members) - 3) if members[i] == "(" and members[i + 3] == ")"]
                layout["nets"].setdefault(words[1], []).extend(pairs)
    if layout["dbu"] is None or not layout["die"] or len(layout["die"]) != 4:
        stop(f"no units or die area in {path}")
    layout["lef"] = read_lef(lef_paths)
    return layout


def box_of(layout, name):
    # placed box of a component in um
    component = layout["components"][name]
    size = layout["lef"]["sizes"].get(component["master"])
    if size is None or component["place"] is None:
        stop(f"{name} ({component['master']}) is unplaced or has no LEF size")
    x, y, orient = component["place"]
    dbu = layout["dbu"]
    return transform((0.0, 0.0, size[0], size[1]), (x / dbu, y / dbu), orient, size[0], size[1])


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def side_of(point, die):
    distances = {"west": point[0] - die[0], "south": point[1] - die[1], "east": die[2] - point[0], "north": die[3] - point[1]}
    return min(distances, key=distances.get)


def package_side(pin):
    return SIDES[(pin - 1) // LEADS_PER_SIDE]


def pin_ranges(pins):
    # runs of consecutive pin numbers, as "15 to 17"
    runs = []
    for pin in sorted(pins):
        if runs and pin == runs[-1][1] + 1:
            runs[-1][1] = pin
        else:
            runs.append([pin, pin])
    return [f"{first} to {last}" if last > first else str(first) for first, last in runs]


def along(side, point):
    # sort key in pin order: west and north run backwards along their axis
    return {"west": -point[1], "south": point[0], "east": point[1], "north": -point[0]}[side]


def find_pads(layout):
    # pad cells with their bond pads, sides, nets and core-side nets
    dbu = layout["dbu"]
    die = [v / dbu for v in layout["die"]]
    pads, bonds = {}, {}
    for name, component in layout["components"].items():
        if component["master"].startswith("sg13g2_IOPad"):
            pads[name] = {"cell": component["master"], "box": box_of(layout, name)}
        elif component["master"].startswith("bondpad"):
            bonds[name] = centre(box_of(layout, name))
    pin_nets = {}
    for net, pairs in layout["nets"].items():
        for instance, pin in pairs:
            pin_nets.setdefault((instance, pin), []).append(net)

    faults = []
    taken = {}
    for name, pad in pads.items():
        pad["side"] = side_of(centre(pad["box"]), die)
        if not bonds:
            stop("no bond pads in the layout")
        bond = min(bonds, key=lambda b: (bonds[b][0] - centre(pad["box"])[0]) ** 2 + (bonds[b][1] - centre(pad["box"])[1]) ** 2)
        if bond in taken:
            faults.append(f"{name} and {taken[bond]} share the bond pad {bond}")
        taken[bond] = name
        pad["bond"], pad["centre"] = bond, bonds[bond]
        if side_of(bonds[bond], die) != pad["side"]:
            faults.append(f"{name} on the {pad['side']} side has its nearest bond pad {bond} on another side")
        nets = pin_nets.get((bond, "pad"), [])
        if len(nets) != 1:
            faults.append(f"bond pad {bond} of {name} is on {len(nets)} nets")
            pad["net"] = None
            continue
        pad["net"] = nets[0]
        if pad["net"] in SUPPLY_CELLS:
            if pad["cell"] != SUPPLY_CELLS[pad["net"]]:
                faults.append(f"{name} is a {pad['cell']} on {pad['net']}, which needs {SUPPLY_CELLS[pad['net']]}")
            continue
        if pin_nets.get((name, "pad")) != [pad["net"]]:
            faults.append(f"{name} and its bond pad {bond} are not on one net")
        if pad["net"] not in layout["ports"]:
            faults.append(f"{name} drives {pad['net']}, which is no port of the chip")
        core_pins = [("p2c", pad["net"]), ("c2p", pad["net"])]
        if pad["net"] in CORE_PIN_OF_ENABLE:
            core_pins.append(("c2p_en", CORE_PIN_OF_ENABLE[pad["net"]]))
        for pad_pin, core_pin in core_pins:
            for net in pin_nets.get((name, pad_pin), []):
                if ("u_core", core_pin) not in layout["nets"][net]:
                    faults.append(f"{name} pin {pad_pin} does not reach u_core pin {core_pin}")
        if not any(pin_nets.get((name, p)) for p in ("p2c", "c2p")):
            faults.append(f"{name} is not connected to the core")
    unused = sorted(set(bonds) - set(taken))
    if unused:
        faults.append(f"{len(unused)} bond pads without a pad cell, such as {unused[0]}")

    # number the pads counter-clockwise from the north end of the west side
    ring = {side: sorted((p for p in pads if pads[p]["side"] == side), key=lambda p: along(side, pads[p]["centre"])) for side in SIDES}
    number = 0
    for side in SIDES:
        for position, name in enumerate(ring[side], 1):
            number += 1
            pads[name]["pin"], pads[name]["position"] = number, position
    return pads, ring, die, faults


def check(pins, order, pairs, pads, ring, die, layout):
    faults = []

    # pad order against the pin table
    ordered = {}
    for side in SIDES:
        for net in order[side]:
            if net in ordered:
                faults.append(f"the pad order has {net} twice")
            if net not in SUPPLY_CELLS:
                ordered[net] = side
    for net in sorted(set(ordered) | set(pins)):
        if net not in pins:
            faults.append(f"the pad order has {net}, which the interface does not give")
        elif net not in ordered:
            faults.append(f"the pad order has no place for {net}")
        elif ordered[net] != pins[net]["side"]:
            faults.append(f"the pad order puts {net} on the {ordered[net]} side, the interface on the {pins[net]['side']} side")

    # every pad present once, on its side, with its cell and direction
    expected = sum(len(order[side]) for side in SIDES)
    if len(pads) != expected:
        faults.append(f"{len(pads)} pads in the layout, {expected} expected")
    if len(pads) != PACKAGE_LEADS:
        faults.append(f"{len(pads)} pads for the {PACKAGE_LEADS} pins of the package")
    by_net = {}
    for name, pad in pads.items():
        if pad["net"] is not None:
            by_net.setdefault(pad["net"], []).append(name)
    for net, names in sorted(by_net.items()):
        if net not in pins and net not in SUPPLY_CELLS:
            faults.append(f"extra pad {', '.join(names)} on {net}, which the interface does not give")
        elif net in pins and len(names) > 1:
            faults.append(f"{net} has {len(names)} pads: {', '.join(names)}")
    for net, pin in pins.items():
        if net not in by_net:
            faults.append(f"no pad for {net}")
            continue
        pad = pads[by_net[net][0]]
        if pad["side"] != pin["side"]:
            faults.append(f"{net} on the {pad['side']} side at pin {pad['pin']}, the interface gives the {pin['side']} side")
        if pad["cell"] != pin["cell"]:
            faults.append(f"{net} uses {pad['cell']}, the interface gives {pin['cell']}")
        port = layout["ports"].get(net)
        wanted = "INPUT" if pin["direction"] == "in" else "OUTPUT"
        if port != wanted:
            faults.append(f"port {net} is {port}, the interface gives {pin['direction']}")

    # supplies on every side, and the chip's pairs
    totals = {supply: 0 for supply in SUPPLY_CELLS}
    for side in SIDES:
        nets = [pads[p]["net"] for p in ring[side]]
        counts = {supply: nets.count(supply) for supply in SUPPLY_CELLS}
        wanted = pairs[side]
        for supply in SUPPLY_CELLS:
            totals[supply] += counts[supply]
        if counts != wanted:
            found = ", ".join(f"{counts[s]} {s}" for s in SUPPLY_CELLS)
            faults.append(f"{side} side has {found}, the pad order {', '.join(f'{wanted[s]} {s}' for s in SUPPLY_CELLS)}")
        if min(counts.values()) == 0:
            faults.append(f"{side} side lacks a core or an I/O supply pair")
    core_pairs = sum(pairs[side]["VDD"] for side in SIDES)
    io_pairs = sum(pairs[side]["IOVDD"] for side in SIDES)
    if totals["VDD"] != core_pairs or totals["VSS"] != core_pairs:
        faults.append(f"{totals['VDD']} VDD and {totals['VSS']} VSS pads, {core_pairs} core pairs expected")
    if totals["IOVDD"] != io_pairs or totals["IOVSS"] != io_pairs:
        faults.append(f"{totals['IOVDD']} IOVDD and {totals['IOVSS']} IOVSS pads, {io_pairs} I/O pairs expected")

    # order along each side, which places every supply pad between its neighbours
    for side in SIDES:
        nets = [pads[p]["net"] for p in ring[side]]
        if len(nets) != len(order[side]):
            faults.append(f"{side} side has {len(nets)} pads, the pad order {len(order[side])}")
            continue
        for position, (found, wanted) in enumerate(zip(nets, order[side]), 1):
            if found != wanted:
                neighbours = [n for n in (nets[position - 2] if position > 1 else None, nets[position] if position < len(nets) else None) if n]
                place = f"between {neighbours[0]} and {neighbours[1]}" if len(neighbours) == 2 else f"beside {neighbours[0]}"
                faults.append(f"{side} side position {position}: {found} {place}, where the pad order has {wanted}")

    # clock and reset mid-edge on the south side
    south = [pads[p]["net"] for p in ring["south"]]
    if "clk_core" in south and "rst_n" in south:
        first, second = sorted((south.index("clk_core"), south.index("rst_n")))
        middle = (die[0] + die[2]) / 2
        spots = sorted(pads[ring["south"][i]]["centre"][0] for i in (first, second))
        if second != first + 1 or not spots[0] < middle < spots[1]:
            faults.append(f"clk_core and rst_n are not the two pads about the south side's middle at {middle:.1f} um")
    else:
        faults.append("clk_core and rst_n are not both on the south side")

    # sample clock in the middle of its data pads
    west = [pads[p]["net"] for p in ring["west"]]
    if "smp_clk" in west:
        split = west.index("smp_clk")
        before = sum(1 for n in west[:split] if n and n.startswith("smp_l"))
        after = sum(1 for n in west[split + 1:] if n and n.startswith("smp_l"))
        if before != after:
            faults.append(f"smp_clk has {before} sample data pads on one side and {after} on the other")
    return faults


def write_list(path, pins, pairs, pads, ring, die, source, digest, title, target):
    # user guide page with one table of every pad
    rows = []
    for side in SIDES:
        for name in ring[side]:
            pad = pads[name]
            net = pad["net"]
            if net in SUPPLY_CELLS:
                direction, domain, state = "supply", "core" if net in ("VDD", "VSS") else "I/O", ""
            else:
                direction, domain, state = pins[net]["direction"], "I/O", pins[net]["state"]
            rows.append([str(pad["pin"]), side, package_side(pad["pin"]), str(pad["position"]), f"{pad['centre'][0]:.1f}",
                         f"{pad['centre'][1]:.1f}", f"``{pad['cell']}``", f"``{net}``", direction, domain, state])
    first = {side: pads[ring[side][0]]["pin"] for side in SIDES}
    last = {side: pads[ring[side][-1]]["pin"] for side in SIDES}
    nets = {side: [pads[p]["net"] for p in ring[side]] for side in SIDES}
    core_pairs = sum(pairs[side]["VDD"] for side in SIDES)
    io_pairs = sum(pairs[side]["IOVDD"] for side in SIDES)

    # bond wires that go round a corner, grouped by die side and package side
    turns = {}
    for name, pad in pads.items():
        if package_side(pad["pin"]) != pad["side"]:
            turns.setdefault((pad["side"], package_side(pad["pin"])), []).append(pad["pin"])
    turn_text = [f"{' and '.join(pin_ranges(numbers))} from {die_side} pads to {lead_side} pins"
                 for (die_side, lead_side), numbers in sorted(turns.items(), key=lambda item: min(item[1]))]
    turn_count = sum(len(numbers) for numbers in turns.values())
    if turn_text:
        corner = (f"Bond wires therefore turn a corner of the die at {turn_count} pins: "
                  + ", ".join(turn_text[:-1]) + (" and " if len(turn_text) > 1 else "") + turn_text[-1] + ".")
    else:
        corner = "No bond wire turns a corner of the die."
    counts = [f"{len(ring[side])} on the {side}" for side in SIDES]
    package = textwrap.wrap(
        f"Each pad is bonded to the package pin of its own number. The package has {LEADS_PER_SIDE} pins on each side, "
        f"with pin 1 at the north end of its west side, while the die has {', '.join(counts[:-1])} and {counts[-1]} side. "
        f"{corner} The package side column gives the side of each pin, and the die side column that of its pad.", 78)

    text = [
        title,
        "=" * len(title),
        "",
        f"The die is {die[2] - die[0]:,.0f} um square and carries {len(pads)} pads, one for each pin of its",
        f"{PACKAGE_LEADS}-pin QFN. Pin 1 is the northernmost pad of the west side, and the numbers",
        "rise counter-clockwise seen from above. The position counts the pads of a side",
        "in the same direction. Bond pad centres are in um from the die's south-west",
        "corner.",
        "",
        *package,
        "",
        "Signal pads take their pad-side supply from IOVDD and IOVSS and meet the core",
        "at VDD and VSS. The state column gives what a pin does during a chip reset or",
        "while it is not in use, as the Pins section of the interface description",
        "gives it.",
        "",
        f"This page is generated by ``scripts/pad_list.py`` (``make {target}``) from",
        f"``{source}`` (SHA-256 {digest[:12]})",
        "and the interface description, so change the script, the layout or the",
        "interface, not this page. The script first checks the layout against the",
        "sides, pad cells, pad order and supply pairs that the interface gives, with",
        f"``clk_core`` and ``rst_n`` mid-edge on the south side, and {core_pairs} core and {io_pairs} I/O",
        "supply pairs in all.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
    ]
    summary = [["die side", "pins", "package sides", "signal pads", "core VDD/VSS pairs", "I/O VDD/VSS pairs"]]
    for side in SIDES:
        signals = sum(1 for n in nets[side] if n not in SUPPLY_CELLS)
        lead_sides = []
        for name in ring[side]:
            if package_side(pads[name]["pin"]) not in lead_sides:
                lead_sides.append(package_side(pads[name]["pin"]))
        summary.append([side, f"{first[side]} to {last[side]}", ", ".join(lead_sides), str(signals),
                        str(nets[side].count("VDD")), str(nets[side].count("IOVDD"))])
    for row in summary:
        text.append(f"   * - {row[0]}")
        text.extend(f"     - {cell}" for cell in row[1:])
    text += ["", "Pads", "----", "", ".. list-table::", "   :header-rows: 1", ""]
    header = ["pin", "die side", "package side", "position", "bond pad x (um)", "bond pad y (um)", "I/O cell", "net", "direction",
              "supply domain", "reset or idle state"]
    for row in [header] + rows:
        text.append(f"   * - {row[0]}")
        text.extend(f"     - {cell}".rstrip() for cell in row[1:])
    with open(path, "w") as handle:
        handle.write("\n".join(text) + "\n")


def write_swapped(path, out, pads, first, second):
    # copy the DEF with two pads, and their bond pads, in each other's places
    for name in (first, second):
        if name not in pads:
            stop(f"no pad {name} to swap")
    swap = {first: second, second: first, pads[first]["bond"]: pads[second]["bond"], pads[second]["bond"]: pads[first]["bond"]}
    places = {}
    with open(path) as handle:
        lines = handle.readlines()
    pattern = re.compile(r"^(\s*- (\S+) \S+ \+ (?:FIXED|PLACED) )(\( -?\d+ -?\d+ \) \w+)( ;\s*)$")
    for line in lines:
        found = pattern.match(line)
        if found and found.group(2) in swap:
            places[found.group(2)] = found.group(3)
    if len(places) != 4:
        stop(f"found {len(places)} of the 4 component lines to swap in {path}")
    with open(out, "w") as handle:
        for line in lines:
            found = pattern.match(line)
            if found and found.group(2) in swap:
                line = found.group(1) + places[swap[found.group(2)]] + found.group(4)
            handle.write(line)
    say(f"wrote {out} with {first} and {second} swapped")


def main():
    parser = argparse.ArgumentParser(description="Writes the pad list of the routed chip and holds it to the interface and the pad order.")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the chip")
    parser.add_argument("--lefs", nargs="+", required=True, help="LEF files of the I/O cells and bond pads")
    parser.add_argument("--interface", required=True, help="interface description, for the pins' sides, cells and states and the pad order")
    parser.add_argument("--out", help="pad list to write when the layout passes")
    parser.add_argument("--title", default="Jamnagar-SMR pad list", help="title of the pad list")
    parser.add_argument("--target", default="pad-list", help="make target that writes the pad list, named on the page")
    parser.add_argument("--swap", nargs=2, metavar="PAD", help="write a copy of the DEF with these two pads swapped, and stop")
    parser.add_argument("--swapped-def", help="where --swap writes its copy")
    arguments = parser.parse_args()

    for path in [arguments.def_path, arguments.interface] + arguments.lefs:
        if not os.path.exists(path):
            stop(f"no file {path}")

    # read the interface and the layout
    pins, order, pairs = read_interface(arguments.interface)
    core_pairs = sum(pairs[side]["VDD"] for side in SIDES)
    io_pairs = sum(pairs[side]["IOVDD"] for side in SIDES)
    say(f"{len(pins)} signal pins and a pad order of {sum(len(order[side]) for side in SIDES)} pads in {arguments.interface}")
    layout = read_layout(arguments.def_path, arguments.lefs)
    pads, ring, die, faults = find_pads(layout)
    say(f"{len(pads)} pads in {arguments.def_path}, die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")

    if arguments.swap:
        if not arguments.swapped_def:
            stop("--swap needs --swapped-def")
        write_swapped(arguments.def_path, arguments.swapped_def, pads, *arguments.swap)
        return

    # check the ring
    for side in SIDES:
        nets = [pads[p]["net"] or "?" for p in ring[side]]
        numbers = [pads[p]["pin"] for p in ring[side]]
        span = f"pins {numbers[0]} to {numbers[-1]}" if numbers else "no pins"
        say(f"{side}: {len(nets)} pads, {span}: {' '.join(nets)}")
    turns = sorted(pads[p]["pin"] for p in pads if "pin" in pads[p] and package_side(pads[p]["pin"]) != pads[p]["side"])
    say(f"package: {LEADS_PER_SIDE} pins a side, bond wires of pins {', '.join(pin_ranges(turns)) or 'none'} turn a corner")
    faults += check(pins, order, pairs, pads, ring, die, layout)
    missing = sorted(n for n in pins if not pins[n]["state"])
    if missing:
        faults.append(f"no reset or idle state for {', '.join(missing)}")
    if faults:
        for fault in faults:
            say(f"FAIL {fault}")
        say(f"FAIL {len(faults)} faults" + (f", {arguments.out} not written" if arguments.out else ""))
        sys.exit(1)

    # write the list
    if arguments.out:
        with open(arguments.def_path, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
        write_list(arguments.out, pins, pairs, pads, ring, die, arguments.def_path, digest, arguments.title, arguments.target)
        say(f"wrote {arguments.out}")
    say(f"PASS {len(pads)} pads on their sides and in the pad order, {core_pairs} core and {io_pairs} I/O supply pairs")


if __name__ == "__main__":
    main()
