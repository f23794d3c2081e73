#!/usr/bin/env python3
"""Test-mode clock and reset structure of a routed netlist"""

import argparse
import itertools
import re
import sys
from pathlib import Path

NAME = "test-mode-check"


def say(text):
    print(f"{NAME}: {text}", flush=True)


def stop(text):
    say(f"FAIL {text}")
    sys.exit(1)


# Liberty groups and attributes

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    pattern = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')
    return pattern.findall(text)


def parse_liberty(path):
    """Return the library as nested (kind, arguments, attributes, groups)."""
    tokens = liberty_tokens(Path(path).read_text(errors="replace"))
    position = 0

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    def group_body():
        nonlocal position
        attributes = {}
        groups = []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return attributes, groups
            name = token
            position += 1
            if position < len(tokens) and tokens[position] == ":":
                position += 1
                parts = []
                while tokens[position] not in (";", "}") and not (
                        parts and position + 1 < len(tokens) and tokens[position + 1] in (":", "(")):
                    parts.append(value(tokens[position]))
                    position += 1
                if tokens[position] == ";":
                    position += 1
                attributes[name] = " ".join(parts)
            elif position < len(tokens) and tokens[position] == "(":
                position += 1
                arguments = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(value(tokens[position]))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    inner_attributes, inner_groups = group_body()
                    groups.append((name, arguments, inner_attributes, inner_groups))
                elif position < len(tokens) and tokens[position] == ";":
                    position += 1
            else:
                raise ValueError(f"{path}: unexpected token {token!r} near token {position}")
        return attributes, groups

    attributes, groups = group_body()
    return groups


# Boolean functions in Liberty's syntax, in three values (0, 1, None)

