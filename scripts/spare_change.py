#!/usr/bin/env python3
"""Spare-cell change of release 1.3"""

import argparse
import math
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_cones import KIT_LIBS, MappingError, Netlist, python_expression, read_liberty, odb_name, tcl_word  # noqa: E402

PATTERNS = 4096
EXACT_LEAVES = 20
MASK = (1 << PATTERNS) - 1
REGISTER_ADDRESSES = (0x0, 0x1, 0x2, 0x3, 0x4, 0x5, 0x6, 0x7, 0x8, 0x10, 0x100, 0x4000)
SPARE_CLUSTERS = ("spare_regs_", "spare_spi_")
# registers of the slow reads, whose paths into the read word are its longest
SLOW_READ = re.compile(r"^u_regs\.(setup_read_wait|buffer_read_pipe)")
INJECTION_DEPTH = 3
INTERCHANGEABLE = {"sg13g2_inv_1": ("sg13g2_inv_1", "sg13g2_inv_2")}
TIE_NET = re.compile(r"^spare_\w+_low(_\d+)?$")


def say(message):
    print(f"spare_change: {message}", flush=True)


# simulation of the routed netlist

class Simulation:
    """Bit-parallel values of every net, from random register and port values."""

    def __init__(self, netlist, seed):
        self.netlist = netlist
        self.values = {"$const0": 0, "$const1": MASK}
        self.functions = {}
        generator = random.Random(seed)

        # give register outputs, macro outputs and ports random values
        sources = set(netlist.inputs)
        order = []
        waiting = {}
        for instance, cell_name in netlist.cells.items():
            cell = netlist.cell_of(instance)
            if cell.kind in ("state", "passive"):
                for pin, net in netlist.pins[instance].items():
                    if pin.split("[")[0] in cell.outputs:
                        sources.add(net)
                continue
            waiting[instance] = 0
        for net in sorted(sources):
            self.values[net] = generator.getrandbits(PATTERNS)
        self.bias_address(generator)

        # evaluate the gates in order of their inputs
        ready = []
        users = {}
        for instance in waiting:
            cell = netlist.cell_of(instance)
            count = 0
            for pin in cell.inputs:
                net = netlist.pins[instance].get(pin)
                if net is None or net in self.values:
                    continue
                count += 1
                users.setdefault(net, []).append(instance)
            waiting[instance] = count
            if count == 0:
                ready.append(instance)
        while ready:
            instance = ready.pop()
            order.append(instance)
            for net in self.evaluate(instance):
                for user in users.get(net, ()):
                    waiting[user] -= 1
                    if waiting[user] == 0:
                        ready.append(user)
        unevaluated = len(waiting) - len(order)
        if unevaluated:
            raise MappingError(f"{unevaluated} gates lie on combinational loops or undriven nets")

    def bias_address(self, generator):
        """Make three quarters of the patterns address a register of the block."""
        bits = [f"u_spi_slave.u_bus.bus_addr[{bit}]" for bit in range(15)]
        if any(self.netlist.driver.get(bit) is None for bit in bits):
            raise MappingError("the bus address registers are not in the netlist")
        nets = [self.netlist.pins[self.netlist.driver[bit][0]]["Q"] for bit in bits]
        words = [generator.getrandbits(15) for _ in range(PATTERNS)]
        for index in range(PATTERNS):
            if index % 4:
                words[index] = generator.choice(REGISTER_ADDRESSES)
        for bit, net in enumerate(nets):
            self.values[net] = sum(((word >> bit) & 1) << index for index, word in enumerate(words))

    def function(self, cell, pin):
        key = (cell.name, pin)
        if key not in self.functions:
            expression = python_expression(cell.functions[pin])
            self.functions[key] = eval(f"lambda {', '.join(cell.inputs)}: ({expression}) & {MASK}", {"__builtins__": {}})
        return self.functions[key]

    def evaluate(self, instance):
        netlist = self.netlist
        cell = netlist.cell_of(instance)
        pins = netlist.pins[instance]
        if cell.name == "$assign":
            arguments = {"A": self.values.get(pins.get("A"), 0)}
        else:
            arguments = {pin: self.values.get(pins.get(pin), 0) for pin in cell.inputs}
        written = []
        for pin in cell.outputs:
            net = pins.get(pin)
            if net is None:
                continue
            if cell.name == "$assign":
                self.values[net] = arguments["A"]
            else:
                self.values[net] = self.function(cell, pin)(**arguments)
            written.append(net)
        return written

    def register(self, name):
        instance = self.netlist.state_of.get(name)
        if instance is None:
            raise MappingError(f"no register {name} in the netlist")
        return self.values[self.netlist.pins[instance]["Q"]]


