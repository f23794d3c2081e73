"""DEF and LEF shape reader"""

import re

SUPPLY_USES = ("POWER", "GROUND")


def transform(box, origin, orient, width, height):
    # place a rectangle given in a cell's own frame, as DEF orientations do
    x0, y0, x1, y1 = box
    corners = []
    for x, y in ((x0, y0), (x1, y1)):
        if orient == "N":
            corners.append((x, y))
        elif orient == "S":
            corners.append((width - x, height - y))
        elif orient == "FN":
            corners.append((width - x, y))
        elif orient == "FS":
            corners.append((x, height - y))
        elif orient == "W":
            corners.append((height - y, x))
        elif orient == "E":
            corners.append((y, width - x))
        elif orient == "FW":
            corners.append((y, x))
        elif orient == "FE":
            corners.append((height - y, width - x))
        else:
            raise ValueError(f"unknown orientation {orient}")
    (ax, ay), (bx, by) = corners
    return (origin[0] + min(ax, bx), origin[1] + min(ay, by), origin[0] + max(ax, bx), origin[1] + max(ay, by))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def read_lef(paths):
    # macro sizes, layer widths, fixed via shapes and macro obstructions
    lef = {"sizes": {}, "widths": {}, "vias": {}, "obstructions": {}}
    for path in paths:
        section, name, layer = None, None, None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                key = words[0].upper()
                if section is None:
                    if key in ("PROPERTYDEFINITIONS", "UNITS"):
                        section, name = key, key
                    elif key in ("MACRO", "LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE") and len(words) >= 2:
                        section, name, layer = key, words[1], None
                        if key == "VIA":
                            lef["vias"][name] = None
                    continue
                if key == "END" and len(words) >= 2 and words[1] == name:
                    section, name = None, None
                    continue
                if section == "LAYER" and key == "WIDTH" and name not in lef["widths"]:
                    lef["widths"][name] = float(words[1])
                elif section == "MACRO":
                    if key == "SIZE":
                        lef["sizes"][name] = (float(words[1]), float(words[3]))
                    elif key == "OBS":
                        layer = "OBS"
                    elif key == "LAYER" and layer is not None:
                        layer = words[1]
                    elif key == "RECT" and layer not in (None, "OBS"):
                        values = [float(v) for v in words[1:5]]
                        lef["obstructions"].setdefault(name, {}).setdefault(layer, []).append(tuple(values))
                    elif key == "END" and layer is not None:
                        layer = None
                elif section == "VIA" and key == "RECT":
                    x0, y0, x1, y1 = (float(v) for v in words[1:5])
                    old = lef["vias"][name]
                    box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                    lef["vias"][name] = box if old is None else (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
    return lef


def statements(handle, sections):
    # yield (section, statement) for every '- ...;' statement of the named DEF sections,
    # and the units, die and rows as HEADER
    section, buffer = None, []
    for line in handle:
        stripped = line.strip()
        if section is None:
            words = stripped.split()
            if not words:
                continue
            if words[0] in sections and len(words) >= 2 and words[1].isdigit():
                section, buffer = words[0], []
            elif words[0] in ("UNITS", "DIEAREA", "ROW"):
                yield "HEADER", stripped
            continue
        if stripped.startswith("END ") and stripped.split()[1] == section:
            section = None
            continue
        buffer.append(stripped)
        if stripped.endswith(";") and not stripped.startswith("#"):
            text = " ".join(buffer)
            buffer = []
            if text.startswith("-"):
                yield section, text


def tokens(text):
    return text.replace("(", " ( ").replace(")", " ) ").replace(";", " ").split()


def route_shapes(text, dbu, widths, vias, special):
    # rectangles, in um, of every routed piece of a net statement: (layer, box)
    words = tokens(text)
    shapes = []
    index, layer, half, last = 0, None, 0.0, None
    routing = False
    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words):
            keyword = words[index + 1]
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                routing, layer, last = True, None, None
                index += 2
                continue
            if routing and layer is not None and keyword in ("SHAPE", "MASK", "STYLE"):
                index += 3
                continue
            routing = False
            index += 2
            continue
        if not routing:
            index += 1
            continue
        if word == "NEW":
            layer, last = None, None
            index += 1
            continue
        if layer is None:
            layer = word
            half = widths.get(layer, 0.0) / 2
            index += 1
            if special and index < len(words) and re.fullmatch(r"\d+", words[index]):
                half = float(words[index]) / dbu / 2
                index += 1
            continue
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            x = float(values[0]) / dbu if values[0] != "*" else last[0]
            y = float(values[1]) / dbu if values[1] != "*" else last[1]
            if last is None:
                shapes.append((layer, (x - half, y - half, x + half, y + half)))
            else:
                shapes.append((layer, (min(x, last[0]) - half, min(y, last[1]) - half, max(x, last[0]) + half, max(y, last[1]) + half)))
            last = (x, y)
            index = close + 1
            continue
        if word == "RECT":
            close = words.index(")", index)
            dx0, dy0, dx1, dy1 = (float(v) / dbu for v in words[index + 2:close])
            shapes.append((layer, (last[0] + min(dx0, dx1), last[1] + min(dy0, dy1), last[0] + max(dx0, dx1), last[1] + max(dy0, dy1))))
            index = close + 1
            continue
        if word == "VIRTUAL":
            close = words.index(")", index)
            values = words[index + 2:close]
            last = (float(values[0]) / dbu if values[0] != "*" else last[0], float(values[1]) / dbu if values[1] != "*" else last[1])
            index = close + 1
            continue
        if word in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
            continue
        if word == "TAPER":
            index += 1
            continue
        # anything else here is a via at the last point
        box = vias.get(word)
        if box is None:
            box = (-1.0, -1.0, 1.0, 1.0)
        shapes.append(("via " + word, (last[0] + box[0], last[1] + box[1], last[0] + box[2], last[1] + box[3])))
        index += 1
    return shapes


