#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_cones.py
# Changed logic cones of a patched netlist, for the routed database
# ----------------------------------------------------------------------------

import argparse
import collections
import gzip
import random
import re
import sys

CLOCK_PINS = {"CLK", "clk"}
SCAN_PINS = {"SE", "SI"}
REGISTER = re.compile(r"^(DFF|SDF)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|fakeram)")
SYMMETRIC = re.compile(r"^(AND|NAND|OR|NOR|XOR|XNOR|MAJ|FA|HA)\d*$")
PREFIX = "eco_patch_"

NETLIST_TOKEN = re.compile(r"\s*(?:/\*.*?\*/|//[^\n]*\n|\\(\S+)|([\w$']+)|(\S))", re.S)
LIBERTY_TOKEN = re.compile(r"\b(cell|pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)"
                           r"|\b(direction|function)\s*:\s*\"?([^\";]*)\"?\s*;")
CONSTANT = re.compile(r"^1'b([01])$")

# Random values of each leaf, in four blocks: two of even odds, one with a
# one in sixteen bits set and one with one in sixteen clear. The lopsided
# blocks reach the all-zero and all-one cases of wide compares.
BLOCK = 1024
WIDTH = 4 * BLOCK
MASK = (1 << WIDTH) - 1


class EcoError(Exception):
    pass


def function(master):
    """Cell function without drive and threshold, such as AO21 for AO21x2_ASAP7_75t_L."""
    match = re.match(r"^(.*?)x(?:p?\d+)f?_ASAP7_75t_[A-Z]+$", master)
    return match.group(1) if match else master


def register_key(name):
    """Register name of the RTL, without the suffix that synthesis adds."""
    return name.split("$_")[0]


def local_name(name):
    return re.sub(r"\W+", "_", name).strip("_")


def describe(point):
    """Short name of an endpoint for the reports."""
    if point[0] != "gate":
        return " ".join(point)
    registers = sorted(sink[1] for sink in point[1] if sink[0] == "register")
    example = f", {registers[0]} first" if registers else ""
    return f"clock gate of {len(point[1])} sinks{example}, {point[2]}"


# ----------------------------------------------------------------------------
# Cell library
# ----------------------------------------------------------------------------

