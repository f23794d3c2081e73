#!/usr/bin/env python3
"""Held wiring for a route of changed nets"""

import argparse
import re
import sys

POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+(-?\d+))?\s*\)")
RECT = re.compile(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")


def say(message):
    print(f"def_hold: {message}", flush=True)


def layer_widths(lef_path):
    """Default width of each routing layer in DEF units."""
    widths = {}
    units = 1000
    layer = None
    with open(lef_path) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["DATABASE", "MICRONS"]:
                units = int(words[2].rstrip(";"))
            elif words[:1] == ["LAYER"] and len(words) == 2:
                layer = words[1]
            elif layer and words[:1] == ["WIDTH"]:
                widths.setdefault(layer, round(float(words[1].rstrip(";")) * units))
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == layer:
                layer = None
    return widths


def rule_widths(lines):
    """Layer widths of each non-default rule of the DEF."""
    rules = {}
    name = None
    for line in lines:
        match = re.match(r"\s*-\s+(\S+)", line)
        if match:
            name = match.group(1)
            rules[name] = {}
        for layer, width in re.findall(r"\+\s+LAYER\s+(\S+)\s+WIDTH\s+(\d+)", line):
            rules[name][layer] = int(width)
    return rules


def split_sections(path):
    """The DEF's lines, with the NETS section cut out as one text per net."""
    before, nets, after = [], [], []
    with open(path) as handle:
        lines = handle.readlines()
    index = 0
    while not lines[index].startswith("NETS"):
        before.append(lines[index])
        index += 1
    index += 1
    current = []
    while not lines[index].startswith("END NETS"):
        if re.match(r"\s*-\s+\S+", lines[index]) and current:
            nets.append("".join(current))
            current = []
        current.append(lines[index])
        index += 1
    if current:
        nets.append("".join(current))
    after = lines[index + 1:]
    return before, nets, after


def net_name(text):
    return re.match(r"\s*-\s+(\S+)", text).group(1)


def special_wiring(text, widths):
    """Special wires that cover the regular wiring of one net."""
    statements = re.split(r"\+\s+(?:ROUTED|FIXED|COVER)|\bNEW\b", text)[1:]
    out = []
    for statement in statements:
        statement = re.split(r"\+\s+(?:USE|SOURCE|WEIGHT|NONDEFAULTRULE|PROPERTY)\b", statement)[0].strip().rstrip(";").strip()
        if not statement:
            continue
        statement = re.sub(r"\bTAPER(RULE\s+\S+)?\b", " ", statement)
        layer = statement.split()[0]
        if layer not in widths:
            raise SystemExit(f"def_hold: FAIL no width for layer {layer} in '{statement[:60]}'")
        width = widths[layer]
        points = []
        last = (None, None)
        for match in POINT.finditer(statement):
            x = last[0] if match.group(1) == "*" else int(match.group(1))
            y = last[1] if match.group(2) == "*" else int(match.group(2))
            points.append((x, y, int(match.group(3)) if match.group(3) else width // 2 + width % 2))
            last = (x, y)
        rect = RECT.search(statement)
        if rect:
            x, y = points[0][:2]
            x1, y1, x2, y2 = (int(value) for value in rect.groups())
            left, bottom, right, top = x + x1, y + y1, x + x2, y + y2
            height = top - bottom
            height += height % 2
            middle = bottom + height // 2
            out.append(f"{layer} {height} ( {left} {middle} 0 ) ( {right} {middle} 0 )")
            continue
        tail = POINT.sub(" ", statement).split()[1:]
        if len(points) >= 2:
            path = " ".join(f"( {x} {y} {extension} )" for x, y, extension in points)
            out.append(f"{layer} {width} {path}")
        if tail:
            if len(tail) != 1:
                raise SystemExit(f"def_hold: FAIL cannot read '{statement[:80]}'")
            x, y = points[-1][:2]
            out.append(f"{layer} 0 ( {x} {y} ) {tail[0]}")
        elif len(points) == 1:
            x, y, extension = points[0]
            out.append(f"{layer} {width} ( {x} {y} {extension} ) ( {x} {y} {extension} )")
    return out


def hold(arguments):
    widths = layer_widths(arguments.lef)
    before, nets, after = split_sections(arguments.edited)
    changed = read_changed(arguments.changed)
    rules = rule_widths(section_lines(before, "NONDEFAULTRULES"))
    kept, held = [], []
    for text in nets:
        (kept if net_name(text) in changed else held).append(text)
    missing = {name for name in changed if changed[name] != "added"} - {net_name(text) for text in kept}
    if missing:
        raise SystemExit(f"def_hold: FAIL {len(missing)} changed nets are not in the DEF, such as {sorted(missing)[0]}")

    # move every held net with wires into the special nets
    specials = []
    for text in held:
        rule = re.search(r"\+\s+NONDEFAULTRULE\s+(\S+)", text)
        layer_width = dict(widths)
        if rule:
            layer_width.update(rules.get(rule.group(1), {}))
        wires = special_wiring(text, layer_width)
        if not wires:
            continue
        header = text.split("+")[0].rstrip()
        body = "\n      NEW ".join(wires)
        specials.append(f"{header}\n      + ROUTED {body}\n      + USE SIGNAL ;\n")
    output = []
    index = 0
    while index < len(before):
        line = before[index]
        if line.startswith("SPECIALNETS"):
            count = int(line.split()[1])
            output.append(f"SPECIALNETS {count + len(specials)} ;\n")
            index += 1
            while not before[index].startswith("END SPECIALNETS"):
                output.append(before[index])
                index += 1
            output.extend(specials)
            output.append(before[index])
        else:
            output.append(line)
        index += 1
    output.append(f"NETS {len(kept)} ;\n")
    output.extend(kept)
    output.append("END NETS\n")
    output.extend(after)
    with open(arguments.output, "w") as handle:
        handle.writelines(output)
    say(f"{len(specials)} nets held as special wiring, {len(kept)} changed nets left to route, written {arguments.output}")


def section_lines(lines, name):
    inside = False
    out = []
    for line in lines:
        if line.startswith(name):
            inside = True
            continue
        if line.startswith(f"END {name}"):
            break
        if inside:
            out.append(line)
    return out


def read_changed(path):
    with open(path) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle][1:]
    return {(row[0].replace("[", "\\[").replace("]", "\\]") if "\\[" not in row[0] else row[0]): row[1] for row in rows}


def splice(arguments):
    before, nets, after = split_sections(arguments.edited)
    _, routed, _ = split_sections(arguments.routed)
    changed = read_changed(arguments.changed)
    wiring = {net_name(text): text for text in routed}
    missing = set(changed) - set(wiring)
    if missing:
        raise SystemExit(f"def_hold: FAIL the route lacks {len(missing)} changed nets, such as {sorted(missing)[0]}")
    out = []
    replaced = 0
    for text in nets:
        name = net_name(text)
        if name in changed:
            text = wiring[name]
            replaced += 1
        out.append(text)
    with open(arguments.output, "w") as handle:
        handle.writelines(before)
        handle.write(f"NETS {len(out)} ;\n")
        handle.writelines(out)
        handle.write("END NETS\n")
        handle.writelines(after)
    say(f"wiring of {replaced} changed nets taken from {arguments.routed}, written {arguments.output}")


def guides(arguments):
    """Route guides over the old wiring of the nets that only gain a pin."""
    widths = layer_widths(arguments.lef)
    _, nets, _ = split_sections(arguments.start)
    changed = read_changed(arguments.changed)
    gained = {name for name, how in changed.items() if how == "gained"}
    vias = {}
    for line in open(arguments.lef):
        words = line.split()
        if len(words) >= 2 and words[0].upper() == "VIA":
            current = words[1]
            vias[current] = []
        elif words[:1] == ["LAYER"] and vias and len(words) == 2 and words[1].rstrip(";").startswith("Metal"):
            vias[current].append(words[1].rstrip(";"))
    lines = ["# guides over the old wiring of the nets that gain a pin", f"# written by scripts/def_hold.py from {arguments.start}"]
    count = 0
    for text in nets:
        name = net_name(text)
        if name not in gained:
            continue
        for statement in re.split(r"\+\s+(?:ROUTED|FIXED|COVER)|\bNEW\b", text)[1:]:
            statement = re.split(r"\+\s+(?:USE|SOURCE|WEIGHT|NONDEFAULTRULE|PROPERTY)\b", statement)[0].strip().rstrip(";").strip()
            statement = re.sub(r"\bTAPER(RULE\s+\S+)?\b", " ", statement)
            if not statement:
                continue
            layer = statement.split()[0]
            half = widths[layer] // 2 + 1
            points = []
            last = (None, None)
            for match in POINT.finditer(statement):
                x = last[0] if match.group(1) == "*" else int(match.group(1))
                y = last[1] if match.group(2) == "*" else int(match.group(2))
                points.append((x, y))
                last = (x, y)
            tail = POINT.sub(" ", statement).split()[1:]
            layers = [layer]
            if tail and tail[0] in vias:
                layers = vias[tail[0]]
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            for guide_layer in layers:
                lines.append(f"hold_guide {{{name}}} {guide_layer} {min(xs) - half} {min(ys) - half} {max(xs) + half} {max(ys) + half}")
                count += 1
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    say(f"{count} guides over the old wiring of {len(gained)} nets that gain a pin, written {arguments.output}")


def main():
    parser = argparse.ArgumentParser(description="Hold the wiring of unchanged nets as special wiring, or splice routed nets back.")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("hold")
    command.add_argument("edited", help="edited DEF")
    command.add_argument("changed", help="tab-separated list of the changed nets")
    command.add_argument("--lef", required=True, help="technology LEF")
    command.add_argument("-o", "--output", required=True)
    command = commands.add_parser("splice")
    command.add_argument("edited", help="edited DEF")
    command.add_argument("routed", help="DEF of the route with the held nets")
    command.add_argument("changed", help="tab-separated list of the changed nets")
    command.add_argument("-o", "--output", required=True)
    command = commands.add_parser("guides")
    command.add_argument("start", help="routed DEF before the change")
    command.add_argument("changed", help="tab-separated list of the changed nets")
    command.add_argument("--lef", required=True, help="technology LEF")
    command.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()
    {"hold": hold, "splice": splice, "guides": guides}[arguments.command](arguments)
    return 0


if __name__ == "__main__":
    sys.exit(main())