def read_def(path, lef, region=None, mutate=None):
    # components, pins and routed shapes of a DEF, keeping only the signal shapes that meet region
    # (a box, or a function of the design read so far);
    # mutate(section, text) may change a statement as it is read
    design = {"path": path, "dbu": None, "die": None, "rows": None, "components": {}, "pins": [], "wires": [], "signal_wires": 0,
              "supply_wires": 0, "routed_nets": 0, "nets": 0, "vias": dict(lef["vias"])}
    with open(path) as handle:
        for section, text in statements(handle, ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS")):
            if mutate is not None:
                text = mutate(section, text)
            if section == "HEADER":
                if text.startswith("UNITS"):
                    design["dbu"] = float(re.search(r"MICRONS\s+(\d+)", text).group(1))
                elif text.startswith("ROW"):
                    x, y = (float(v) / design["dbu"] for v in text.split()[3:5])
                    old = design["rows"]
                    design["rows"] = (x, y) if old is None else (min(old[0], x), min(old[1], y))
                else:
                    values = [float(v) / design["dbu"] for v in re.findall(r"-?\d+", text)]
                    design["die"] = (values[0], values[1], values[2], values[3])
                continue
            dbu = design["dbu"]
            if section == "VIAS":
                name = text.split()[1]
                rects = re.findall(r"RECT\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                rule = re.search(r"CUTSIZE\s+(\d+)\s+(\d+).*CUTSPACING\s+(\d+)\s+(\d+).*ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", text)
                rowcol = re.search(r"ROWCOL\s+(\d+)\s+(\d+)", text)
                if rule:
                    cut_x, cut_y, space_x, space_y, bottom_x, bottom_y, top_x, top_y = (float(v) / dbu for v in rule.groups())
                    rows, columns = (int(v) for v in rowcol.groups()) if rowcol else (1, 1)
                    half_x = (columns * cut_x + (columns - 1) * space_x) / 2 + max(bottom_x, top_x)
                    half_y = (rows * cut_y + (rows - 1) * space_y) / 2 + max(bottom_y, top_y)
                    design["vias"][name] = (-half_x, -half_y, half_x, half_y)
                elif rects:
                    values = [[float(v) / dbu for v in rect] for rect in rects]
                    design["vias"][name] = (min(min(v[0], v[2]) for v in values), min(min(v[1], v[3]) for v in values),
                                            max(max(v[0], v[2]) for v in values), max(max(v[1], v[3]) for v in values))
                continue
            if section == "COMPONENTS":
                words = text.split()
                name, master = words[1], words[2]
                place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text)
                box = None
                if place and master in lef["sizes"]:
                    width, height = lef["sizes"][master]
                    origin = (float(place.group(2)) / dbu, float(place.group(3)) / dbu)
                    box = transform((0.0, 0.0, width, height), origin, place.group(4), width, height)
                design["components"][name] = {"master": master, "box": box, "orient": place.group(4) if place else None,
                                              "origin": (float(place.group(2)) / dbu, float(place.group(3)) / dbu) if place else None}
                continue
            if section == "PINS":
                name = text.split()[1]
                use = re.search(r"\+\s+USE\s+(\w+)", text)
                use = use.group(1) if use else "SIGNAL"
                for port in re.split(r"\+\s+PORT\b", text):
                    place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
                    for layer, x0, y0, x1, y1 in re.findall(r"\+\s+LAYER\s+(\S+)(?:\s+\w+\s+\d+)*\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                        if not place:
                            design["pins"].append((name, use, layer, None))
                            continue
                        local = tuple(float(v) / dbu for v in (x0, y0, x1, y1))
                        origin = (float(place.group(2)) / dbu, float(place.group(3)) / dbu)
                        design["pins"].append((name, use, layer, transform(local, origin, place.group(4), 0.0, 0.0)))
                continue
            if callable(region):
                region = region(design)
            name = text.split()[1]
            use = re.search(r"\+\s+USE\s+(\w+)", text)
            use = use.group(1) if use else "SIGNAL"
            shapes = route_shapes(text, dbu, lef["widths"], design["vias"], section == "SPECIALNETS")
            if section == "NETS":
                design["nets"] += 1
                design["routed_nets"] += 1 if shapes else 0
            if use in SUPPLY_USES:
                design["supply_wires"] += len(shapes)
                continue
            design["signal_wires"] += len(shapes)
            design["wires"].extend((name, layer, box) for layer, box in shapes if region is None or overlaps(box, region))
    return design
