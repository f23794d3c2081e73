#!/usr/bin/env python3
"""Wiring changes between two DEFs"""

import argparse
import re
import sys
from collections import defaultdict

POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+(-?\d+))?\s*\)")


def say(message):
    print(f"def_changes: {message}", flush=True)


def via_layers(lef_paths, def_path):
    """Layers that each via definition draws on."""
    layers = {}
    for path in lef_paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0].upper() == "VIA":
                    name = words[1]
                    layers[name] = set()
                elif name and words[:1] == ["LAYER"]:
                    layers[name].add(words[1].rstrip(";"))
                elif name and words[:1] == ["END"] and len(words) > 1 and words[1] == name:
                    name = None
    with open(def_path) as handle:
        inside = False
        name = None
        for line in handle:
            if line.startswith("VIAS"):
                inside = True
                continue
            if line.startswith("END VIAS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                name = match.group(1)
                layers[name] = set()
            if name:
                found = re.search(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", line)
                if found:
                    layers[name].update(found.groups())
                for rect in re.finditer(r"\+\s+RECT\s+(\S+)", line):
                    layers[name].add(rect.group(1))
    return layers


def read_wiring(path, vias):
    """Shapes of every net in NETS and SPECIALNETS, with the layers they draw on."""
    nets = {}
    section = None
    current = None
    text = []

    def finish():
        if current is not None:
            nets[(section, current)] = parse("".join(text), vias, path)

    with open(path) as handle:
        for line in handle:
            if line.startswith(("NETS", "SPECIALNETS")):
                section = line.split()[0]
                continue
            if line.startswith(("END NETS", "END SPECIALNETS")):
                finish()
                current = None
                text = []
                section = None
                continue
            if section is None:
                continue
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                finish()
                current = match.group(1)
                text = [line]
            else:
                text.append(line)
    return nets


def parse(text, vias, path):
    shapes = set()
    pins = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0])))
    for statement in re.split(r"\+\s+(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)|\bNEW\b", text)[1:]:
        statement = statement.split("+ USE")[0].split("+ SOURCE")[0].strip().rstrip(";").strip()
        if not statement:
            continue
        statement = re.sub(r"\bTAPER(RULE\s+\S+)?\b", " ", statement)
        words = statement.split()
        layer = words[0]
        rest = statement[len(layer):]
        width = None
        if words[1:2] and re.fullmatch(r"\d+", words[1]):
            width = words[1]
            rest = rest.split(None, 1)[1] if len(rest.split(None, 1)) > 1 else ""
        rest = re.sub(r"\+\s+SHAPE\s+\S+", "", rest)
        points = []
        last = (None, None)
        for match in POINT.finditer(rest):
            x = last[0] if match.group(1) == "*" else int(match.group(1))
            y = last[1] if match.group(2) == "*" else int(match.group(2))
            points.append((x, y, match.group(3)))
            last = (x, y)
        tail = POINT.sub(" ", rest).split()
        if "RECT" in tail:
            rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", rest)
            shapes.add(((layer,), "rect", points[0][:2], rect.groups()))
            continue
        names = [word for word in tail if word in vias]
        for index in range(len(points) - 1):
            shapes.add(((layer,), "wire", width, points[index], points[index + 1]))
        if names:
            shapes.add((tuple(sorted(vias[names[0]])), "via", names[0], points[-1][:2]))
        elif len(points) == 1 and "RECT" not in tail:
            if tail:
                raise SystemExit(f"def_changes: FAIL cannot read '{statement[:80]}' in {path}")
            shapes.add(((layer,), "point", points[0]))
    return pins, frozenset(shapes)


def read_components(path):
    cells = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("-"):
                match = pattern.match(line)
                if not match:
                    raise SystemExit(f"def_changes: FAIL cannot read component line '{line.strip()[:80]}' in {path}")
                cells[match.group(1)] = match.groups()[1:]
    return cells


def main():
    parser = argparse.ArgumentParser(description="List the nets whose wiring differs between two DEFs, and the layers it draws on.")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--lef", action="append", default=[], help="LEF with via definitions")
    parser.add_argument("--nets", help="write the changed nets here")
    parser.add_argument("--held", default="", help="comma-separated layers that must not change")
    arguments = parser.parse_args()

    # the cells: none may be added, removed, moved, turned or resized
    old_cells = read_components(arguments.before)
    new_cells = read_components(arguments.after)
    cells_added = sorted(set(new_cells) - set(old_cells))
    cells_removed = sorted(set(old_cells) - set(new_cells))
    resized = sorted(name for name in set(old_cells) & set(new_cells) if old_cells[name][0] != new_cells[name][0])
    moved = sorted(name for name in set(old_cells) & set(new_cells) if old_cells[name][1:] != new_cells[name][1:])
    say(f"{len(old_cells)} cells before, {len(new_cells)} after: {len(cells_added)} added, {len(cells_removed)} removed, "
        f"{len(moved)} moved or turned, {len(resized)} resized")
    cells_touched = cells_added + cells_removed + moved + resized
    for name in cells_touched[:20]:
        say(f"  cell {name} changed")

    vias = via_layers(arguments.lef, arguments.before)
    before = read_wiring(arguments.before, vias)
    after = read_wiring(arguments.after, vias)
    say(f"{len(before)} nets before, {len(after)} after")

    changed = []
    layers = defaultdict(lambda: [0, 0])
    for key in sorted(set(before) | set(after)):
        old_pins, old = before.get(key, ((), frozenset()))
        new_pins, new = after.get(key, ((), frozenset()))
        if old == new and old_pins == new_pins:
            continue
        how = "added" if key not in before else "removed" if key not in after else "rewired" if old == new else "rerouted"
        changed.append((key, how, len(old - new), len(new - old)))
        for shape in old - new:
            for layer in shape[0]:
                layers[layer][0] += 1
        for shape in new - old:
            for layer in shape[0]:
                layers[layer][1] += 1
    rerouted = [item for item in changed if item[1] != "rewired"]
    say(f"{len(changed)} nets changed, {len(rerouted)} of them in their wiring")
    for (section, name), how, removed, added in changed:
        say(f"  {section.lower()} {name}: {how}, {removed} shapes removed, {added} added")
    say("layers whose shapes changed (masks):")
    for layer in sorted(layers):
        say(f"  {layer}: {layers[layer][0]} shapes removed, {layers[layer][1]} added")
    say(f"masks changed: {len(layers)} ({' '.join(sorted(layers))})")
    if arguments.nets:
        with open(arguments.nets, "w") as handle:
            handle.write("section\tnet\tchange\tshapes_removed\tshapes_added\n")
            for (section, name), how, removed, added in changed:
                handle.write(f"{section}\t{name}\t{how}\t{removed}\t{added}\n")
    if cells_touched:
        say("FAIL the change touched cells")
        return 1
    held = [layer for layer in arguments.held.split(",") if layer]
    touched = [layer for layer in held if layer in layers]
    if touched:
        say(f"FAIL held layers changed: {' '.join(touched)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