def address_equals(simulation, value):
    word = MASK
    for bit in range(15):
        register = simulation.register(f"u_spi_slave.u_bus.bus_addr[{bit}]")
        word &= register if (value >> bit) & 1 else ~register & MASK
    return word


# placement

def read_placement(path):
    places = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                places[name] = (match.group(2), int(match.group(3)), int(match.group(4)))
    return places


# the change

class Change:
    def __init__(self, netlist, simulation, places, nets_out):
        self.netlist = netlist
        self.simulation = simulation
        self.places = places
        self.gates = []
        self.found = {}
        self.lines = []
        self.report = []
        self.nets_out = nets_out
        self.pin_edits = []
        self.reserved = {}
        self.free = {}
        for instance, cell in netlist.cells.items():
            if instance.startswith(SPARE_CLUSTERS) and "_flop_" not in instance and "_tie" not in instance:
                inputs = netlist.cell_of(instance).inputs
                if all(TIE_NET.match(netlist.pins[instance].get(pin, "")) for pin in inputs):
                    self.free.setdefault(cell, []).append(instance)
        for cell in self.free:
            self.free[cell].sort()

    def place(self, instance):
        if instance not in self.places:
            raise MappingError(f"{instance} is not placed in the DEF")
        return self.places[instance][1:]

    def driver_place(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None or driver[0] is None:
            raise MappingError(f"net {net} has no driving cell")
        return self.place(driver[0])

    def support(self, net):
        """Registers, macros and ports whose values a net's cone reads."""
        leaves = set()
        seen = {net}
        stack = [net]
        while stack:
            current = stack.pop()
            driver = self.netlist.driver.get(current)
            if driver is None or driver[0] is None or self.netlist.cell_of(driver[0]).kind in ("state", "passive"):
                leaves.add(current)
                continue
            instance = driver[0]
            for pin in self.netlist.cell_of(instance).inputs:
                source = self.netlist.pins[instance].get(pin)
                if source is not None and source not in seen:
                    seen.add(source)
                    stack.append(source)
        return leaves

    def exact(self, net, function, registers):
        """Prove a net equal to a function of registers, or its complement, over every value of its leaves."""
        leaves = sorted(self.support(net) | {self.netlist.pins[self.netlist.state_of[name]]["Q"] for name in registers})
        if len(leaves) > EXACT_LEAVES:
            return None
        width = 1 << len(leaves)
        mask = (1 << width) - 1
        values = {}
        for index, leaf in enumerate(leaves):
            block = 1 << index
            word = ((1 << block) - 1) << block
            length = 2 * block
            while length < width:
                word |= word << length
                length *= 2
            values[leaf] = word & mask

        def value(current):
            if current in values:
                return values[current]
            if current.startswith("$const"):
                return mask if current == "$const1" else 0
            instance, pin = self.netlist.driver[current]
            cell = self.netlist.cell_of(instance)
            arguments = {name: value(self.netlist.pins[instance][name]) for name in cell.inputs}
            if cell.name == "$assign":
                result = arguments["A"]
            else:
                expression = python_expression(cell.functions[pin])
                result = eval(f"lambda {', '.join(cell.inputs)}: ({expression}) & MASK", {"__builtins__": {}, "MASK": mask})(**arguments)
            values[current] = result
            return result

        got = value(net)
        want = function(lambda name: values[self.netlist.pins[self.netlist.state_of[name]]["Q"]], mask)
        if got == want:
            return False
        if got == (~want & mask):
            return True
        return None

    def find(self, role, values, near, exact=None):
        """Take the net nearest to a point that carries a function or its complement."""
        simulation = self.simulation
        matches = []
        for net, value in simulation.values.items():
            if net.startswith("$") or self.netlist.driver.get(net) is None:
                continue
            if value == values:
                matches.append((net, False))
            elif value == (~values & MASK):
                matches.append((net, True))
        matches.sort(key=lambda match: (math.dist(self.driver_place(match[0]), near), match[1], match[0]))
        for net, inverted in matches:
            if exact is not None:
                proved = self.exact(net, *exact)
                if proved is None or proved != inverted:
                    say(f"{role}: {net} matches on {PATTERNS} patterns but is not the function over all its leaves")
                    continue
            self.found[role] = (net, inverted)
            proof = " over every value of its leaves" if exact is not None else f" on {PATTERNS} patterns"
            say(f"{role}: {len(matches)} nets carry it or its complement{proof}; took {net}{' (inverted)' if inverted else ''}")
            return net, inverted
        return None

    def take(self, cell, near):
        choices = INTERCHANGEABLE.get(cell, (cell,))
        spares = [name for choice in choices for name in self.free.get(choice, [])]
        if not spares:
            raise MappingError(f"no free spare {cell} is left in the clusters of u_regs and u_spi_slave")
        best = min(spares, key=lambda name: (math.dist(self.place(name), near), name))
        self.free[self.netlist.cells[best]].remove(best)
        return best

    def rewire(self, instance, pin, net):
        self.netlist.connect(instance, pin, net)
        self.pin_edits.append((instance, pin, net))

    def injection(self, flop, values, want):
        """The input pin nearest a register's D whose forcing by a select gives the wanted next state.

        The pin's net must not read the slow reads, so that the spare mux
        stays off the register's longest paths. values maps a forced value
        (0 or 1) to the select under which it is forced; want is the next
        state wanted for each value."""
        netlist = self.netlist
        simulation = self.simulation
        d_net = netlist.pins[flop]["D"]
        pins = []
        depth = {d_net: 0}
        frontier = [d_net]
        for level in range(1, INJECTION_DEPTH + 1):
            following = []
            for net in frontier:
                driver = netlist.driver.get(net)
                if driver is None or driver[0] is None or netlist.cell_of(driver[0]).kind in ("state", "passive"):
                    continue
                instance = driver[0]
                for pin in netlist.cell_of(instance).inputs:
                    source = netlist.pins[instance].get(pin)
                    if source is None or source.startswith("$"):
                        continue
                    pins.append((level, instance, pin, source))
                    if source not in depth:
                        depth[source] = level
                        following.append(source)
            frontier = following
        for level, instance, pin, source in pins:
            slow = [leaf for leaf in self.support(source)
                    if netlist.driver.get(leaf) and netlist.driver[leaf][0] and SLOW_READ.match(netlist.driver[leaf][0])]
            if slow:
                continue
            for forced, select in values.items():
                override = (instance, pin, select, MASK if forced else 0)
                if self.evaluate_with(d_net, override) == want[forced]:
                    return instance, pin, source, forced
        return None

    def evaluate_with(self, net, override, memo=None):
        """A net's value with one input pin forced under a select, the rest as simulated."""
        memo = {} if memo is None else memo
        if net in memo:
            return memo[net]
        netlist = self.netlist
        driver = netlist.driver.get(net)
        if driver is None or driver[0] is None or netlist.cell_of(driver[0]).kind in ("state", "passive"):
            return self.simulation.values.get(net, 0)
        instance, pin = driver
        cell = netlist.cell_of(instance)
        arguments = {}
        for name in cell.inputs:
            source = netlist.pins[instance].get(name)
            value = self.evaluate_with(source, override, memo) if source and not source.startswith("$") else self.simulation.values.get(source, 0)
            if (instance, name) == override[:2]:
                select, forced = override[2], override[3]
                value = (value & ~select & MASK) | (forced & select)
            arguments[name] = value
        if cell.name == "$assign":
            result = arguments["A"]
        else:
            result = self.simulation.function(cell, pin)(**arguments)
        memo[net] = result
        return result

    def reserve(self, role, cell, near):
        """Take a spare for a role ahead of the others, where its delay counts most."""
        self.reserved[role] = self.take(cell, near)

    def gate(self, role, cell, inputs, output, near):
        """Rewire one spare gate: inputs maps pins to nets, None keeps the tie."""
        instance = self.reserved.pop(role) if role in self.reserved else self.take(cell, near)
        self.gates.append((role, instance, cell, inputs, output))
        for pin, net in inputs.items():
            if net is not None:
                self.netlist.connect(instance, pin, net)
        self.netlist.connect(instance, self.netlist.cell_of(instance).outputs[0], output)
        self.simulation.evaluate(instance)
        return instance


def main():
    parser = argparse.ArgumentParser(description="Map the change of release 1.3 onto the spare cells of the routed core of release 1.2.")
    parser.add_argument("netlist", help="routed netlist of release 1.2")
    parser.add_argument("def_file", help="routed DEF of release 1.2")
    parser.add_argument("-o", "--output", required=True, help="odb Tcl edit to write")
    parser.add_argument("--table", required=True, help="tab-separated list of the spares used and left")
    parser.add_argument("--netlist-out", help="the changed netlist, for the own equivalence of the edit")
    parser.add_argument("--seed", type=int, default=13)
    arguments = parser.parse_args()

    try:
        libraries = [os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), lib) for lib in KIT_LIBS]
        library = read_liberty(libraries)
        netlist = Netlist(arguments.netlist, library, "routed")
        say(f"{arguments.netlist}: {len(netlist.cells)} cells, {len(netlist.state_of)} registers and macros")
        places = read_placement(arguments.def_file)
        simulation = Simulation(netlist, arguments.seed)
        say(f"{len(simulation.values)} nets simulated on {PATTERNS} patterns")
        change = Change(netlist, simulation, places, arguments.netlist_out)
        apply_change(change)
    except MappingError as error:
        say(f"ERROR {error}")
        return 1

    write_tcl(arguments.output, change, arguments)
    write_table(arguments.table, change)
    say(f"wrote {arguments.output} and {arguments.table}")
    return 0


