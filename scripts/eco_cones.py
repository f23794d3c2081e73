#!/usr/bin/env python3
"""Cone copy for a functional ECO"""

import argparse
import fnmatch
import os
import random
import re
import sys
from collections import defaultdict

KIT_LIBS = [
    "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
    "ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib",
    "ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib",
    "ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib",
]

# the scan twin that the layout gives each plain flip-flop
SCAN_TWIN = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}
SCAN_PINS = ("SCD", "SCE")
TIE_LOW = ("sg13g2_tielo", "L_LO")
TIE_HIGH = ("sg13g2_tiehi", "L_HI")
PORT_BUFFER = ("sg13g2_buf_2", "A", "X")
RANDOM_PATTERNS = 8192
# (words combined, by OR rather than AND) for each eighth of the patterns
BIASES = ((1, False), (1, False), (2, False), (2, True), (3, False), (3, True), (6, False), (6, True))
EXHAUSTIVE_LEAVES = 16


class MappingError(Exception):
    pass


def say(message):
    print(f"eco_cones: {message}", flush=True)


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.clocks = set()
        self.buses = set()
        self.functions = {}
        self.stateful = False
        self.kind = None
        self.symmetric = []


def liberty_value(line):
    value = line.split(":", 1)[1].strip().rstrip(";").strip()
    return value.strip('"')


def read_liberty(paths):
    cells = {}
    for path in paths:
        stack = []
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                text = line.split("/*")[0]
                group = re.match(r"\s*(\w+)\s*\((.*)\)\s*\{", text)
                if group:
                    kind, name = group.group(1), group.group(2).strip().strip('"')
                    stack.append(kind)
                    if kind == "cell" and len(stack) == 2:
                        cell = cells.setdefault(name, Cell(name))
                    elif kind in ("pin", "bus") and cell is not None and stack[-2] in ("cell", "bus"):
                        if stack[-2] == "cell":
                            pin = name
                            if kind == "bus":
                                cell.buses.add(name)
                    elif kind in ("ff", "latch", "statetable", "memory") and cell is not None:
                        cell.stateful = True
                elif cell is not None and pin is not None and len(stack) == 3:
                    attribute = re.match(r"\s*(\w+)\s*:", text)
                    if attribute:
                        key = attribute.group(1)
                        if key == "direction":
                            (cell.outputs if liberty_value(text) == "output" else cell.inputs).append(pin)
                        elif key == "function":
                            cell.functions[pin] = liberty_value(text)
                        elif key == "clock" and liberty_value(text) == "true":
                            cell.clocks.add(pin)
                elif cell is not None and len(stack) == 2:
                    if re.match(r"\s*clock_gating_integrated_cell\s*:", text):
                        cell.stateful = True
                depth_change = text.count("{") - text.count("}") - (1 if group else 0)
                for _ in range(-depth_change if depth_change < 0 else 0):
                    if stack:
                        closed = stack.pop()
                        if closed == "cell" and len(stack) == 1:
                            cell = None
                        if closed in ("pin", "bus") and len(stack) == 2:
                            pin = None
    for cell in cells.values():
        classify(cell)
    return cells


def python_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"([A-Za-z_]\w*)'", r"~\1", expression)


def liberty_eval(function, values):
    return eval(python_expression(function), {"__builtins__": {}}, dict(values)) & 1


def classify(cell):
    if cell.stateful or not cell.outputs:
        cell.kind = "state" if cell.outputs else "passive"
        return
    if any(pin not in cell.functions for pin in cell.outputs):
        cell.kind = "state"
        return
    if any(re.search(r"\bI?Q|int_", cell.functions[pin]) for pin in cell.outputs):
        cell.kind = "state"
        return
    if len(cell.outputs) == 1:
        function = cell.functions[cell.outputs[0]].replace(" ", "")
        if function in ("0", "1"):
            cell.kind = "tie" + function
            return
        if len(cell.inputs) == 1:
            bare = function.replace("(", "").replace(")", "")
            if bare == cell.inputs[0]:
                cell.kind = "buffer"
                return
            if bare in (f"!{cell.inputs[0]}", f"{cell.inputs[0]}'"):
                cell.kind = "inverter"
                return
    cell.kind = "logic"
    cell.symmetric = symmetric_classes(cell)


def symmetric_classes(cell):
    """Group the inputs that can be swapped without changing any output."""
    inputs = cell.inputs
    if len(inputs) > 6:
        return [[pin] for pin in inputs]
    table = []
    for row in range(1 << len(inputs)):
        values = {pin: (row >> index) & 1 for index, pin in enumerate(inputs)}
        table.append(tuple(liberty_eval(cell.functions[out], values) for out in cell.outputs))
    classes = []
    for pin in inputs:
        for group in classes:
            first = inputs.index(group[0])
            second = inputs.index(pin)
            same = True
            for row in range(1 << len(inputs)):
                a = (row >> first) & 1
                b = (row >> second) & 1
                swapped = row & ~((1 << first) | (1 << second)) | (b << first) | (a << second)
                if table[row] != table[swapped]:
                    same = False
                    break
            if same:
                group.append(pin)
                break
        else:
            classes.append([pin])
    return classes


# Verilog netlists

