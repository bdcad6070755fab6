#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# metal_splice.py
# Touched nets' wiring spliced into the patched DEF
# ----------------------------------------------------------------------------

import argparse
import sys


class SpliceError(Exception):
    pass


def sections(lines, path):
    """First and last line of the VIAS and NETS sections."""
    found = {}
    for number, line in enumerate(lines):
        for name in ("VIAS", "NETS"):
            if line.startswith(name + " "):
                found[name] = [number, None]
            elif line.startswith("END " + name) and name in found:
                found[name][1] = number
    for name in ("VIAS", "NETS"):
        if name not in found or found[name][1] is None:
            raise SpliceError(f"{path}: no {name} section")
    return found


def net_entries(lines, first, last, path):
    """Each net's lines, by name, in the NETS section."""
    entries = {}
    order = []
    current = None
    for number in range(first + 1, last):
        line = lines[number]
        if line.startswith("    - "):
            if current is not None:
                raise SpliceError(f"{path}:{number + 1}: net {current} does not end with ';'")
            current = line.split()[1]
            if current in entries:
                raise SpliceError(f"{path}:{number + 1}: net {current} appears twice")
            entries[current] = []
            order.append(current)
        elif current is None:
            raise SpliceError(f"{path}:{number + 1}: unparsed line in NETS")
        entries[current].append(line)
        if line.rstrip().endswith(";"):
            current = None
    if current is not None:
        raise SpliceError(f"{path}: net {current} does not end with ';'")
    return entries, order


def connections(entry):
    """A net's pin list, ahead of its first property."""
    return " ".join(" ".join(entry).split()).split(" + ")[0]


def def_name(name):
    """A net name as DEF writes it, with its brackets escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser(description="Splice routed nets from a scratch DEF into a patched DEF")
    parser.add_argument("patched", help="DEF with the touched nets unrouted")
    parser.add_argument("scratch", help="DEF of the scratch session")
    parser.add_argument("touched", help="touched nets, one a line after a header")
    parser.add_argument("output", help="spliced DEF")
    arguments = parser.parse_args()

    patched = open(arguments.patched).read().split("\n")
    scratch = open(arguments.scratch).read().split("\n")
    touched = [line.split("\t")[0] for line in open(arguments.touched).read().splitlines()[1:]]
    if not touched:
        raise SpliceError(f"{arguments.touched} names no net")

    patched_sections = sections(patched, arguments.patched)
    scratch_sections = sections(scratch, arguments.scratch)

    # The router may only use vias that the patched DEF already defines
    patched_vias = patched[slice(*patched_sections["VIAS"])]
    scratch_vias = scratch[slice(*scratch_sections["VIAS"])]
    if patched_vias != scratch_vias:
        raise SpliceError("the scratch DEF defines other vias than the patched DEF")

    patched_nets, order = net_entries(patched, *patched_sections["NETS"], arguments.patched)
    scratch_nets, _ = net_entries(scratch, *scratch_sections["NETS"], arguments.scratch)

    replaced = 0
    for name in map(def_name, touched):
        if name not in patched_nets or name not in scratch_nets:
            raise SpliceError(f"net {name} is missing from a DEF")
        if connections(patched_nets[name]) != connections(scratch_nets[name]):
            raise SpliceError(f"net {name} has other connections in the scratch DEF")
        if any("ROUTED" in line for line in patched_nets[name]):
            raise SpliceError(f"net {name} is still routed in the patched DEF")
        patched_nets[name] = scratch_nets[name]
        replaced += 1

    first, last = patched_sections["NETS"]
    body = [line for name in order for line in patched_nets[name]]
    output = patched[:first + 1] + body + patched[last:]
    with open(arguments.output, "w") as channel:
        channel.write("\n".join(output))
    print(f"Spliced the wiring of {replaced} nets into {arguments.output}")


if __name__ == "__main__":
    try:
        main()
    except (SpliceError, OSError) as error:
        sys.exit(f"metal_splice: {error}")