class Library:
    """Output pins of each cell, and the function of each combinational output."""

    def __init__(self, paths):
        self.outputs = collections.defaultdict(dict)
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as channel:
                text = channel.read()
            cell = pin = None
            for match in LIBERTY_TOKEN.finditer(text):
                group, name, attribute, value = match.groups()
                if group == "cell":
                    cell, pin = name, None
                elif group:
                    pin = name
                elif attribute == "direction" and value.strip() == "output" and cell and pin:
                    self.outputs[cell].setdefault(pin, None)
                elif attribute == "function" and cell and pin:
                    expression = value.replace("!", "~").replace("*", "&").replace("+", "|")
                    self.outputs[cell][pin] = compile(f"({expression}) & {MASK}", f"{cell}/{pin}", "eval")

    def is_output(self, master, pin):
        if master not in self.outputs:
            raise EcoError(f"cell {master} is not in the libraries")
        return pin.split("[")[0] in self.outputs[master]

    def code(self, master, pin):
        code = self.outputs[master].get(pin)
        if code is None:
            raise EcoError(f"{master}/{pin} has no function in the libraries")
        return code


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.parse(open(path).read())
        self.registers = {}
        for name, (master, _) in self.cells.items():
            if REGISTER.match(master):
                key = register_key(name)
                if key in self.registers:
                    raise EcoError(f"{path}: registers {self.registers[key]} and {name} share the name {key}")
                self.registers[key] = name
        self.signatures = {}
        self.values = {}
        self.gate_keys = {}

    def parse(self, text):
        statement = []
        line = 1
        last = 0
        for match in NETLIST_TOKEN.finditer(text):
            token = match.group(1) or match.group(2) or match.group(3)
            if token is None:
                continue
            if not statement:
                begin = match.start(match.lastindex)
                line += text.count("\n", last, begin)
                last = begin
            if token == ";":
                self.statement(statement, line)
                statement = []
            elif token != "endmodule" or statement:
                statement.append(token)
        if statement:
            self.statement(statement, line)

    def statement(self, tokens, line):
        head = tokens[0]
        if head in ("module", "wire"):
            return
        if head in ("input", "output"):
            bits = self.declared_bits(tokens[1:], line)
            (self.inputs if head == "input" else self.outputs).update(bits)
            return
        if len(tokens) < 4 or tokens[2] != "(" or tokens[-1] != ")" or head in ("assign", "inout"):
            raise EcoError(f"{self.path}:{line}: unparsed statement starting '{' '.join(tokens[:6])}'")
        name = tokens[1]
        if name in self.cells:
            raise EcoError(f"{self.path}:{line}: cell {name} appears twice")
        pins = {}
        position = 3
        while position < len(tokens) - 1:
            if tokens[position] == ",":
                position += 1
            if tokens[position] != "." or tokens[position + 2] != "(":
                raise EcoError(f"{self.path}:{line}: unparsed pin list of {name}")
            pin = tokens[position + 1]
            nets, position = self.expression(tokens, position + 3, line)
            if tokens[position] != ")":
                raise EcoError(f"{self.path}:{line}: unparsed pin {pin} of {name}")
            position += 1
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{bit}]"] = net
        self.cells[name] = (head, pins)
        for pin, net in pins.items():
            if net is None:
                continue
            if self.library.is_output(head, pin):
                if net in self.driver:
                    raise EcoError(f"{self.path}:{line}: net {net} has two drivers")
                self.driver[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))

    def declared_bits(self, tokens, line):
        if tokens[0] != "[":
            return [name for name in tokens if name != ","]
        if tokens[2] != ":" or tokens[4] != "]":
            raise EcoError(f"{self.path}:{line}: unparsed range")
        high, low = int(tokens[1]), int(tokens[3])
        bits = range(min(high, low), max(high, low) + 1)
        return [f"{name}[{bit}]" for name in tokens[5:] if name != "," for bit in bits]

    def expression(self, tokens, position, line):
        """Nets of a pin connection, most significant first, and the position after them."""
        token = tokens[position]
        if token == ")":
            return [None], position
        if token == "{":
            nets = []
            position += 1
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                more, position = self.expression(tokens, position, line)
                nets.extend(more)
            return nets, position + 1
        if tokens[position + 1] == "[":
            if tokens[position + 3] != "]":
                raise EcoError(f"{self.path}:{line}: unparsed select of {token}")
            return [f"{token}[{tokens[position + 2]}]"], position + 4
        return [token], position + 1

    def master(self, cell):
        return self.cells[cell][0]

    def input_pins(self, cell):
        master, pins = self.cells[cell]
        return sorted((pin, net) for pin, net in pins.items() if not self.library.is_output(master, pin))

    # ------------------------------------------------------------------------
    # Cones
    # ------------------------------------------------------------------------

    def leaf(self, net):
        """Name of the leaf that drives a net, or None where a gate drives it."""
        constant = CONSTANT.match(net)
        if constant:
            return ("constant", constant.group(1))
        if net in self.inputs:
            return ("port", net)
        if net not in self.driver:
            return ("undriven", net)
        cell, pin = self.driver[net]
        master = self.master(cell)
        if REGISTER.match(master):
            return ("register", register_key(cell), pin)
        if master.startswith("TIE"):
            return ("constant", "1" if pin == "H" else "0")
        if SEQUENTIAL.match(master):
            return ("cell", cell, pin)
        return None

    def evaluate(self, root, memo, leaf_value, gate_value):
        """Value of a net, worked back through the gates to the leaves."""
        stack = [(root, False)]
        opened = set()
        while stack:
            net, expanded = stack.pop()
            if net in memo:
                continue
            leaf = self.leaf(net)
            if leaf is not None:
                memo[net] = leaf_value(leaf)
                continue
            cell, pin = self.driver[net]
            inputs = self.input_pins(cell)
            if not expanded:
                if net in opened:
                    raise EcoError(f"{self.path}: combinational loop through {cell}")
                opened.add(net)
                stack.append((net, True))
                stack.extend((input_net, False) for _, input_net in inputs
                             if input_net is not None and input_net not in memo)
                continue
            memo[net] = gate_value(cell, pin, [(name, memo.get(input_net)) for name, input_net in inputs])
        return memo[root]

    def signature(self, root, table):
        """Structure of a cone as one number. Buffers are seen through, and
        the inputs of symmetric cells are sorted."""
        def gate_value(cell, pin, inputs):
            kind = function(self.master(cell))
            values = [value for _, value in inputs]
            if kind == "BUF":
                return values[0]
            if SYMMETRIC.match(kind):
                values.sort(key=str)
            return table.setdefault(("gate", kind, pin, tuple(values)), len(table))
        return self.evaluate(root, self.signatures, lambda leaf: table.setdefault(leaf, len(table)), gate_value)

    def simulate(self, root, stimulus):
        """Value of a net under the shared random values of the leaves."""
        def gate_value(cell, pin, inputs):
            if any(value is None for _, value in inputs):
                raise EcoError(f"{self.path}: {cell} has an open input")
            return eval(self.library.code(self.master(cell), pin), {}, dict(inputs))
        return self.evaluate(root, self.values, stimulus, gate_value)

    def source(self, net):
        """Net ahead of the buffers that drive a net."""
        while self.leaf(net) is None and function(self.master(self.driver[net][0])) == "BUF":
            net = self.cells[self.driver[net][0]][1]["A"]
        return net

    def cone(self, root):
        """Gates that drive a net, back to its leaves, without buffers."""
        gates = {}
        stack = [root]
        while stack:
            net = stack.pop()
            if net is None:
                continue
            net = self.source(net)
            if self.leaf(net) is not None:
                continue
            cell = self.driver[net][0]
            if cell not in gates:
                gates[cell] = True
                stack.extend(input_net for _, input_net in self.input_pins(cell))
        return gates

    # ------------------------------------------------------------------------
    # Clocks and endpoints
    # ------------------------------------------------------------------------

    def clock_sinks(self, net):
        """Registers, macros and clock gates behind a net, through buffers and inverters."""
        sinks = []
        for cell, pin in self.loads.get(net, []):
            master = self.master(cell)
            if function(master) in ("BUF", "INV"):
                sinks.extend(self.clock_sinks(self.cells[cell][1]["Y"]))
            elif pin in CLOCK_PINS and REGISTER.match(master):
                sinks.append(("register", register_key(cell)))
            elif pin in CLOCK_PINS and master.startswith("ICG"):
                sinks.append(("gate", self.gate_key(cell)))
            elif pin in CLOCK_PINS and SEQUENTIAL.match(master) and not master.startswith(("DLL", "DHL")):
                sinks.append(("cell", cell))
        return sinks

    def gate_key(self, cell):
        """A clock gate goes by what it clocks, since synthesis numbers inferred gates anew."""
        if cell not in self.gate_keys:
            self.gate_keys[cell] = tuple(sorted(set(self.clock_sinks(self.cells[cell][1]["GCLK"]))))
        return self.gate_keys[cell]

    def clock_source(self, net):
        """Port or clock gate that drives a clock pin, through buffers and inverters."""
        while net in self.driver:
            cell, _ = self.driver[net]
            master = self.master(cell)
            if master.startswith("ICG"):
                return ("gate", self.gate_key(cell))
            if function(master) not in ("BUF", "INV"):
                return ("cell", cell)
            net = self.cells[cell][1]["A"]
        return ("port", net)

    def clocks(self):
        return {register_key(name): self.clock_source(pins["CLK"])
                for name, (master, pins) in self.cells.items() if REGISTER.match(master)}

    def endpoints(self):
        """Every input of a register, clock gate or macro except clocks and
        scan pins, and every output port, each under a name that holds
        across syntheses, with its cell, pin and net."""
        points = {}
        for name, (master, pins) in self.cells.items():
            if REGISTER.match(master):
                owner = ("register", register_key(name))
            elif master.startswith("ICG"):
                owner = ("gate", self.gate_key(name))
            elif SEQUENTIAL.match(master) and not master.startswith(("DLL", "DHL")):
                owner = ("cell", name)
            else:
                continue
            for pin, net in pins.items():
                if self.library.is_output(master, pin) or pin in CLOCK_PINS:
                    continue
                if owner[0] == "register" and pin in SCAN_PINS:
                    continue
                points[owner + (pin,)] = (name, pin, net)
        for port in self.outputs:
            points[("port", port)] = (None, port, port)
        return points