TOKEN = re.compile(r"\\(\S+)|(/\*.*?\*/)|(//[^\n]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|([A-Za-z_][\w$]*)|(\d+)|(\S)", re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, block, line, constant, word, number, mark = match.groups()
        if block or line:
            continue
        if escaped is not None:
            yield ("name", escaped)
        elif constant:
            yield ("const", constant)
        elif word:
            yield ("name", word)
        elif number:
            yield ("number", number)
        else:
            yield ("mark", mark)


def constant_bits(text):
    width, value = text.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(d, 16), "04b") if d not in "xXzZ" else "xxxx" for d in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(int(width), "0")[-int(width):]
    return [{"0": "$const0", "1": "$const1"}.get(bit, "$constx") for bit in bits]


class Netlist:
    def __init__(self, path, library, label):
        self.path = path
        self.label = label
        self.library = library
        self.cells = {}
        self.pins = {}
        self.inputs = []
        self.outputs = []
        self.vectors = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.state_of = {}
        self.shapes = {}
        self.read()
        self.index()

    def read(self):
        with open(self.path) as handle:
            stream = tokens(handle.read())
        lookahead = []

        def take():
            if lookahead:
                return lookahead.pop()
            return next(stream)

        def peek():
            if not lookahead:
                lookahead.append(next(stream))
            return lookahead[-1]

        def expect(value):
            token = take()
            if token[1] != value:
                raise MappingError(f"{self.path}: expected '{value}', read '{token[1]}'")

        def vector_range():
            expect("[")
            high = int(take()[1])
            expect(":")
            low = int(take()[1])
            expect("]")
            step = -1 if high >= low else 1
            return list(range(high, low + step, step))

        def expression():
            token = peek()
            if token[1] == ")":
                return []
            token = take()
            if token[1] == "{":
                bits = []
                while True:
                    bits.extend(expression())
                    mark = take()[1]
                    if mark == "}":
                        return bits
                    if mark != ",":
                        raise MappingError(f"{self.path}: bad concatenation near '{mark}'")
            if token[0] == "const":
                return constant_bits(token[1])
            if token[0] != "name":
                raise MappingError(f"{self.path}: bad expression '{token[1]}'")
            name = token[1]
            if peek()[1] == "[":
                take()
                high = int(take()[1])
                if peek()[1] == ":":
                    take()
                    low = int(take()[1])
                    expect("]")
                    step = -1 if high >= low else 1
                    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                expect("]")
                return [f"{name}[{high}]"]
            if name in self.vectors:
                return [f"{name}[{bit}]" for bit in self.vectors[name]]
            return [name]

        while take()[1] != "module":
            pass
        take()
        while take()[1] != ";":
            pass
        while True:
            kind, word = take()
            if word == "endmodule":
                break
            if word == "(" and peek()[1] == "*":
                while not (take()[1] == "*" and peek()[1] == ")"):
                    pass
                take()
                continue
            if word in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
                bits = vector_range() if peek()[1] == "[" else None
                while True:
                    name = take()[1]
                    if bits is not None:
                        self.vectors[name] = bits
                    names = [f"{name}[{bit}]" for bit in bits] if bits is not None else [name]
                    if word == "input":
                        self.inputs.extend(names)
                    elif word == "output":
                        self.outputs.extend(names)
                    elif word == "inout":
                        raise MappingError(f"{self.path}: inout port {name} is not handled")
                    if take()[1] == ";":
                        break
                continue
            if word == "assign":
                left = expression()
                expect("=")
                right = expression()
                expect(";")
                if len(left) != len(right):
                    raise MappingError(f"{self.path}: assign of unequal widths")
                for target, source in zip(left, right):
                    name = f"$assign{len(self.cells)}"
                    self.cells[name] = "$assign"
                    self.pins[name] = {"A": source, "X": target}
                continue
            cell = word
            if peek()[1] == "#":
                raise MappingError(f"{self.path}: parameters on {cell} are not handled")
            instance = take()[1]
            expect("(")
            pins = {}
            if cell not in self.library:
                raise MappingError(f"{self.path}: cell {cell} of {instance} is not in the Liberty files")
            buses = self.library[cell].buses
            while peek()[1] != ")":
                expect(".")
                pin = take()[1]
                expect("(")
                bits = expression()
                expect(")")
                if pin in buses or len(bits) > 1:
                    for position, net in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - position}]"] = net
                elif bits:
                    pins[pin] = bits[0]
                if peek()[1] == ",":
                    take()
            expect(")")
            expect(";")
            if instance in self.cells:
                raise MappingError(f"{self.path}: instance {instance} appears twice")
            self.cells[instance] = cell
            self.pins[instance] = pins

    def cell_of(self, instance):
        cell = self.cells[instance]
        if cell == "$assign":
            return ASSIGN
        return self.library[cell]

    def index(self):
        for port in self.inputs:
            self.driver[port] = (None, port)
        for port in self.outputs:
            self.loads[port].append((None, port))
        for instance, pins in self.pins.items():
            cell = self.cell_of(instance)
            outputs = set(cell.outputs)
            for pin, net in pins.items():
                if net.startswith("$const"):
                    continue
                if pin.split("[")[0] in outputs:
                    if net in self.driver:
                        raise MappingError(f"{self.path}: net {net} has several drivers")
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
            if cell.kind == "state":
                name = state_name(instance)
                if name in self.state_of:
                    raise MappingError(f"{self.path}: register name {name} is used twice")
                self.state_of[name] = instance

    # edits, kept in step with the database script

    def connect(self, instance, pin, net):
        self.disconnect(instance, pin)
        self.pins[instance][pin] = net
        if pin.split("[")[0] in self.cell_of(instance).outputs:
            self.driver[net] = (instance, pin)
        else:
            self.loads[net].append((instance, pin))

    def disconnect(self, instance, pin):
        net = self.pins[instance].pop(pin, None)
        if net is None:
            return None
        if self.driver.get(net) == (instance, pin):
            del self.driver[net]
        else:
            self.loads[net].remove((instance, pin))
        return net

    def add(self, instance, cell):
        if instance in self.cells:
            raise MappingError(f"instance {instance} already exists in {self.path}")
        self.cells[instance] = cell
        self.pins[instance] = {}

    def remove(self, instance):
        for pin in list(self.pins[instance]):
            self.disconnect(instance, pin)
        del self.cells[instance]
        del self.pins[instance]