def apply_change(change):
    netlist = change.netlist
    simulation = change.simulation
    registers = ("u_regs.irq", "u_regs.bus_rdata[0]", "u_regs.bus_rdata[1]", "u_regs.bus_rdata[5]", "u_regs.bus_rdata[6]")
    for name in registers:
        if name not in netlist.state_of:
            raise MappingError(f"no register {name} in the netlist")
    centre = change.place(netlist.state_of["u_regs.irq"])

    # find the existing nets that the change reads
    request = simulation.register("u_spi_slave.u_bus.bus_req")
    write = simulation.register("u_spi_slave.u_bus.bus_write")
    targets = {
        "write IRQ_ENABLE": request & write & address_equals(simulation, 0x3),
        "write IRQ_STATUS": request & write & address_equals(simulation, 0x4),
        "write data bit 5": simulation.register("u_spi_slave.u_bus.bus_wdata[5]"),
        "bus request": request,
        "address ID": address_equals(simulation, 0x0),
        "address IRQ_ENABLE": address_equals(simulation, 0x3),
        "address IRQ_STATUS": address_equals(simulation, 0x4),
    }
    def address(value):
        def function(register, mask):
            word = mask
            for bit in range(15):
                source = register(f"u_spi_slave.u_bus.bus_addr[{bit}]")
                word &= source if (value >> bit) & 1 else ~source & mask
            return word
        return function

    bus = ["u_spi_slave.u_bus.bus_req", "u_spi_slave.u_bus.bus_write"]
    addresses = [f"u_spi_slave.u_bus.bus_addr[{bit}]" for bit in range(15)]
    exact = {
        "write IRQ_ENABLE": (lambda register, mask: register(bus[0]) & register(bus[1]) & address(0x3)(register, mask), bus + addresses),
        "write IRQ_STATUS": (lambda register, mask: register(bus[0]) & register(bus[1]) & address(0x4)(register, mask), bus + addresses),
        "write data bit 5": (lambda register, mask: register("u_spi_slave.u_bus.bus_wdata[5]"), ["u_spi_slave.u_bus.bus_wdata[5]"]),
        "bus request": (lambda register, mask: register(bus[0]), bus[:1]),
        "address ID": (address(0x0), addresses),
        "address IRQ_ENABLE": (address(0x3), addresses),
        "address IRQ_STATUS": (address(0x4), addresses),
    }
    nets = {}
    for role, values in targets.items():
        match = change.find(role, values, centre, exact[role])
        if match is None:
            raise MappingError(f"no net carries '{role}'; the change would need more gates than this mapping has")
        nets[role] = match
    overflow = []
    for band in range(3):
        instance = netlist.state_of.get(f"g_band[{band}].u_fifo.u_overflow_sync.q")
        if instance is None:
            raise MappingError(f"no overflow synchronizer in band {band}")
        overflow.append(netlist.pins[instance]["Q"])

    # The read word's muxes sit on its slowest paths, so they take the spare
    # muxes nearest their registers before any other role takes one.
    for bit in (6, 5, 1, 0):
        role = "bit 5 of the read word" if bit == 5 else f"bit {bit} of the read word with the new ID"
        change.reserve(role, "sg13g2_mux2_1", change.place(netlist.state_of[f"u_regs.bus_rdata[{bit}]"]))

    # the two spare flip-flops become the enable and the acknowledge
    enable_flop = "spare_regs_flop_0"
    ack_flop = "spare_spi_flop_0"
    for flop in (enable_flop, ack_flop):
        if flop not in netlist.cells:
            raise MappingError(f"no spare flip-flop {flop}")
    new_nets = []

    def new_net(name):
        net = f"eco13_{name}"
        if net in netlist.driver or net in netlist.loads:
            raise MappingError(f"net {net} exists already")
        new_nets.append(net)
        return net

    def plain(role, near):
        """Net of a role in true polarity, inverting with a spare where it is found inverted."""
        net, inverted = nets[role]
        if not inverted:
            return net
        name = new_net(re.sub(r"\W+", "_", role.lower()))
        change.gate(f"{role}, true polarity", "sg13g2_inv_1", {"A": net}, name, near)
        nets[role] = (name, False)
        return name

    enable = new_net("sample_drop_enable")
    ack = new_net("sample_drop_ack")
    change.rewire(enable_flop, "Q", enable)
    change.rewire(ack_flop, "Q", ack)
    generator = random.Random(7)
    simulation.values[enable] = generator.getrandbits(PATTERNS)
    simulation.values[ack] = generator.getrandbits(PATTERNS)
    enable_place = change.place(enable_flop)
    ack_place = change.place(ack_flop)

    # drop: OR of the three overflow bits, kept inverted
    either = new_net("overflow_l1_l2_n")
    change.gate("NOR of the L1 and L2 overflow bits", "sg13g2_nor2_1", {"A": overflow[0], "B": overflow[1]}, either, centre)
    either_true = new_net("overflow_l1_l2")
    change.gate("OR of the L1 and L2 overflow bits", "sg13g2_inv_1", {"A": either}, either_true, centre)
    drop_n = new_net("sample_drop_n")
    change.gate("no overflow bit set", "sg13g2_nor2_1", {"A": either_true, "B": overflow[2]}, drop_n, centre)

    # status bit 5: a drop not yet acknowledged
    status = new_net("sample_drop_status")
    change.gate("IRQ_STATUS bit 5", "sg13g2_nor2_1", {"A": drop_n, "B": ack}, status, centre)

    # acknowledge: ack <= drop & (ack | write 1 to IRQ_STATUS bit 5)
    status_write = plain("write IRQ_STATUS", ack_place)
    data5 = plain("write data bit 5", centre)
    clear_n = new_net("sample_drop_clear_n")
    change.gate("no acknowledge written", "sg13g2_nand2_1", {"A": status_write, "B": data5}, clear_n, ack_place)
    hold_n = new_net("sample_drop_hold_n")
    change.gate("neither acknowledged nor acknowledging", "sg13g2_mux2_1", {"A0": clear_n, "A1": None, "S": ack}, hold_n, ack_place)
    ack_next = new_net("sample_drop_ack_next")
    change.gate("next acknowledge", "sg13g2_nor2_1", {"A": drop_n, "B": hold_n}, ack_next, ack_place)
    change.rewire(ack_flop, "D", ack_next)

    # enable: loaded with write data bit 5 on a write to IRQ_ENABLE
    enable_write = plain("write IRQ_ENABLE", enable_place)
    enable_next = new_net("sample_drop_enable_next")
    change.gate("next enable", "sg13g2_mux2_1", {"A0": enable, "A1": data5, "S": enable_write}, enable_next, enable_place)
    change.rewire(enable_flop, "D", enable_next)

    # irq: the third input of its NAND of the sources also takes bit 5
    irq = netlist.state_of["u_regs.irq"]
    irq_d = netlist.pins[irq]["D"]
    driver, _ = netlist.driver[irq_d]
    if netlist.cells[driver] != "sg13g2_nand3_1":
        raise MappingError(f"irq's next state comes from {netlist.cells[driver]}, not the NAND of its sources")
    source_c = netlist.pins[driver]["C"]
    check = simulation.values[source_c] ^ (~(simulation.register("u_regs.irq_status[4]") & simulation.register("u_regs.irq_enable[4]")) & MASK)
    if check:
        raise MappingError("the third input of irq's NAND is not source 4")
    term_n = new_net("sample_drop_irq_n")
    change.gate("bit 5 not raising irq", "sg13g2_nand2_1", {"A": status, "B": enable}, term_n, centre)
    source_c_new = new_net("irq_sources_4_5_n")
    change.gate("sources 4 and 5 not raising irq", "sg13g2_mux2_1", {"A0": None, "A1": source_c, "S": term_n}, source_c_new,
                change.place(driver))
    change.rewire(driver, "C", source_c_new)

    # read data: a request to ID, IRQ_ENABLE or IRQ_STATUS loads the read word
    request_net = plain("bus request", centre)

    def access(role, address_role):
        address = plain(address_role, centre)
        access_n = new_net(re.sub(r"\W+", "_", role.lower()) + "_n")
        change.gate(f"no {role}", "sg13g2_nand2_1", {"A": request_net, "B": address}, access_n, centre)
        access_true = new_net(re.sub(r"\W+", "_", role.lower()))
        change.gate(role, "sg13g2_inv_1", {"A": access_n}, access_true, centre)
        return access_true

    access_id = access("access to ID", "address ID")
    read_enable = access("access to IRQ_ENABLE", "address IRQ_ENABLE")
    read_status = access("access to IRQ_STATUS", "address IRQ_STATUS")
    enable_read_n = new_net("read_enable_5_n")
    change.gate("IRQ_ENABLE bit 5 not read", "sg13g2_nand2_1", {"A": read_enable, "B": enable}, enable_read_n, centre)
    status_read_n = new_net("read_status_5_n")
    change.gate("IRQ_STATUS bit 5 not read", "sg13g2_nand2_1", {"A": read_status, "B": status}, status_read_n, centre)
    read5 = new_net("read_5")
    change.gate("bit 5 read from IRQ_ENABLE or IRQ_STATUS", "sg13g2_nand2_1", {"A": enable_read_n, "B": status_read_n}, read5, centre)
    high = new_net("high")
    change.gate("constant 1 from a tie", "sg13g2_inv_1", {"A": None}, high, centre)

    # Each changed bit of the read word takes a spare mux where its old
    # next state is formed from the register words, off its slow reads.
    values = simulation.values
    access_id_values = request & targets["address ID"]
    read_words = {}
    high_value = MASK

    def read_bit(bit, role, select_net, select_values, select_inverted, wanted):
        flop = netlist.state_of[f"u_regs.bus_rdata[{bit}]"]
        old = values[netlist.pins[flop]["D"]]
        want = {forced: wanted(old) for forced in (0, 1)}
        found = change.injection(flop, {forced: select_values for forced in (0, 1)}, want)
        if found is None:
            raise MappingError(f"no pin of bit {bit}'s next state off its slow reads can take the change")
        instance, pin, source, forced = found
        value = high if forced else None
        inputs = {"A0": value, "A1": source, "S": select_net} if select_inverted else {"A0": source, "A1": value, "S": select_net}
        new = new_net(f"bus_rdata_{bit}_{re.sub(chr(92) + 'W+', '_', pin.lower())}")
        change.gate(role, "sg13g2_mux2_1", inputs, new, change.place(flop))
        change.rewire(instance, pin, new)
        read_words[bit] = (flop, old, instance)
        say(f"bit {bit} of the read word: {instance}/{pin} forced to {forced} under the select")

    set5_n = new_net("read_5_set_n")
    flop5 = netlist.state_of["u_regs.bus_rdata[5]"]
    change.gate("bit 5 of the read word not set", "sg13g2_nor2_1", {"A": read5, "B": access_id}, set5_n, change.place(flop5))
    set5 = ~values[set5_n] & MASK
    read_bit(5, "bit 5 of the read word", set5_n, set5, True, lambda old: old | set5)
    for bit, forced_value in ((0, 0), (1, 1), (6, 1)):
        read_bit(bit, f"bit {bit} of the read word with the new ID", access_id, access_id_values, False,
                 (lambda old, forced_value=forced_value: (old | access_id_values) if forced_value else (old & ~access_id_values & MASK)))

    change.new_nets = new_nets
    change.flops = {enable_flop: ("u_regs.irq_enable[5]", enable_next), ack_flop: ("u_regs.sample_drop_ack", ack_next)}
    say(f"{len(change.gates)} spare gates and 2 spare flip-flops take the change, {len(new_nets)} nets added")

    # compare each changed next state, simulated through the rewired gates, with the change's equations
    values = simulation.values
    old_irq = values[irq_d]
    fresh = (None, None, 0, 0)

    def next_state(flop):
        return change.evaluate_with(netlist.pins[flop]["D"], fresh)

    drop = values[overflow[0]] | values[overflow[1]] | values[overflow[2]]
    status_value = drop & ~values[ack] & MASK
    k0 = request & targets["address ID"]
    expected = {
        "irq next state": (next_state(irq), old_irq | (status_value & values[enable])),
        "acknowledge next state": (next_state(ack_flop), drop & (values[ack] | (targets["write IRQ_STATUS"] & targets["write data bit 5"]))),
        "enable next state": (next_state(enable_flop), (targets["write IRQ_ENABLE"] & targets["write data bit 5"])
                              | (~targets["write IRQ_ENABLE"] & MASK & values[enable])),
        "read word bit 5": (next_state(read_words[5][0]), read_words[5][1] | k0
                            | (request & targets["address IRQ_ENABLE"] & values[enable])
                            | (request & targets["address IRQ_STATUS"] & status_value)),
        "read word bit 0": (next_state(read_words[0][0]), read_words[0][1] & ~k0 & MASK),
        "read word bit 1": (next_state(read_words[1][0]), read_words[1][1] | k0),
        "read word bit 6": (next_state(read_words[6][0]), read_words[6][1] | k0),
    }
    for name, (got, want) in expected.items():
        if got != want:
            raise MappingError(f"the rewired {name} differs from the change's equation on {bin(got ^ want).count('1')} of {PATTERNS} patterns")
        say(f"{name}: equal to the change's equation on {PATTERNS} patterns")