# ----------------------------------------------------------------------------
# Routed database
# ----------------------------------------------------------------------------

def routed_net(routed, leaf):
    """Net of the routed database that carries a leaf of the patched netlist."""
    kind = leaf[0]
    if kind == "register":
        _, key, pin = leaf
        cell = routed.registers.get(key)
        if cell is None:
            raise EcoError(f"register {key} is not in the routed database")
        pins = routed.cells[cell][1]
        if pins.get(pin) is not None:
            return pins[pin]
        # A flip-flop with Q took a scan twin with QN and an inverter behind it
        inverter = routed.cells.get(cell + "_q")
        if pin == "Q" and inverter and pins.get("QN") is not None and inverter[1].get("A") == pins["QN"]:
            return inverter[1]["Y"]
        raise EcoError(f"register {key} has no net on {pin} in the routed database")
    if kind == "port":
        for cell, pin in routed.loads.get(leaf[1], []):
            if cell.startswith("input") and function(routed.master(cell)) == "BUF":
                return routed.cells[cell][1]["Y"]
        return leaf[1]
    if kind == "cell":
        _, cell, pin = leaf
        net = routed.cells.get(cell, (None, {}))[1].get(pin)
        if net is None:
            raise EcoError(f"{cell}/{pin} has no net in the routed database")
        return net
    raise EcoError(f"leaf {leaf} has no counterpart in the routed database")