ASSIGN = Cell("$assign")
ASSIGN.inputs = ["A"]
ASSIGN.outputs = ["X"]
ASSIGN.kind = "buffer"


def common_prefix(first, second):
    return len(os.path.commonprefix([first, second]))


def family_of(cell):
    return re.sub(r"_\d+$", "", cell)


def state_name(instance):
    return re.sub(r"\$_[A-Z0-9_]+$", "", instance)


# Structural shapes. A net's shape is its cone as a graph of cell types and
# pins down to register outputs, input ports, macro outputs and constants.
# Buffers and inverter pairs are left out and drive strengths are ignored,
# so that the routed netlist, with its repair buffers and resized gates,
# shows the same shapes as its synthesis.

class Shapes:
    def __init__(self):
        self.ids = {}
        self.keys = []
        self.recipe = {}
        self.families = {}
        self.programs = {}
        self.patterns = {}

    def intern(self, key):
        found = self.ids.get(key)
        if found is None:
            found = len(self.keys)
            self.ids[key] = found
            self.keys.append(key)
        return found

    def shape(self, netlist, net):
        memo = netlist.shapes
        if net in memo:
            return memo[net]
        visiting = {net}
        stack = [(net, iter(self.inputs_of(netlist, net)))]
        while stack:
            current, pending = stack[-1]
            advanced = False
            for child in pending:
                if child in memo:
                    continue
                if child in visiting:
                    raise MappingError(f"{netlist.path}: combinational loop through net {child}")
                visiting.add(child)
                stack.append((child, iter(self.inputs_of(netlist, child))))
                advanced = True
                break
            if not advanced:
                memo[current] = self.compute(netlist, current)
                visiting.discard(current)
                stack.pop()
        return memo[net]

    def inputs_of(self, netlist, net):
        found = netlist.driver.get(net)
        if found is None or found[0] is None:
            return []
        instance = found[0]
        cell = netlist.cell_of(instance)
        if cell.kind not in ("buffer", "inverter", "logic"):
            return []
        return [netlist.pins[instance][pin] for pin in cell.inputs if pin in netlist.pins[instance]]

    def compute(self, netlist, net):
        if net.startswith("$const"):
            return self.intern(("const", net[6:]))
        found = netlist.driver.get(net)
        if found is None:
            return self.intern(("undriven", net))
        instance, pin = found
        if instance is None:
            return self.intern(("port", pin))
        cell = netlist.cell_of(instance)
        pins = netlist.pins[instance]
        if cell.kind == "state":
            return self.intern(("state", state_name(instance), pin))
        if cell.kind in ("tie0", "tie1"):
            return self.intern(("const", cell.kind[3]))
        if cell.kind == "buffer":
            source = pins.get(cell.inputs[0])
            return self.intern(("open",)) if source is None else netlist.shapes[source]
        if cell.kind == "inverter":
            source = pins.get(cell.inputs[0])
            child = self.intern(("open",)) if source is None else netlist.shapes[source]
            if self.keys[child][0] == "inv":
                return self.keys[child][1]
            found = self.intern(("inv", child))
            self.note(netlist, found, cell.name, {cell.inputs[0]: child}, pin)
            return found
        children = {}
        for input_pin in cell.inputs:
            source = pins.get(input_pin)
            children[input_pin] = self.intern(("open",)) if source is None else netlist.shapes[source]
        for group in cell.symmetric:
            ordered = sorted(children[member] for member in group)
            for member, child in zip(group, ordered):
                children[member] = child
        family = re.sub(r"_\d+$", "", cell.name)
        self.families.setdefault(family, cell)
        found = self.intern((family, pin, tuple(sorted(children.items()))))
        self.note(netlist, found, cell.name, children, pin)
        return found

    def note(self, netlist, found, cell, children, pin):
        if netlist.label == "new":
            self.recipe.setdefault(found, (cell, children, pin))

    def children(self, found):
        key = self.keys[found]
        if key[0] == "inv":
            return [key[1]]
        if len(key) == 3 and isinstance(key[2], tuple):
            return [child for _, child in key[2]]
        return []

    def support(self, roots):
        leaves = set()
        seen = set()
        stack = list(roots)
        while stack:
            found = stack.pop()
            if found in seen:
                continue
            seen.add(found)
            children = self.children(found)
            if not children and self.keys[found][0] != "const":
                leaves.add(found)
            stack.extend(children)
        return leaves

    def program(self, family, pin):
        code = self.programs.get((family, pin))
        if code is None:
            code = compile(python_expression(self.families[family].functions[pin]), f"{family}/{pin}", "eval")
            self.programs[(family, pin)] = code
        return code

    # Evaluate shapes bit-parallel, with one bit a pattern. The leaves take
    # their values from leaf_value, so both syntheses see the same inputs.
    def evaluate(self, roots, leaf_value, mask, memo):
        stack = [(root, False) for root in roots]
        while stack:
            found, expanded = stack.pop()
            if found in memo:
                continue
            key = self.keys[found]
            children = self.children(found)
            if not children:
                if key[0] == "const":
                    memo[found] = mask if key[1] == "1" else 0
                else:
                    memo[found] = leaf_value(found)
                continue
            if not expanded:
                stack.append((found, True))
                stack.extend((child, False) for child in children if child not in memo)
                continue
            if key[0] == "inv":
                memo[found] = ~memo[key[1]] & mask
            else:
                values = {pin: memo[child] for pin, child in key[2]}
                memo[found] = eval(self.program(key[0], key[1]), {"__builtins__": {}}, values) & mask
        return [memo[root] for root in roots]

    def truth_pattern(self, count, index):
        key = (count, index)
        if key not in self.patterns:
            period = 1 << index
            pattern = ((1 << period) - 1) << period
            length = period * 2
            while length < (1 << count):
                pattern |= pattern << length
                length *= 2
            self.patterns[key] = pattern
        return self.patterns[key]


