#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_nets.py
# Signal nets whose wiring changed, against the touched list
# ----------------------------------------------------------------------------

import argparse
import collections
import os
import re
import sys

from compare_supply import POINT, VIA, DefError, read_nets

SHOWN = 10

WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
NET_WIRE = re.compile(
    rf"[^\s();*]+(?: TAPER| TAPERRULE \S+)?(?: STYLE \d+)?"
    rf"(?: (?:{POINT}|MASK \d+|RECT \( -?\d+ -?\d+ -?\d+ -?\d+ \)|VIRTUAL {POINT}|{VIA}))+")


def plain(name):
    """Net name without DEF escapes, as a database report may write it."""
    return name.replace("\\", "")


def read_touched(path):
    touched = {}
    if not os.path.isfile(path):
        raise DefError(f"no file {path}")
    with open(path) as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0] != "net\twhy":
        raise DefError(f"{path}:1: the header is not 'net<TAB>why'")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 2 or not fields[0] or fields[0] != fields[0].strip():
            raise DefError(f"{path}:{number}: unparsed line: {line[:160]}")
        if plain(fields[0]) in touched:
            raise DefError(f"{path}:{number}: net {fields[0]} listed twice")
        touched[plain(fields[0])] = fields[1]
    return touched


def by_plain_name(nets, path):
    names = {}
    for name in nets:
        key = plain(name)
        if key in names:
            raise DefError(f"{path}: nets {names[key]} and {name} differ only by escapes")
        names[key] = name
    return names


def main():
    parser = argparse.ArgumentParser(description="Compare the signal nets' wiring of two DEFs "
                                                 "with the nets that a stage touched")
    parser.add_argument("base", help="DEF of the base layout")
    parser.add_argument("new", help="DEF of the changed layout")
    parser.add_argument("touched", help="nets that the stage touched, net<TAB>why")
    parser.add_argument("--report", help="file for the list of changed nets")
    arguments = parser.parse_args()

    try:
        touched = read_touched(arguments.touched)
        base = read_nets(arguments.base, "NETS", NET_WIRE, WIRING)
        new = read_nets(arguments.new, "NETS", NET_WIRE, WIRING)
        base_names = by_plain_name(base, arguments.base)
        new_names = by_plain_name(new, arguments.new)
    except (DefError, OSError, ValueError) as error:
        print(f"FAIL rerouted: {error}")
        return 1

    # Wiring is compared as a set of statements, so that a rewritten order
    # alone is no change, while any moved point or via is one
    changes = {}
    extra = {}
    for key in sorted(set(base_names) | set(new_names)):
        if key not in new_names:
            changes[key] = "base only"
            continue
        if key not in base_names:
            changes[key] = "new only"
            continue
        old_count = collections.Counter(base[base_names[key]].statements)
        new_count = collections.Counter(new[new_names[key]].statements)
        wiring = old_count != new_count
        connections = base[base_names[key]].connections != new[new_names[key]].connections
        if wiring or connections:
            extra[key] = (sorted((old_count - new_count).elements()),
                          sorted((new_count - old_count).elements()))
            changes[key] = ("wiring and connections" if wiring and connections
                            else "wiring" if wiring else "connections")

    # A removed net counts as changed, and a touched net missing from the new
    # DEF fails, so any removed net fails. The metal-only change removes none,
    # since every cell and every input stays.
    kinds = collections.Counter(changes.values())
    untouched = [key for key in changes if key not in touched]
    missing = [key for key in touched if key not in new_names]
    unchanged = [key for key in touched if key in new_names and key not in changes]

    # Changed nets and the touched ones
    rows = ["net\tchange\ttouched\tremoved\tadded"]
    for key in sorted(set(changes) | set(unchanged)):
        removed, added = extra.get(key, ((), ()))
        rows.append(f"{new_names.get(key, base_names.get(key))}\t{changes.get(key, 'none')}\t"
                    f"{'yes' if key in touched else 'no'}\t{len(removed)}\t{len(added)}")
    for key in missing:
        rows.append(f"{key}\tnot in the new DEF\tyes\t0\t0")

    # Summary
    print(f"Nets read                      {len(base):7d} base, {len(new)} new")
    for kind in ("wiring", "connections", "wiring and connections", "base only", "new only"):
        print(f"Changed, {kind:<22}{kinds[kind]:7d}")
    print(f"Changed nets                   {len(changes):7d}")
    print(f"Touched by the stage           {len(touched):7d}, {len(unchanged)} of them unchanged")
    for key in unchanged[:SHOWN]:
        print(f"  unchanged though touched: {new_names[key]} ({touched[key]})")

    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(rows) + "\n")
    else:
        print("\n".join(rows))

    # Verdict
    if untouched or missing:
        for key in untouched[:SHOWN]:
            name = new_names.get(key, base_names.get(key))
            print(f"  not touched: {name} ({changes[key]})")
            for side, statements in zip(("base", "new"), extra.get(key, ((), ()))):
                for statement in statements[:2]:
                    print(f"    {side}: {statement}")
        for key in missing[:SHOWN]:
            print(f"  touched but not in the new DEF: {key}")
        problems = []
        if untouched:
            problems.append(f"{len(untouched)} of {len(changes)} changed nets not touched by the stage")
        if missing:
            problems.append(f"{len(missing)} touched nets not in the new DEF")
        print(f"FAIL rerouted: {', '.join(problems)}")
        return 1

    print(f"pass rerouted: {len(changes)} nets changed, all {len(changes)} touched by the stage")
    return 0


if __name__ == "__main__":
    sys.exit(main())
