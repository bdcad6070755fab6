#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# metal_plan.py
# Spare-cell plan of release 1.2's metal-only change
# ----------------------------------------------------------------------------

import argparse
import collections
import math
import random
import sys

from eco_cones import BLOCK, MASK, REGISTER, EcoError, Library, Netlist, function

DECODE_REGISTER = "u_axi_regs.read_addr"
DECODE_OFFSET = 0x000
SEARCH_DEPTH = 6

# Spare masters by function, and the forms that each edit can take. A form
# names its cell and the net on each input: r and r_n are the edited net and
# its complement, d and d_n the decode and its complement. Inputs that a
# form leaves out keep their tie.
FORMS = {
    "or": [
        ("NAND2", {"A": "r_n", "B": "d_n"}),
        ("OAI21", {"A1": "r_n", "A2": "r_n", "B": "d_n"}),
        ("AO22", {"A1": "r", "A2": "r", "B1": "d", "B2": "d"}),
    ],
    "and_not": [
        ("NOR2", {"A": "r_n", "B": "d"}),
        ("AOI21", {"A1": "r_n", "A2": "r_n", "B": "d"}),
        ("AO22", {"A1": "r", "A2": "d_n"}),
    ],
}


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

class Stimulus:
    """Random state of each register and port, shared by every netlist. A
    register's QN is the complement of its Q, so that netlists with either
    pin agree."""

    def __init__(self, seed):
        self.generator = random.Random(seed)
        self.values = {}

    def word(self, key):
        if key not in self.values:
            words = [self.generator.getrandbits(BLOCK) for _ in range(6)]
            sparse = words[2] & words[3] & words[4] & words[5]
            dense = words[2] | words[3] | words[4] | words[5]
            self.values[key] = words[0] | words[1] << BLOCK | sparse << 2 * BLOCK | dense << 3 * BLOCK
        return self.values[key]

    def __call__(self, leaf):
        kind = leaf[0]
        if kind == "constant":
            return MASK if leaf[1] == "1" else 0
        if kind == "register":
            state = self.word(("register", leaf[1]))
            return state ^ MASK if leaf[2] == "QN" else state
        if kind == "undriven":
            raise EcoError(f"net {leaf[1]} has no driver")
        return self.word(leaf)


def value(netlist, net, stimulus, overrides=None):
    """Value of a net, with some gate inputs given other nets' values."""
    if not overrides:
        return netlist.simulate(net, stimulus)
    touched = {cell for cell, _ in overrides}

    def gate_value(cell, pin, inputs):
        given = dict(inputs)
        for (other, other_pin), override in overrides.items():
            if other == cell:
                given[other_pin] = override
        return eval(netlist.library.code(netlist.master(cell), pin), {}, given)

    # Only the gates behind an overridden one need new values
    downstream = set()
    for cell in touched:
        stack = [net for pin, net in netlist.cells[cell][1].items()
                 if netlist.library.is_output(netlist.master(cell), pin) and net]
        while stack:
            current = stack.pop()
            if current in downstream:
                continue
            downstream.add(current)
            for load, _ in netlist.loads.get(current, []):
                master = netlist.master(load)
                if REGISTER.match(master):
                    continue
                stack.extend(out for pin, out in netlist.cells[load][1].items()
                             if netlist.library.is_output(master, pin) and out)
    merged = {name: bits for name, bits in netlist.values.items() if name not in downstream}
    return netlist.evaluate(net, merged, stimulus, gate_value)


# ----------------------------------------------------------------------------
# Decode search
# ----------------------------------------------------------------------------

def decode_nets(routed, stimulus):
    """Nets of the routed netlist equal to the offset compare of the read
    address register, or to its complement."""
    bits = sorted(key for key in routed.registers if key.startswith(DECODE_REGISTER + "["))
    if not bits:
        raise EcoError(f"no {DECODE_REGISTER} register in the routed netlist")
    target = MASK
    for key in bits:
        index = int(key[len(DECODE_REGISTER) + 1:-1])
        state = stimulus.word(("register", key))
        target &= state if DECODE_OFFSET >> index & 1 else state ^ MASK
    if target == 0:
        raise EcoError("the stimulus never reaches the decode")

    # Nets whose leaves are all address bits
    support = {}

    def leaves(net):
        if net in support:
            return support[net]
        leaf = routed.leaf(net)
        if leaf is not None:
            result = {leaf[1]} if leaf[0] == "register" and leaf[1] in bits else (
                set() if leaf[0] == "constant" else None)
        else:
            result = set()
            cell = routed.driver[net][0]
            for _, input_net in routed.input_pins(cell):
                inner = leaves(input_net) if input_net else None
                if inner is None:
                    result = None
                    break
                result |= inner
        support[net] = result
        return result

    found = []
    for net in sorted(routed.driver):
        if routed.leaf(net) is not None:
            continue
        inputs = leaves(net)
        if not inputs:
            continue
        bits_value = routed.simulate(net, stimulus)
        if bits_value == target:
            found.append((net, "d"))
        elif bits_value == target ^ MASK:
            found.append((net, "d_n"))
    return bits, found