# the edit

class Edit:
    def __init__(self, old, new, routed, shapes):
        self.old = old
        self.new = new
        self.routed = routed
        self.shapes = shapes
        self.lines = []
        self.checks = []
        self.made = {}
        self.added_cells = []
        self.added_nets = []
        self.removed_cells = []
        self.dropped_nets = []
        self.changed = {}
        self.counter = 0
        self.reuse = {}
        self.siblings = defaultdict(list)
        self.ties = {}
        self.changed_states = set()
        self.changed_ports = set()
        self.dangling = set()
        self.dropped = set()
        self.original = set(routed.cells)
        self.checked = set()
        self.added_states = []
        self.removed_states = []
        self.force = []

    def fresh(self, prefix):
        self.counter += 1
        name = f"{prefix}_{self.counter}"
        while name in self.routed.cells or name in self.routed.driver or name in self.routed.loads:
            self.counter += 1
            name = f"{prefix}_{self.counter}"
        return name

    def emit(self, *words):
        self.lines.append(" ".join(tcl_word(word) for word in words))

    def expect(self, instance, pin):
        key = (instance, pin)
        if key not in self.checked:
            self.checked.add(key)
            net = self.routed.pins[instance].get(pin)
            self.checks.append(" ".join(tcl_word(word) for word in ("eco1_expect", odb_name(instance), pin, odb_name(net or ""))))

    def add_cell(self, cell, name=None):
        name = name or self.fresh("eco1_cone")
        self.routed.add(name, cell)
        self.added_cells.append((name, cell))
        self.emit("eco1_add_cell", cell, odb_name(name))
        return name

    def add_net(self, name=None):
        name = name or self.fresh("eco1_net")
        self.added_nets.append(name)
        self.emit("eco1_add_net", odb_name(name))
        return name

    def connect(self, instance, pin, net):
        if instance in self.original:
            self.expect(instance, pin)
        old = self.routed.pins[instance].get(pin)
        if old is not None and old != net:
            self.dangling.add(old)
        self.routed.connect(instance, pin, net)
        self.emit("eco1_connect", odb_name(instance), pin, odb_name(net))

    def disconnect(self, instance, pin):
        if instance in self.original:
            self.expect(instance, pin)
        old = self.routed.disconnect(instance, pin)
        if old is not None:
            self.dangling.add(old)
            self.emit("eco1_disconnect", odb_name(instance), pin)

    def tie(self, value):
        cell, pin = TIE_HIGH if value == "1" else TIE_LOW
        instance = self.add_cell(cell)
        net = self.add_net()
        self.connect(instance, pin, net)
        return net

    # index the routed netlist

    def index_routed(self):
        routed = self.routed
        for net, (instance, pin) in list(routed.driver.items()):
            if instance is None:
                continue
            if routed.cell_of(instance).kind in ("logic", "inverter"):
                found = self.shapes.shape(routed, net)
                self.reuse.setdefault(found, net)
        for name, instance in routed.state_of.items():
            cell = routed.cell_of(instance)
            for pin, net in routed.pins[instance].items():
                if pin in cell.inputs and pin not in SCAN_PINS:
                    self.siblings[(pin, self.shapes.shape(routed, net))].append((name, net))

    # build the routed net that carries a shape of the new netlist

    # A register pin takes the net of the same pin of a register that
    # reads the same shape, the one nearest in the hierarchy, so that a
    # clock or reset pin joins a leaf of its tree rather than the root.
    def realize_pin(self, name, pin, target):
        candidates = self.siblings.get((pin, target))
        if not candidates:
            return self.realize(target)
        return max(candidates, key=lambda candidate: (common_prefix(candidate[0], name), candidate[0]))[1]

    def realize(self, target):
        order = []
        stack = [(target, False)]
        while stack:
            found, expanded = stack.pop()
            if expanded:
                order.append(found)
                continue
            if found in self.made or self.leaf_or_reused(found) is not None:
                continue
            stack.append((found, True))
            recipe = self.shapes.recipe.get(found)
            if recipe is None:
                raise MappingError(f"no cell builds shape {self.shapes.keys[found]}")
            for child in recipe[1].values():
                stack.append((child, False))
        for found in order:
            if found in self.made:
                continue
            cell, children, pin = self.shapes.recipe[found]
            instance = self.add_cell(cell)
            net = self.add_net()
            self.connect(instance, pin, net)
            for input_pin, child in sorted(children.items()):
                self.connect(instance, input_pin, self.net_of(child))
            self.made[found] = net
        return self.net_of(target)

    def net_of(self, found):
        net = self.leaf_or_reused(found)
        if net is None:
            raise MappingError(f"shape {self.shapes.keys[found]} was not built")
        return net

    def leaf_or_reused(self, found):
        if found in self.made:
            return self.made[found]
        key = self.shapes.keys[found]
        if key[0] == "port":
            if key[1] not in self.routed.inputs:
                raise MappingError(f"input port {key[1]} is not in the routed netlist")
            return key[1]
        if key[0] == "state":
            instance = self.routed.state_of.get(key[1])
            if instance is None:
                raise MappingError(f"register {key[1]} is not in the routed netlist")
            net = self.routed.pins[instance].get(key[2])
            if net is None:
                raise MappingError(f"pin {key[2]} of {instance} is not connected in the routed netlist")
            return net
        if key[0] == "const":
            if key[1] not in ("0", "1"):
                raise MappingError("an unknown constant cannot be mapped")
            if key[1] not in self.ties:
                self.ties[key[1]] = self.tie(key[1])
            return self.ties[key[1]]
        if key[0] in ("undriven", "open"):
            raise MappingError(f"an undriven input ({key}) cannot be mapped")
        return self.reuse.get(found)

    # compare the two syntheses

    def endpoints(self, netlist):
        points = {}
        for name, instance in netlist.state_of.items():
            cell = netlist.cell_of(instance)
            for pin, net in netlist.pins[instance].items():
                if pin.split("[")[0] in cell.inputs:
                    points[(name, pin)] = net
        for port in netlist.outputs:
            points[("$port", port)] = port
        return points

    def compare(self):
        old_points = self.endpoints(self.old)
        new_points = self.endpoints(self.new)
        old_states = set(self.old.state_of)
        new_states = set(self.new.state_of)
        self.added_states = sorted(new_states - old_states)
        self.removed_states = sorted(old_states - new_states)
        for name in self.added_states:
            say(f"new register {name} ({self.new.cells[self.new.state_of[name]]})")
        for name in self.removed_states:
            say(f"removed register {name} ({self.old.cells[self.old.state_of[name]]})")
        resized = 0
        for name in sorted(old_states & new_states):
            old_cell = self.old.cells[self.old.state_of[name]]
            new_cell = self.new.cells[self.new.state_of[name]]
            if family_of(old_cell) != family_of(new_cell):
                say(f"register {name} changes from {old_cell} to {new_cell}")
            elif old_cell != new_cell:
                resized += 1
        say(f"{resized} registers only change drive strength, which the layout keeps")
        for point in sorted(old_points):
            if point not in new_points and point[0] not in self.removed_states:
                raise MappingError(f"{describe(point)} is connected only in the old netlist")

        # compare the cones by structure first
        differing = []
        for point in sorted(new_points):
            if point[0] in self.added_states:
                continue
            new_shape = self.shapes.shape(self.new, new_points[point])
            if point not in old_points:
                self.changed[point] = new_shape
                say(f"{describe(point)} is connected only in the new netlist")
                continue
            old_shape = self.shapes.shape(self.old, old_points[point])
            if old_shape != new_shape:
                differing.append((point, old_shape, new_shape))
        same = len(new_points) - len(differing) - len(self.changed)
        say(f"{same} pins have cones of the same structure, {len(differing)} differ")
        if not differing:
            return

        # Synthesis maps the whole core again, so most cones that differ in
        # structure compute the same function. Simulate them on the same
        # random leaves, and prove the equal ones over every input
        # combination where their cone has few enough leaves.
        mask = (1 << RANDOM_PATTERNS) - 1
        roots = [shape for _, old_shape, new_shape in differing for shape in (old_shape, new_shape)]
        values = self.shapes.evaluate(roots, self.random_leaf, mask, {})
        proven = 0
        likely = 0
        other_leaves = 0
        for index, (point, old_shape, new_shape) in enumerate(differing):
            if values[2 * index] != values[2 * index + 1]:
                self.changed[point] = new_shape
                say(f"{describe(point)} changes function")
                continue
            if self.forced(point[0]):
                self.changed[point] = new_shape
                say(f"{describe(point)} is taken as changed, as asked")
                continue
            old_leaves = self.shapes.support([old_shape])
            new_leaves = self.shapes.support([new_shape])
            removed = [leaf for leaf in old_leaves - new_leaves
                       if self.shapes.keys[leaf][0] == "state" and self.shapes.keys[leaf][1] in self.removed_states]
            if removed:
                self.changed[point] = new_shape
                say(f"{describe(point)} reads a removed register")
                continue
            leaves = sorted(old_leaves | new_leaves)
            if old_leaves != new_leaves:
                other_leaves += 1
            if len(leaves) > EXHAUSTIVE_LEAVES:
                likely += 1
                continue
            position = {leaf: place for place, leaf in enumerate(leaves)}
            count = len(leaves)
            old_value, new_value = self.shapes.evaluate(
                [old_shape, new_shape],
                lambda leaf: self.shapes.truth_pattern(count, position[leaf]),
                (1 << (1 << count)) - 1, {})
            if old_value != new_value:
                self.changed[point] = new_shape
                say(f"{describe(point)} changes function (found over all inputs)")
            else:
                proven += 1
        say(f"of the pins that differ in structure, {proven} are proved equal over all inputs, "
            f"{likely} are equal on {RANDOM_PATTERNS} random patterns only (more than {EXHAUSTIVE_LEAVES} leaves), "
            f"{len(self.changed)} change")
        say(f"{other_leaves} of the equal ones read other registers or ports in the two syntheses")
        self.proven = proven
        self.likely = likely
        self.same = same

    # Leaves take ones with several biases, since an even mix rarely meets
    # a wide condition (a one-hot stage, a counter at its end).
    def forced(self, name):
        return any(fnmatch.fnmatchcase(name, pattern) for pattern in self.force)

    def random_leaf(self, found):
        generator = random.Random(repr(self.shapes.keys[found]))
        width = RANDOM_PATTERNS // len(BIASES)
        value = 0
        for depth, ones in BIASES:
            words = [generator.getrandbits(width) for _ in range(depth)]
            segment = words[0]
            for word in words[1:]:
                segment = segment | word if ones else segment & word
            value = (value << width) | segment
        return value

    # make the changes in the routed netlist

    def apply(self):
        routed = self.routed
        for name in self.added_states:
            self.add_register(name)
        for point, target in sorted(self.changed.items()):
            if point[0] != "$port":
                self.change_pin(point, target)
        for point, target in sorted(self.changed.items()):
            if point[0] == "$port":
                self.change_port(point[1], target)
        for name in self.added_states:
            instance = routed.state_of[name]
            new_instance = self.new.state_of[name]
            cell = self.new.cell_of(new_instance)
            for pin, net in sorted(self.new.pins[new_instance].items()):
                if pin.split("[")[0] in cell.inputs:
                    self.ties = {}
                    target = self.shapes.shape(self.new, net)
                    self.connect(instance, pin, self.realize_pin(name, pin, target))
        self.remove_registers()
        self.sweep()

    def add_register(self, name):
        new_instance = self.new.state_of[name]
        cell = self.new.cells[new_instance]
        master = SCAN_TWIN.get(cell, cell if cell.startswith("sg13g2_sdf") else None)
        if master is None or master not in self.new.library:
            raise MappingError(f"new register {name} is a {cell}, which has no scan twin")
        instance = self.add_cell(master, new_instance)
        self.routed.state_of[name] = instance
        library_cell = self.new.library[master]
        for pin, net in sorted(self.new.pins[new_instance].items()):
            if pin.split("[")[0] not in self.new.cell_of(new_instance).outputs:
                continue
            if pin not in library_cell.outputs:
                raise MappingError(f"{master} has no pin {pin} for new register {name}")
            taken = net in self.routed.driver or net in self.routed.loads
            self.connect(instance, pin, self.add_net(None if taken else net))
        self.ties = {}
        if all(pin in library_cell.inputs for pin in SCAN_PINS):
            low = self.tie("0")
            for pin in SCAN_PINS:
                self.connect(instance, pin, low)
        say(f"new register {name} added as {master} {instance}, in no scan chain")

    def change_pin(self, point, target):
        name, pin = point
        instance = self.routed.state_of.get(name)
        if instance is None:
            raise MappingError(f"register or macro {name} is not in the routed netlist")
        routed_cell = self.routed.cell_of(instance)
        if pin.split("[")[0] not in routed_cell.inputs:
            raise MappingError(f"{instance} ({routed_cell.name}) has no input pin {pin}")
        current = self.routed.pins[instance].get(pin)
        if current is not None and self.shapes.shape(self.routed, current) == target:
            say(f"{describe(point)} already matches in the routed netlist")
            return
        self.ties = {}
        net = self.realize_pin(name, pin, target)
        self.connect(instance, pin, net)
        self.changed_states.add(name)
        say(f"{instance}/{pin} now reads {net}")

    def change_port(self, port, target):
        routed = self.routed
        if port not in routed.outputs:
            raise MappingError(f"output port {port} is not in the routed netlist")
        if self.shapes.shape(routed, port) == target:
            say(f"output {port} already matches in the routed netlist")
            return
        self.ties = {}
        source = self.realize(target)
        moved = [point for point in routed.loads[port] if point[0] is not None]
        if port in routed.driver:
            moved.append(routed.driver[port])
        if moved:
            split = self.add_net()
            for instance, pin in moved:
                self.connect(instance, pin, split)
            self.dangling.add(split)
        buffer, input_pin, output_pin = PORT_BUFFER
        instance = self.add_cell(buffer)
        self.connect(instance, input_pin, source)
        self.connect(instance, output_pin, port)
        self.changed_ports.add(port)
        say(f"output {port} now driven from {source} by {instance}")

    # A removed register is taken out of its scan chain: whatever its Q fed
    # on the chain (the next SCD, a lockup latch, a hold buffer) takes its SCD.
    def remove_registers(self):
        routed = self.routed
        for name in self.removed_states:
            instance = routed.state_of.get(name)
            if instance is None:
                raise MappingError(f"removed register {name} is not in the routed netlist")
            cell = routed.cell_of(instance)
            scan_in = routed.pins[instance].get("SCD")
            for pin in sorted(routed.pins[instance]):
                if pin in cell.inputs and pin != "SCD":
                    self.disconnect(instance, pin)
            self.sweep()
            for pin in cell.outputs:
                net = routed.pins[instance].get(pin)
                if net is None:
                    continue
                for load in list(routed.loads[net]):
                    if not self.on_scan_path(load):
                        raise MappingError(f"removed register {name} still drives {load[0]}/{load[1]}")
                    if scan_in is None:
                        raise MappingError(f"removed register {name} has no SCD to close its chain")
                    if load[0] is None:
                        raise MappingError(f"removed register {name} ends its chain at {load[1]}")
                    self.connect(load[0], load[1], scan_in)
            self.remove(instance)
            say(f"removed register {instance}, its chain closed over it")

    def on_scan_path(self, load):
        instance, pin = load
        if instance is None:
            return pin.startswith("scan_out")
        cell = self.routed.cell_of(instance)
        if cell.kind == "state":
            return pin == "SCD" or (cell.name.startswith("sg13g2_dllrq") and pin == "D")
        if cell.kind == "buffer":
            output = self.routed.pins[instance].get(cell.outputs[0])
            return output is not None and all(self.on_scan_path(point) for point in self.routed.loads[output])
        return False

    def remove(self, instance):
        cell = self.routed.cells[instance]
        if instance in self.original:
            for pin in self.routed.pins[instance]:
                self.expect(instance, pin)
        for net in self.routed.pins[instance].values():
            if not net.startswith("$const"):
                self.dangling.add(net)
        self.routed.remove(instance)
        self.emit("eco1_remove", odb_name(instance))
        self.removed_cells.append((instance, cell))

    # Sweep the gates that nothing reads any more, from the nets that lost a
    # pin. A diode on a dead net goes with it.
    def sweep(self):
        routed = self.routed
        pending = []
        while self.dangling or pending:
            if not pending:
                pending = sorted(self.dangling, reverse=True)
                self.dangling.clear()
            net = pending.pop()
            if net in routed.inputs or net in routed.outputs or net in self.dropped:
                continue
            driver = routed.driver.get(net)
            if driver is not None:
                if driver[0] is not None and self.dead(driver[0]):
                    cell = routed.cell_of(driver[0])
                    for pin in cell.outputs:
                        output = routed.pins[driver[0]].get(pin)
                        for load, _ in list(routed.loads.get(output, [])):
                            self.remove(load)
                    self.remove(driver[0])
                continue
            loads = routed.loads.get(net, [])
            if any(load is None or routed.cell_of(load).kind != "passive" for load, _ in loads):
                raise MappingError(f"net {net} is still read but no longer driven")
            for load, _ in list(loads):
                self.remove(load)
            self.dropped.add(net)
            self.dropped_nets.append(net)
            self.emit("eco1_drop_net", odb_name(net))

    def dead(self, instance):
        routed = self.routed
        if instance not in routed.cells or routed.cells[instance] == "$assign":
            return False
        cell = routed.cell_of(instance)
        if cell.kind not in ("logic", "inverter", "buffer", "tie0", "tie1"):
            return False
        for pin in cell.outputs:
            net = routed.pins[instance].get(pin)
            if net is None:
                continue
            for load, _ in routed.loads.get(net, []):
                if load is None or routed.cell_of(load).kind != "passive":
                    return False
        return True