class Function:
    def __init__(self, text):
        self.text = text
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]\.]*|[01]|[!'&*|+^()]", text)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f"cannot read function {text!r}")
        self.inputs = sorted(self.names(self.tree))

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def parse_or(self):
        terms = [self.parse_xor()]
        while self.peek() in ("|", "+"):
            self.position += 1
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_xor(self):
        terms = [self.parse_and()]
        while self.peek() == "^":
            self.position += 1
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def parse_and(self):
        terms = [self.parse_not()]
        while True:
            token = self.peek()
            if token in ("&", "*"):
                self.position += 1
                terms.append(self.parse_not())
            elif token is not None and token not in ("|", "+", "^", ")", "'"):
                terms.append(self.parse_not())
            else:
                break
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_not(self):
        if self.peek() == "!":
            self.position += 1
            node = ("not", [self.parse_not()])
        else:
            node = self.parse_primary()
        while self.peek() == "'":
            self.position += 1
            node = ("not", [node])
        return node

    def parse_primary(self):
        token = self.peek()
        if token is None:
            raise ValueError(f"cannot read function {self.text!r}")
        self.position += 1
        if token == "(":
            node = self.parse_or()
            if self.peek() != ")":
                raise ValueError(f"cannot read function {self.text!r}")
            self.position += 1
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        return ("var", token)

    def names(self, node):
        kind, body = node
        if kind == "var":
            return {body}
        if kind == "const":
            return set()
        found = set()
        for child in body:
            found |= self.names(child)
        return found

    def evaluate(self, values, node=None):
        kind, body = node if node is not None else self.tree
        if kind == "var":
            return values.get(body)
        if kind == "const":
            return body
        results = [self.evaluate(values, child) for child in body]
        if kind == "not":
            return None if results[0] is None else 1 - results[0]
        if kind == "and":
            if 0 in results:
                return 0
            return None if None in results else 1
        if kind == "or":
            if 1 in results:
                return 1
            return None if None in results else 0
        if None in results:
            return None
        return sum(results) % 2


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = {}
        self.clocks = set()
        self.resets = {}
        self.kind = "logic"
        self.gate_clock = None
        self.gate_output = None
        self.buses = {}

    def pin_direction(self, pin):
        if pin in self.outputs:
            return "output"
        if pin in self.inputs:
            return "input"
        return None


def active_levels(expression):
    """Pins of a clear or preset expression, with the level that asserts it."""
    function = Function(expression)
    levels = {}
    for pin in function.inputs:
        for level in (0, 1):
            values = {other: None for other in function.inputs}
            values[pin] = level
            if function.evaluate(values) == 1:
                levels[pin] = level
    if set(levels) != set(function.inputs):
        raise ValueError(f"cannot read the asserting level of {expression!r}")
    return levels


def read_cells(paths):
    cells = {}
    for path in paths:
        groups = parse_liberty(path)
        library = [group for group in groups if group[0] == "library"]
        if not library:
            stop(f"no library group in {path}")
        count = 0
        for kind, arguments, attributes, children in library[0][3]:
            if kind != "cell":
                continue
            cell = Cell(arguments[0])
            read_cell(cell, attributes, children)
            cells[cell.name] = cell
            count += 1
        say(f"read {count} cells from {path}")
    return cells


def read_cell(cell, attributes, children):
    storage = []
    for kind, arguments, pin_attributes, pin_children in children:
        if kind == "bus":
            direction = pin_attributes.get("direction")
            cell.buses[arguments[0]] = direction
            for inner_kind, inner_arguments, inner_attributes, _ in pin_children:
                if inner_kind == "pin":
                    read_pin(cell, inner_arguments[0], dict(inner_attributes, direction=inner_attributes.get("direction", direction)))
        elif kind == "pin":
            read_pin(cell, arguments[0], pin_attributes)
        elif kind in ("ff", "latch"):
            storage.append((kind, pin_attributes))
        elif kind == "statetable":
            cell.kind = "state"
    if "clock_gating_integrated_cell" in attributes:
        cell.kind = "clock gate"
    for kind, storage_attributes in storage:
        cell.kind = "register" if kind == "ff" else "latch"
        clock = storage_attributes.get("clocked_on" if kind == "ff" else "enable", "")
        cell.clocks |= set(Function(clock).inputs)
        for key in ("clear", "preset"):
            if key in storage_attributes:
                cell.resets.update(active_levels(storage_attributes[key]))
    if cell.kind == "logic" and any(function is None for function in cell.outputs.values()):
        cell.kind = "macro"


def read_pin(cell, name, attributes):
    direction = attributes.get("direction", "").strip('"')
    if attributes.get("clock_gate_clock_pin") == "true":
        cell.gate_clock = name
    if attributes.get("clock_gate_out_pin") == "true":
        cell.gate_output = name
    if attributes.get("clock", "").strip('"') == "true":
        cell.clocks.add(name)
    if direction == "input":
        cell.inputs.add(name)
    elif direction in ("output", "inout"):
        function = attributes.get("function")
        cell.outputs[name] = Function(function) if function and direction == "output" else None
        if direction == "inout":
            cell.inputs.add(name)


# structural Verilog

class Netlist:
    def __init__(self):
        self.top = None
        self.ports = {}
        self.instances = {}
        self.aliases = []


def verilog_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    pattern = re.compile(r"\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_$][A-Za-z0-9_$]*|\d+|[()\[\]{}.,;:=]")
    return pattern.findall(text)


def clean_name(token):
    return token[1:] if token.startswith("\\") else token


def parse_verilog(path, top):
    tokens = verilog_tokens(Path(path).read_text(errors="replace"))
    netlist = Netlist()
    position = 0
    ranges = {}

    def expect(token):
        nonlocal position
        if tokens[position] != token:
            raise ValueError(f"{path}: expected {token!r}, found {tokens[position]!r} at token {position}")
        position += 1

    def read_expression():
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = []
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                bits.extend(read_expression())
            position += 1
            return bits
        if re.match(r"\d+'", token):
            position += 1
            base = token[token.index("'") + 1].lower()
            width = int(token[:token.index("'")])
            digits = token[token.index("'") + 2:].replace("_", "")
            if base == "b":
                binary = digits
            elif base == "h":
                binary = "".join(f"{int(digit, 16):04b}" for digit in digits)
            else:
                binary = f"{int(digits):b}"
            binary = binary.rjust(width, "0")[-width:]
            return [f"1'b{bit}" for bit in binary]
        name = clean_name(token)
        position += 1
        if position < len(tokens) and tokens[position] == "[":
            position += 1
            high = int(tokens[position])
            position += 1
            low = high
            if tokens[position] == ":":
                low = int(tokens[position + 1])
                position += 2
            expect("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        if name in ranges:
            high, low = ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        position += 1
        module = clean_name(tokens[position])
        keep = module == top
        ranges = {}
        while tokens[position] != ";":
            position += 1
        position += 1
        while tokens[position] != "endmodule":
            token = tokens[position]
            if token in ("input", "output", "inout", "wire"):
                direction = token
                position += 1
                declared = None
                if tokens[position] == "[":
                    declared = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        name = clean_name(tokens[position])
                        if declared:
                            ranges[name] = declared
                        if keep and direction != "wire":
                            if declared:
                                high, low = declared
                                step = -1 if high >= low else 1
                                for index in range(high, low + step, step):
                                    netlist.ports[f"{name}[{index}]"] = direction
                            else:
                                netlist.ports[name] = direction
                    position += 1
                position += 1
            elif token == "assign":
                position += 1
                left = read_expression()
                expect("=")
                right = read_expression()
                expect(";")
                if keep:
                    if len(left) != len(right):
                        raise ValueError(f"{path}: assign of {len(right)} bits to {len(left)}")
                    netlist.aliases.extend(zip(left, right))
            else:
                master = clean_name(token)
                name = clean_name(tokens[position + 1])
                position += 2
                expect("(")
                connections = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(".")
                    pin = clean_name(tokens[position])
                    position += 1
                    expect("(")
                    bits = [] if tokens[position] == ")" else read_expression()
                    expect(")")
                    connections[pin] = bits
                position += 1
                expect(";")
                if keep:
                    netlist.instances[name] = (master, connections)
        position += 1
        if keep:
            netlist.top = module
    if netlist.top is None:
        stop(f"no module {top} in {path}")
    return netlist


# connectivity

class Graph:
    """Nets with their driver and loads, after merging assigned nets."""

    def __init__(self, netlist, cells, black_boxes, passive):
        self.netlist = netlist
        self.cells = cells
        self.parent = {}
        for left, right in netlist.aliases:
            self.union(left, right)
        self.drivers = {}
        self.loads = {}
        self.unknown = {}
        self.pins = {}
        for port, direction in netlist.ports.items():
            net = self.find(port)
            if direction == "input":
                self.add_driver(net, ("port", port))
            elif direction == "inout":
                self.add_driver(net, ("port", port))
            self.loads.setdefault(net, []).append(("port", port))
        for name, (master, connections) in netlist.instances.items():
            cell = cells.get(master)
            for pin, bits in connections.items():
                names = [pin] if len(bits) == 1 else [f"{pin}[{len(bits) - 1 - index}]" for index in range(len(bits))]
                for pin_name, bit in zip(names, bits):
                    net = self.find(bit)
                    self.pins[(name, pin_name)] = net
                    if cell is not None:
                        direction = cell.pin_direction(pin_name)
                        if direction is None and "[" in pin_name:
                            bus = cell.buses.get(pin_name.split("[")[0])
                            direction = {"input": "input", "output": "output", "inout": "output"}.get(bus)
                    elif master in black_boxes:
                        direction = black_boxes[master].get(pin_name, "output")
                    elif any(re.fullmatch(pattern.replace("*", ".*"), master) for pattern in passive):
                        direction = "passive"
                    else:
                        direction = None
                    if direction == "output":
                        self.add_driver(net, ("pin", name, pin_name))
                    elif direction in ("input", "passive"):
                        self.loads.setdefault(net, []).append(("pin", name, pin_name))
                    else:
                        self.unknown.setdefault(net, []).append((name, master, pin_name))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second.startswith("1'b"):
                first, second = second, first
            self.parent[second] = first

    def add_driver(self, net, driver):
        self.drivers.setdefault(net, []).append(driver)


def constants(graph, held):
    """Propagate tie cells and the held ports through the logic."""
    values = {}
    origin = {}
    pending = []

    def set_value(net, value, source):
        if net in values:
            return
        values[net] = value
        origin[net] = source
        pending.append(net)

    for net in list(graph.drivers) + list(graph.loads):
        if net.startswith("1'b"):
            set_value(net, int(net[-1]), "tie")
    for port, value in held.items():
        if port not in graph.netlist.ports:
            stop(f"no port {port} to hold at {value}")
        set_value(graph.find(port), value, "mode")
    for name, (master, connections) in graph.netlist.instances.items():
        cell = graph.cells.get(master)
        if cell is None or cell.kind != "logic":
            continue
        for pin, function in cell.outputs.items():
            if function is not None and not function.inputs:
                set_value(graph.pins.get((name, pin)), function.evaluate({}), "tie")
    while pending:
        net = pending.pop()
        for load in graph.loads.get(net, []):
            if load[0] != "pin":
                continue
            name = load[1]
            master, _ = graph.netlist.instances[name]
            cell = graph.cells.get(master)
            if cell is None or cell.kind != "logic":
                continue
            inputs = {pin: values.get(graph.pins.get((name, pin))) for pin in cell.inputs}
            sources = {origin.get(graph.pins.get((name, pin))) for pin in cell.inputs} - {None}
            for pin, function in cell.outputs.items():
                if function is None:
                    continue
                result = function.evaluate(inputs)
                output = graph.pins.get((name, pin))
                if result is not None and output is not None:
                    set_value(output, result, "mode" if "mode" in sources else "tie")
    return values, origin


class Tracer:
    """Follow a pin back to its source through cells that only pass it on."""

    def __init__(self, graph, values, origin):
        self.graph = graph
        self.values = values
        self.origin = origin
        self.memo = {}
        self.reductions = {}
        self.used = {}

    def reduce(self, cell, output, inputs):
        """The one input that an output follows, and whether it inverts."""
        function = cell.outputs[output]
        free = [pin for pin in function.inputs if inputs.get(pin) is None]
        key = (cell.name, output, tuple(sorted((pin, inputs.get(pin)) for pin in function.inputs)))
        if key in self.reductions:
            return self.reductions[key]
        follows = None
        matters = []
        for pin in free:
            others = [other for other in free if other != pin]
            for assignment in itertools.product((0, 1), repeat=len(others)):
                values = dict(inputs, **dict(zip(others, assignment)))
                if function.evaluate(dict(values, **{pin: 0})) != function.evaluate(dict(values, **{pin: 1})):
                    matters.append(pin)
                    break
        if len(matters) == 1:
            pin = matters[0]
            others = [other for other in free if other != pin]
            results = set()
            for assignment in itertools.product((0, 1), repeat=len(others)):
                values = dict(inputs, **dict(zip(others, assignment)))
                results.add((function.evaluate(dict(values, **{pin: 0})), function.evaluate(dict(values, **{pin: 1}))))
            if results == {(0, 1)}:
                follows = (pin, False)
            elif results == {(1, 0)}:
                follows = (pin, True)
        self.reductions[key] = (follows, matters)
        return follows, matters

    def trace(self, net):
        """(port or None, inverted, cells passed, failure or None)."""
        if net in self.memo:
            return self.memo[net]
        self.memo[net] = (None, False, (), "in a combinational loop")
        self.memo[net] = result = self.trace_driver(net)
        return result

    def trace_driver(self, net):
        graph = self.graph
        if net in self.values:
            source = "tie cells" if self.origin[net] == "tie" else "the held test pins"
            return None, False, (), f"constant {self.values[net]} from {source}"
        if net in graph.unknown:
            name, master, pin = graph.unknown[net][0]
            return None, False, (), f"net {net} meets {name}/{pin} of {master}, which has no Liberty and is no black box"
        drivers = graph.drivers.get(net, [])
        if not drivers:
            return None, False, (), f"net {net} has no driver"
        if len(drivers) > 1:
            return None, False, (), f"net {net} has {len(drivers)} drivers"
        driver = drivers[0]
        if driver[0] == "port":
            return driver[1], False, (), None
        _, name, pin = driver
        master, _ = graph.netlist.instances[name]
        cell = graph.cells.get(master)
        if cell is None:
            return None, False, (), f"driven by {name}/{pin} of black box {master}"
        if cell.kind == "clock gate":
            if pin != cell.gate_output:
                return None, False, (), f"driven by {name}/{pin} of clock gate {master}, not its clock output"
            return self.step(name, master, cell.gate_clock, False, "clock gate")
        if cell.kind in ("register", "latch", "state"):
            return None, False, (), f"driven by {cell.kind} {name} ({master})"
        function = cell.outputs.get(pin)
        if function is None:
            return None, False, (), f"driven by {name}/{pin} of {master}, whose output has no function"
        inputs = {input_pin: self.values.get(graph.pins.get((name, input_pin))) for input_pin in function.inputs}
        follows, matters = self.reduce(cell, pin, inputs)
        if follows is None:
            if not matters:
                return None, False, (), f"driven by {name} ({master}), which follows none of its inputs"
            return None, False, (), f"driven by {name} ({master}), which {len(matters)} inputs ({', '.join(matters)}) still steer"
        input_pin, inverted = follows
        held = [other for other in function.inputs if inputs.get(other) is not None]
        if not held:
            kind = "inverter" if inverted else "buffer"
        elif any(self.origin.get(graph.pins.get((name, other))) == "mode" for other in held):
            kind = "test-mode gate"
        else:
            kind = "tied gate"
        return self.step(name, master, input_pin, inverted, kind)

    def step(self, name, master, input_pin, inverted, kind):
        net = self.graph.pins.get((name, input_pin))
        if net is None:
            return None, False, (), f"{name}/{input_pin} ({master}) is not connected"
        port, parity, passed, failure = self.trace(net)
        self.used.setdefault(kind, set()).add(master)
        return port, parity != inverted, passed + ((kind, name),), failure


def check(netlist, cells, args):
    roles = {}
    for item in args.black_box:
        master, _, pins = item.partition(":")
        roles[master] = dict(pin.split("=") for pin in pins.split(",") if pin)
        unknown_roles = set(roles[master].values()) - {"clock", "reset", "mode"}
        if unknown_roles:
            stop(f"unknown roles {', '.join(sorted(unknown_roles))} in --black-box {item}")
    black_boxes = {master: {pin: "input" for pin in pins} for master, pins in roles.items()}
    graph = Graph(netlist, cells, black_boxes, args.passive)
    instances = netlist.instances
    say(f"{netlist.top}: {len(instances)} instances, {len(netlist.ports)} port bits, {len(graph.drivers)} driven nets")

    # hold the test pins
    held = {args.test_mode: 1}
    if args.scan_en != "free":
        held[args.scan_en_port] = int(args.scan_en)
    values, origin = constants(graph, held)
    say(f"holding {', '.join(f'{port}={value}' for port, value in held.items())}"
        f"{'' if args.scan_en != 'free' else f', {args.scan_en_port} free'}: {len(values)} nets constant")

    # Skip cells without a connection, such as I/O fillers and corners. Any
    # other cell without Liberty must be a black box or passive.
    physical = sorted({master for master, connections in instances.values() if master not in cells and not connections})
    if physical:
        say(f"{sum(1 for master, _ in instances.values() if master in physical)} instances without connections"
            f" left out: {', '.join(physical)}")
    unknown = sorted({master for master, connections in instances.values() if master not in cells and connections
                      and master not in black_boxes
                      and not any(re.fullmatch(pattern.replace("*", ".*"), master) for pattern in args.passive)})

    # list the clock and reset pins
    for master in unknown:
        count = sum(1 for other, _ in instances.values() if other == master)
        say(f"{count} instances of {master}, which has no Liberty, is no black box and is not passive")
    clock_pins = []
    reset_pins = []
    mode_pins = []
    counts = {}
    for name, (master, connections) in instances.items():
        cell = cells.get(master)
        if master in black_boxes:
            for pin, role in roles[master].items():
                if (name, pin) not in graph.pins:
                    stop(f"black box {name} has no pin {pin}")
                {"clock": clock_pins, "reset": reset_pins, "mode": mode_pins}[role].append((name, pin, master, 0))
            counts["black box"] = counts.get("black box", 0) + 1
            continue
        if cell is None:
            continue
        if cell.clocks and cell.kind in ("register", "latch", "macro", "logic"):
            counts[cell.kind] = counts.get(cell.kind, 0) + 1
            for pin in sorted(cell.clocks):
                if (name, pin) in graph.pins:
                    clock_pins.append((name, pin, master, None))
                elif cell.kind in ("register", "latch"):
                    stop(f"{name} ({master}) has no connection on its clock pin {pin}")
            for pin, level in sorted(cell.resets.items()):
                if (name, pin) not in graph.pins:
                    stop(f"{name} ({master}) has no connection on its reset pin {pin}")
                reset_pins.append((name, pin, master, level))
        elif cell.kind == "state":
            stop(f"{name} ({master}) holds state that is neither a register, a latch nor a clock gate")
    plural = {"register": "registers", "latch": "latches", "macro": "macros", "black box": "black boxes", "logic": "clocked cells"}
    say("clocked elements: " + ", ".join(f"{count} {plural[kind]}" for kind, count in sorted(counts.items())))
    say(f"tracing {len(clock_pins)} clock pins to {args.clock}, {len(reset_pins)} reset pins to {args.reset}"
        + (f", {len(mode_pins)} test-mode pins to {args.test_mode}" if mode_pins else ""))

    tracer = Tracer(graph, values, origin)
    failures = []

    # clock pins
    inverted_clocks = 0
    for name, pin, master, _ in clock_pins:
        net = graph.pins[(name, pin)]
        port, inverted, passed, failure = tracer.trace(net)
        if failure is None and port != args.clock:
            failure = f"reached from port {port}"
        if failure:
            failures.append(f"clock {name}/{pin} ({master}): {failure}")
        elif inverted:
            inverted_clocks += 1
    say(f"clock pins: {len(clock_pins) - sum(1 for item in failures if item.startswith('clock'))} from {args.clock}, "
        f"{inverted_clocks} of them on the inverted clock")

    # reset pins
    tied = 0
    traced = 0
    for name, pin, master, level in reset_pins:
        net = graph.pins[(name, pin)]
        if net in values and origin[net] == "tie":
            if values[net] == level:
                failures.append(f"reset {name}/{pin} ({master}): tied to its asserting level {level}")
            else:
                tied += 1
            continue
        port, inverted, passed, failure = tracer.trace(net)
        if failure is None and port != args.reset:
            failure = f"reached from port {port}"
        if failure is None and (1 if not inverted else 0) == level:
            failure = f"asserted while {args.reset} is high ({'inverted' if inverted else 'not inverted'} from {args.reset})"
        if failure:
            failures.append(f"reset {name}/{pin} ({master}): {failure}")
        else:
            traced += 1
    say(f"reset pins: {traced} from {args.reset}, {tied} tied inactive")

    # test-mode pins of black boxes
    for name, pin, master, _ in mode_pins:
        net = graph.pins[(name, pin)]
        port, inverted, passed, failure = Tracer(graph, {}, {}).trace(net)
        if failure is None and (port != args.test_mode or inverted):
            failure = f"reached from port {port}{' inverted' if inverted else ''}"
        if failure:
            failures.append(f"test mode {name}/{pin} ({master}): {failure}")
    if mode_pins:
        say(f"test-mode pins: {len(mode_pins) - sum(1 for item in failures if item.startswith('test mode'))} from {args.test_mode}")

    for kind, masters in sorted(tracer.used.items()):
        say(f"passed through {kind}s: {', '.join(sorted(masters))}")
    if unknown:
        failures.append(f"{len(unknown)} cell types with no Liberty: {', '.join(unknown)}")
    return failures


def break_reset(path, netlist, cells, work):
    """Put one register's reset pin on another register's output."""
    registers = [(name, master) for name, (master, _) in netlist.instances.items()
                 if master in cells and cells[master].kind == "register" and cells[master].resets]
    if len(registers) < 2:
        stop("no two registers with a reset pin to break")
    aggressor = next((item for item in registers if "frame_armed" in item[0]), registers[0])
    victim = next((item for item in registers if "u_spi_slave.u_frame" in item[0] and item != aggressor), None)
    victim = victim or next(item for item in registers if item != aggressor)
    aggressor_cell = cells[aggressor[1]]
    output = next(pin for pin, function in aggressor_cell.outputs.items() if function is not None)
    target = netlist.instances[aggressor[0]][1][output][0]
    pin = sorted(cells[victim[1]].resets)[0]
    text = Path(path).read_text()
    escaped = "\\" + victim[0] + " " if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", victim[0]) else victim[0]
    start = text.find(f" {escaped} (")
    if start < 0:
        stop(f"cannot find {victim[0]} in {path} to break")
    end = text.find(";", start)
    block = text[start:end]
    written = "\\" + target + " " if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", target) else target
    changed, count = re.subn(r"\.%s\((?:\\\S+ |[^()]*)\)" % re.escape(pin), lambda _: f".{pin}({written})", block, count=1)
    if count != 1:
        stop(f"cannot find {victim[0]}/{pin} in {path} to break")
    work.mkdir(parents=True, exist_ok=True)
    bad = work / "break_reset.v"
    bad.write_text(text[:start] + changed + text[end:])
    say(f"break: {victim[0]}/{pin} now on {target}, the output of register {aggressor[0]}; netlist {bad}")
    return bad


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--reset", default="rst_n")
    parser.add_argument("--test-mode", default="test_mode")
    parser.add_argument("--scan-en-port", default="scan_en")
    parser.add_argument("--scan-en", choices=["0", "free"], default="free")
    parser.add_argument("--black-box", action="append", default=[],
                        help="MODULE:PIN=ROLE,... with ROLE clock, reset or mode; other pins are taken as outputs")
    parser.add_argument("--passive", action="append", default=[], help="cells with no signal function, such as bond pads")
    parser.add_argument("--break", dest="fault", choices=["reset"])
    parser.add_argument("--work", default="build/own/test-mode-check")
    args = parser.parse_args()

    for path in [args.netlist] + args.liberty:
        if not Path(path).is_file():
            stop(f"no file {path}")
    try:
        cells = read_cells(args.liberty)
        netlist = parse_verilog(args.netlist, args.top)
        say(f"read {args.netlist}, module {args.top}")
        if args.fault == "reset":
            bad = break_reset(args.netlist, netlist, cells, Path(args.work))
            netlist = parse_verilog(bad, args.top)
        failures = check(netlist, cells, args)
    except (ValueError, IndexError, KeyError) as error:
        stop(f"unread input: {error}")

    for failure in failures:
        say(f"  {failure}")
    if failures:
        stop(f"{args.top}: {len(failures)} pins not reached as test mode needs, in {args.netlist}")
    say(f"PASS {args.top}, {args.netlist}")


if __name__ == "__main__":
    main()