# ----------------------------------------------------------------------------
# Edit search
# ----------------------------------------------------------------------------

def complement(routed, net, stimulus):
    """A net that carries the complement of a net, or None."""
    bits = routed.simulate(net, stimulus)
    candidates = []
    if net in routed.driver:
        cell, _ = routed.driver[net]
        if function(routed.master(cell)) == "INV":
            candidates.append(routed.cells[cell][1]["A"])
    for load, _ in routed.loads.get(net, []):
        if function(routed.master(load)) == "INV":
            candidates.append(routed.cells[load][1]["Y"])
    for candidate in candidates:
        if candidate and routed.simulate(candidate, stimulus) == bits ^ MASK:
            return candidate
    return None


def depends_on(routed, net, keys, limit=4000):
    """Whether a net's cone reaches one of the given registers."""
    seen = set()
    stack = [net]
    while stack and len(seen) < limit:
        current = stack.pop()
        if current is None or current in seen:
            continue
        seen.add(current)
        leaf = routed.leaf(current)
        if leaf is not None:
            if leaf[0] == "register" and leaf[1] in keys:
                return True
            continue
        stack.extend(input_net for _, input_net in routed.input_pins(routed.driver[current][0]))
    return False


def find_edit(routed, endpoint, target, decode, stimulus, address_keys):
    """Gate input in the endpoint's cone where OR with the decode, or AND
    with its complement, gives the new function; nearest first, and among
    equals the input that carries read data."""
    endpoint_cell, endpoint_pin, endpoint_net = endpoint
    frontier = [(endpoint_net, endpoint_cell, endpoint_pin)]
    seen = set()
    for depth in range(SEARCH_DEPTH + 1):
        matches = []
        next_frontier = []
        for net, cell, pin in frontier:
            source = routed.source(net)
            bits = routed.simulate(net, stimulus)
            for operation, edited in (("or", bits | decode), ("and_not", bits & ~decode & MASK)):
                if cell == endpoint_cell:
                    result = edited
                else:
                    result = value(routed, endpoint_net, stimulus, {(cell, pin): edited})
                if result == target:
                    matches.append((depends_on(routed, net, address_keys), cell, pin, net, operation))
            if source in seen or routed.leaf(source) is not None:
                continue
            seen.add(source)
            driver = routed.driver[source][0]
            next_frontier.extend((input_net, driver, input_pin)
                                 for input_pin, input_net in routed.input_pins(driver) if input_net)
        if matches:
            matches.sort(key=lambda match: (not match[0], match[1], match[2]))
            return depth, matches
        frontier = next_frontier
    raise EcoError(f"no gate input within {SEARCH_DEPTH} levels of {endpoint_net} takes the change")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Spare-cell plan of a metal-only change")
    parser.add_argument("before", help="synthesized netlist of the released RTL")
    parser.add_argument("after", help="synthesized netlist of the patched RTL")
    parser.add_argument("routed", help="netlist of the routed database, spares included")
    parser.add_argument("spares", help="spare cells by group")
    parser.add_argument("plan", help="plan file for the database edit")
    parser.add_argument("--liberty", action="append", required=True, help="cell library, once a file")
    parser.add_argument("--group", default="axi0", help="spare group to take cells from first")
    arguments = parser.parse_args()

    library = Library(arguments.liberty)
    before = Netlist(arguments.before, library)
    after = Netlist(arguments.after, library)
    routed = Netlist(arguments.routed, library)
    stimulus = Stimulus(1)

    # Changed endpoints of the resynthesized RTL
    before_points = before.endpoints()
    after_points = after.endpoints()
    if set(before_points) != set(after_points):
        raise EcoError("the two syntheses have different endpoints")
    table = {}
    changed = [point for point in sorted(after_points, key=str)
               if after.signature(after_points[point][2], table) != before.signature(before_points[point][2], table)
               and after.simulate(after_points[point][2], stimulus)
               != before.simulate(before_points[point][2], stimulus)]
    if not changed:
        raise EcoError("the patch changes no endpoint")
    routed_points = routed.endpoints()
    for point in changed:
        if point[0] != "register" or point not in routed_points:
            raise EcoError(f"changed endpoint {point} is not a register input of the routed database")

    # The routed netlist must still be the released function
    for point in changed:
        routed_bits = routed.simulate(routed_points[point][2], stimulus)
        if routed_bits != before.simulate(before_points[point][2], stimulus):
            raise EcoError(f"{point} of the routed database differs from the released synthesis")

    # Offset decode, found first in the routed netlist
    address_bits, decodes = decode_nets(routed, stimulus)
    polarity = {}
    for net, sense in decodes:
        polarity.setdefault(sense, net)
    if not decodes:
        raise EcoError(f"the offset {DECODE_OFFSET:#05x} decode of {DECODE_REGISTER} is gone from the routed "
                       "netlist: it must be rebuilt from spares of more than one group")
    decode_bits = routed.simulate(decodes[0][0], stimulus)
    if decodes[0][1] == "d_n":
        decode_bits ^= MASK

    # Spares by group, nearest group first
    groups = collections.OrderedDict()
    places = {}
    for line in open(arguments.spares):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "group":
            continue
        group, _, instance, master, x, y = fields
        places[group] = places.get(group) or (float(x), float(y))
        groups.setdefault(group, []).append((instance, master))
    if arguments.group not in groups:
        raise EcoError(f"no spare group {arguments.group}")
    home = places[arguments.group]
    order = sorted(groups, key=lambda group: (group != arguments.group, math.dist(places[group], home)))
    free = {group: [(instance, master) for instance, master in groups[group] if not master.startswith("TIE")]
            for group in groups}
    ties = {group: f"spare_{group}_low" for group in groups}

    # Edits, their nets and spares
    edits = []
    used = []
    new_nets = []
    connections = []
    for point in changed:
        cell, pin, net = routed_points[point]
        target = after.simulate(after_points[point][2], stimulus)
        depth, matches = find_edit(routed, (cell, pin, net), target, decode_bits, stimulus, set(address_bits))
        _, gate, gate_pin, edited_net, operation = matches[0]
        nets = dict(polarity)
        nets["r"] = edited_net
        inverse = complement(routed, edited_net, stimulus)
        if inverse:
            nets["r_n"] = inverse
        choice = None
        for group in order:
            for kind, inputs in FORMS[operation]:
                if not all(name in nets for name in inputs.values()):
                    continue
                spare = next((spare for spare in free[group] if function(spare[1]) == kind), None)
                if spare:
                    choice = (group, spare, kind, inputs)
                    break
            if choice:
                break
        if choice is None:
            raise EcoError(f"no spare group has a cell for {operation} at {gate}/{gate_pin}")
        group, spare, kind, inputs = choice
        free[group].remove(spare)
        output = f"release_1_2_{point[1].split('.')[-1]}".replace("[", "_").replace("]", "")
        new_nets.append(output)
        used.append((spare[0], spare[1], group, f"{operation} at {gate}/{gate_pin}"))
        for input_pin, name in inputs.items():
            connections.append((spare[0], input_pin, ties[group], nets[name]))
        connections.append((spare[0], "Y", "", output))
        connections.append((gate, gate_pin, edited_net, output))
        edits.append((point[1], depth, gate, gate_pin, edited_net, operation, len(matches), group))

    # The plan, applied to the netlist, must give the new function
    for spare, input_pin, old, new in connections:
        master, pins = routed.cells[spare]
        pins[input_pin] = new
        if old and (spare, input_pin) in routed.loads.get(old, []):
            routed.loads[old].remove((spare, input_pin))
        if library.is_output(master, input_pin):
            routed.driver[new] = (spare, input_pin)
        else:
            routed.loads[new].append((spare, input_pin))
    routed.values = {}
    for point in changed:
        got = routed.simulate(routed_points[point][2], stimulus)
        if got != after.simulate(after_points[point][2], stimulus):
            raise EcoError(f"the plan does not give the new function at {point}")

    with open(arguments.plan, "w") as channel:
        for name in new_nets:
            channel.write(f"net\t{name}\n")
        for spare, master, group, purpose in used:
            channel.write(f"spare\t{spare}\t{master}\t{group}\t{purpose}\n")
        for fields in connections:
            channel.write("connect\t" + "\t".join(fields) + "\n")

    print(f"Endpoints compared        {len(after_points):7d}")
    print(f"Endpoints changed         {len(changed):7d}")
    for register, depth, gate, gate_pin, edited_net, operation, count, group in edits:
        print(f"  {register}: {operation} on {edited_net} at {gate}/{gate_pin}, "
              f"{depth} levels before D, {count} inputs would serve, group {group}")
    print(f"Address register bits     {len(address_bits):7d}")
    print(f"Decode nets found         {len(decodes):7d}")
    for net, sense in decodes:
        print(f"  {net}  ({'offset match' if sense == 'd' else 'complement'})")
    spill = sorted({group for _, _, group, _ in used} - {arguments.group})
    print(f"Groups used               {', '.join([arguments.group] + spill)}"
          + ("" if not spill else f"  ({arguments.group} alone could not serve)"))
    print(f"Spares used               {len(used):7d}")
    print(f"Connections changed       {len(connections):7d}")
    print("Plan checked by simulation on 4,096 random states, the decode's lopsided blocks included")


if __name__ == "__main__":
    try:
        main()
    except (EcoError, KeyError, IndexError, OSError, ValueError) as error:
        sys.exit(f"metal_plan: {error}")