def describe(point):
    if point[0] == "$port":
        return f"output {point[1]}"
    return f"{point[0]}/{point[1]}"


def odb_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(word):
    if word == "":
        return "{}"
    if any(mark in word for mark in "{}\n"):
        raise MappingError(f"name {word!r} cannot be written to Tcl")
    if re.fullmatch(r"[\w.:/-]+", word):
        return word
    return "{" + word + "}"


PROCS = r"""set eco1_block [ord::get_db_block]
set eco1_db [ord::get_db]

proc eco1_inst {name} {
  set inst [$::eco1_block findInst $name]
  if {$inst eq "NULL"} {
    error "eco1: instance $name is not in the database"
  }
  return $inst
}

proc eco1_net {name} {
  set net [$::eco1_block findNet $name]
  if {$net eq "NULL"} {
    error "eco1: net $name is not in the database"
  }
  return $net
}

proc eco1_iterm {name pin} {
  set iterm [[eco1_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco1: $name has no pin $pin"
  }
  return $iterm
}

proc eco1_expect {name pin net} {
  set found [[eco1_iterm $name $pin] getNet]
  if {$net eq ""} {
    set ok [expr {$found eq "NULL"}]
  } else {
    set ok [expr {$found ne "NULL" && $found eq [$::eco1_block findNet $net]}]
  }
  if {!$ok} {
    error "eco1: $name/$pin is not on net '$net' as in the netlist the edit was made from"
  }
}

proc eco1_add_cell {master name} {
  set cell [$::eco1_db findMaster $master]
  if {$cell eq "NULL"} {
    error "eco1: no master $master"
  }
  set inst [odb::dbInst_create $::eco1_block $cell $name]
  if {$inst eq "NULL"} {
    error "eco1: cannot create $name"
  }
  incr ::eco1_added
}

proc eco1_add_net {name} {
  if {[odb::dbNet_create $::eco1_block $name] eq "NULL"} {
    error "eco1: cannot create net $name"
  }
  incr ::eco1_nets
}

proc eco1_connect {name pin net} {
  set iterm [eco1_iterm $name $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect [eco1_net $net]
}

proc eco1_disconnect {name pin} {
  [eco1_iterm $name $pin] disconnect
}

proc eco1_remove {name} {
  set inst [eco1_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
      error "eco1: $name still drives [$net getName]"
    }
  }
  puts "eco1: removed $name ([[$inst getMaster] getName])"
  odb::dbInst_destroy $inst
  incr ::eco1_removed
}

proc eco1_drop_net {name} {
  set net [eco1_net $name]
  if {[llength [$net getITerms]] > 0 || [llength [$net getBTerms]] > 0} {
    error "eco1: net $name is still connected"
  }
  odb::dbNet_destroy $net
}

set eco1_added 0
set eco1_nets 0
set eco1_removed 0
"""