def write_tcl(path, change, arguments):
    netlist = change.netlist
    lines = [
        "# Release 1.3 spare-cell edit",
        f"# Written by scripts/spare_change.py from {arguments.netlist} and {arguments.def_file}.",
        "# Make it again rather than edit it.",
        "",
        "set edit_block [ord::get_db_block]",
        "set edit_changed {}",
        "set edit_kept {}",
        "",
        "proc edit_pin {instance pin net} {",
        "  set inst [$::edit_block findInst $instance]",
        "  if {$inst eq \"NULL\"} { error \"edit: no instance $instance\" }",
        "  if {[$inst isDoNotTouch]} {",
        "    $inst setDoNotTouch 0",
        "    dict set ::edit_kept $instance 1",
        "  }",
        "  set iterm [$inst findITerm $pin]",
        "  set old [$iterm getNet]",
        "  if {$old ne \"NULL\"} {",
        "    dict set ::edit_changed [$old getName] lost",
        "    $iterm disconnect",
        "  }",
        "  set target [$::edit_block findNet $net]",
        "  if {$target eq \"NULL\"} {",
        "    set target [odb::dbNet_create $::edit_block $net]",
        "    dict set ::edit_changed $net added",
        "  } elseif {![dict exists $::edit_changed $net]} {",
        "    dict set ::edit_changed $net gained",
        "  }",
        "  $iterm connect $target",
        "}",
        "",
        "# rewire the spare gates from their ties",
    ]
    for role, instance, cell, inputs, output in change.gates:
        lines.append(f"# {role}")
        for pin, net in inputs.items():
            if net is not None:
                lines.append(f"edit_pin {tcl_word(odb_name(instance))} {pin} {tcl_word(odb_name(net))}")
        lines.append(f"edit_pin {tcl_word(odb_name(instance))} {netlist.cell_of(instance).outputs[0]} {tcl_word(odb_name(output))}")
    lines.append("")
    lines.append("# the spare flip-flops and the registers whose next state changes")
    for instance, pin, net in change.pin_edits:
        lines.append(f"edit_pin {tcl_word(odb_name(instance))} {pin} {tcl_word(odb_name(net))}")
    lines.append("")
    lines.append("# keep the spares from later repairs, as before")
    lines.append("foreach name [dict keys $edit_kept] {")
    lines.append("  [$edit_block findInst $name] setDoNotTouch 1")
    lines.append("}")
    lines.append("")
    lines.append(f"puts \"edit: {len(change.gates)} spare gates and 2 spare flip-flops rewired, [dict size $edit_changed] nets changed\"")
    with open(path + ".new", "w") as handle:
        handle.write("".join(line + "\n" for line in lines))
    os.replace(path + ".new", path)