def routed_endpoint(routed, routed_points, point):
    """Cell and pin of the routed database that take a changed endpoint."""
    if point[0] == "port":
        cell, _ = routed.driver.get(point[1], (None, None))
        if cell is None or function(routed.master(cell)) != "BUF":
            raise EcoError(f"output {point[1]} has no port buffer in the routed database")
        return cell, "A"
    if point not in routed_points:
        raise EcoError(f"endpoint {point} is not in the routed database")
    cell, pin, _ = routed_points[point]
    return cell, pin


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Changed cones of a patched netlist, mapped onto a routed one")
    parser.add_argument("base", help="synthesized netlist of the released RTL")
    parser.add_argument("patched", help="synthesized netlist of the patched RTL")
    parser.add_argument("routed", help="netlist of the routed database")
    parser.add_argument("output", help="cone file for the database edit")
    parser.add_argument("--liberty", action="append", required=True, help="cell library, once a file")
    arguments = parser.parse_args()

    library = Library(arguments.liberty)
    base = Netlist(arguments.base, library)
    patched = Netlist(arguments.patched, library)
    routed = Netlist(arguments.routed, library)

    # Registers, ports and clocks stay
    for what, old, new in (("registers", base.registers, patched.registers),
                           ("inputs", base.inputs, patched.inputs),
                           ("outputs", base.outputs, patched.outputs)):
        if set(old) != set(new):
            raise EcoError(f"{what} differ: only in the base {sorted(set(old) - set(new))[:5]}, "
                           f"only in the patch {sorted(set(new) - set(old))[:5]}")
    old_clocks = base.clocks()
    for key, source in patched.clocks().items():
        if old_clocks[key] != source:
            raise EcoError(f"register {key} changes its clock")
    old_points = base.endpoints()
    new_points = patched.endpoints()
    if set(old_points) != set(new_points):
        extra = sorted(map(str, set(old_points) ^ set(new_points)))
        raise EcoError(f"endpoints differ between the netlists, such as {extra[:3]}")

    # Changed endpoints. Equal structure proves a cone unchanged. Synthesis
    # restructures far beyond the edit, so every other cone is simulated on
    # random leaves and counts as changed only where a value differs.
    table = {}
    leaf_values = {}
    generator = random.Random(1)

    def stimulus(leaf):
        if leaf[0] == "constant":
            return MASK if leaf[1] == "1" else 0
        if leaf not in leaf_values:
            words = [generator.getrandbits(BLOCK) for _ in range(6)]
            sparse = words[2] & words[3] & words[4] & words[5]
            dense = words[2] | words[3] | words[4] | words[5]
            leaf_values[leaf] = words[0] | words[1] << BLOCK | sparse << 2 * BLOCK | dense << 3 * BLOCK
        return leaf_values[leaf]

    restructured = []
    changed = []
    for point in sorted(new_points, key=str):
        old_net, new_net = old_points[point][2], new_points[point][2]
        if patched.signature(new_net, table) == base.signature(old_net, table):
            continue
        restructured.append(point)
        if patched.simulate(new_net, stimulus) != base.simulate(old_net, stimulus):
            changed.append(point)

    # Cones of the patched netlist, with their leaves in the routed database.
    # Buffers stay out, since the routed database has its own.
    routed_points = routed.endpoints()
    gates = {}
    for point in changed:
        gates.update(patched.cone(new_points[point][2]))
    new_nets = {}
    leaves = collections.Counter()

    def net_for(net):
        net = patched.source(net)
        leaf = patched.leaf(net)
        if leaf is None:
            return new_nets.setdefault(net, PREFIX + "net_" + local_name(net))
        if leaf[0] == "constant":
            return new_nets.setdefault(leaf, PREFIX + "tie_" + leaf[1])
        leaves[leaf[0]] += 1
        return routed_net(routed, leaf)

    cells = []
    pins = []
    for gate in gates:
        master, connections = patched.cells[gate]
        name = PREFIX + local_name(gate)
        if name in routed.cells:
            raise EcoError(f"cell name {name} is taken")
        cells.append((name, master))
        pins.extend((name, pin, net_for(net)) for pin, net in sorted(connections.items()) if net is not None)
    endpoints = []
    for point in changed:
        cell, pin = routed_endpoint(routed, routed_points, point)
        endpoints.append((cell, pin, net_for(new_points[point][2]), describe(point)))

    # Constants come from tie cells of their own
    for leaf, name in new_nets.items():
        if isinstance(leaf, tuple):
            high = leaf[1] == "1"
            cells.append((name, "TIEHIx1_ASAP7_75t_L" if high else "TIELOx1_ASAP7_75t_L"))
            pins.append((name, "H" if high else "L", name))
    if len({name for name, _ in cells}) != len(cells):
        raise EcoError("two cells of the patch share a name")

    with open(arguments.output, "w") as channel:
        for name in sorted(new_nets.values()):
            channel.write(f"net\t{name}\n")
        for fields in cells:
            channel.write("cell\t" + "\t".join(fields) + "\n")
        for fields in pins:
            channel.write("pin\t" + "\t".join(fields) + "\n")
        for fields in endpoints:
            channel.write("endpoint\t" + "\t".join(fields) + "\n")

    print(f"Endpoints compared        {len(new_points):7d}")
    print(f"Endpoints restructured    {len(restructured):7d}")
    print(f"Endpoints changed         {len(changed):7d}")
    for cell, pin, _, point in endpoints:
        print(f"  {cell}/{pin}  ({point})")
    print(f"Cells in the cones        {len(cells):7d}")
    print(f"New nets                  {len(new_nets):7d}")
    for kind, count in sorted(leaves.items()):
        print(f"Leaf pins on {kind:12s} {count:7d}")


if __name__ == "__main__":
    try:
        main()
    except (EcoError, KeyError, IndexError, OSError) as error:
        sys.exit(f"eco_cones: {error}")