# An edit without changes is an empty file, which the layout stage takes as
# no functional change.
def write_script(path, edit, sources):
    lines = []
    if edit.lines:
        lines.append("# Release 1.1 cone edit")
        lines.append(f"# Written by scripts/eco_cones.py from {sources[0]}, {sources[1]} and")
        lines.append(f"# {sources[2]}. Make it again rather than edit it.")
        lines.append("")
        lines.append(PROCS)
        lines.append("# check that the database is the netlist the edit was made from")
        lines.extend(edit.checks)
        lines.append("")
        lines.append("# add the cones, reconnect the changed pins and sweep the dead gates")
        lines.extend(edit.lines)
        lines.append("")
        lines.append('puts "eco1: $eco1_added cells and $eco1_nets nets added, $eco1_removed cells removed"')
    with open(path + ".new", "w") as handle:
        handle.write("".join(line + "\n" for line in lines))
    os.replace(path + ".new", path)


def main():
    parser = argparse.ArgumentParser(description="Copy the changed register cones of a resynthesis into a routed netlist.")
    parser.add_argument("old", help="synthesized netlist of the routed release")
    parser.add_argument("new", help="synthesized netlist of the changed RTL")
    parser.add_argument("routed", help="routed netlist of the release")
    parser.add_argument("-o", "--output", required=True, help="odb Tcl edit script to write")
    parser.add_argument("--liberty", action="append", help="Liberty file (default: the kit's slow corner)")
    parser.add_argument("--changed", action="append", default=[], metavar="PATTERN",
                        help="take the cones of matching registers as changed where they differ in structure only")
    arguments = parser.parse_args()

    # read the cells and the three netlists
    libraries = arguments.liberty or [os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), lib) for lib in KIT_LIBS]
    try:
        library = read_liberty(libraries)
        say(f"{len(library)} cells read from {len(libraries)} Liberty files")
        netlists = []
        for path, label in ((arguments.old, "old"), (arguments.new, "new"), (arguments.routed, "routed")):
            netlist = Netlist(path, library, label)
            say(f"{path}: {len(netlist.cells)} cells, {len(netlist.state_of)} registers and macros")
            netlists.append(netlist)
        old, new, routed = netlists
        if set(old.inputs) != set(new.inputs) or set(old.outputs) != set(new.outputs):
            raise MappingError("the two syntheses differ in their ports")

        # compare the cones of the two syntheses
        shapes = Shapes()
        edit = Edit(old, new, routed, shapes)
        edit.force = arguments.changed
        edit.compare()
        if not edit.changed and not edit.added_states and not edit.removed_states:
            write_script(arguments.output, edit, (arguments.old, arguments.new, arguments.routed))
            say(f"no cone differs: wrote an empty edit to {arguments.output}")
            return 0

        # edit the routed netlist
        edit.index_routed()
        drift = 0
        old_points = edit.endpoints(old)
        for point, net in edit.endpoints(routed).items():
            if point in old_points and point not in edit.changed:
                if shapes.shape(routed, net) != shapes.shape(old, old_points[point]):
                    drift += 1
        say(f"{drift} unchanged pins differ in shape between the release's synthesis and its routed netlist; they are left as they are")
        edit.apply()
    except MappingError as error:
        say(f"ERROR {error}")
        return 1

    write_script(arguments.output, edit, (arguments.old, arguments.new, arguments.routed))
    registers = sorted(edit.changed_states | set(edit.added_states))
    say(f"wrote {arguments.output}")
    say("summary:")
    say(f"  registers and macros changed  {len(registers)}")
    say(f"  output ports changed          {len(edit.changed_ports)}")
    say(f"  registers added               {len(edit.added_states)}")
    say(f"  registers removed             {len(edit.removed_states)}")
    say(f"  cells added                   {len(edit.added_cells)}")
    say(f"  cells removed                 {len(edit.removed_cells)}")
    say(f"  nets added                    {len(edit.added_nets)}")
    say(f"  nets removed                  {len(edit.dropped_nets)}")
    for instance, cell in edit.removed_cells:
        say(f"  removed {instance} ({cell})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