def write_table(path, change):
    rows = ["role\tinstance\tcell\tcluster"]
    for role, instance, cell, inputs, output in change.gates:
        rows.append(f"{role}\t{instance}\t{change.netlist.cells[instance]}\t{cluster_of(instance)}")
    for instance, (register, _) in sorted(change.flops.items()):
        rows.append(f"register {register}\t{instance}\tsg13g2_dfrbpq_1\t{cluster_of(instance)}")
    for cell, spares in sorted(change.free.items()):
        for instance in spares:
            rows.append(f"left\t{instance}\t{cell}\t{cluster_of(instance)}")
    with open(path, "w") as handle:
        handle.write("".join(row + "\n" for row in rows))
    used = {}
    left = {}
    for row in rows[1:]:
        role, instance, cell, cluster = row.split("\t")
        (left if role == "left" else used).setdefault(cluster, 0)
        if role == "left":
            left[cluster] += 1
        else:
            used[cluster] += 1
    for cluster in sorted(set(used) | set(left)):
        say(f"cluster {cluster}: {used.get(cluster, 0)} spares taken, {left.get(cluster, 0)} gates left")


def cluster_of(instance):
    match = re.match(r"spare_([a-z]+)_(\d+|flop)", instance)
    return f"{match.group(1)}_{match.group(2)}" if match else "-"


if __name__ == "__main__":
    sys.exit(main())
