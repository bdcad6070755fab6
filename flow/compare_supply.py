#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_supply.py
# Supply nets' special wiring of two DEFs compared
# ----------------------------------------------------------------------------

import argparse
import collections
import mmap
import os
import re
import sys

SUPPLY_NETS = ("VDD", "VSS")
SHOWN = 10

# Net options that may stand beside the connections. Any other keyword, such
# as SUBNET or VPIN, brings wiring of its own and is refused as unparsed.
PROPERTIES = {"USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "FIXEDBUMP", "ORIGINAL", "PATTERN",
              "ESTCAP", "VOLTAGE", "PROPERTY"}
WIRING = {"ROUTED", "FIXED", "COVER"}

POINT = r"\( (?:-?\d+|\*) (?:-?\d+|\*)(?: -?\d+)? \)"
VIA = (r"(?!(?:RECT|VIRTUAL|MASK|TAPER|TAPERRULE|STYLE|SHAPE)\b)[A-Za-z_][^\s();*]*"
       r"(?: (?:N|S|E|W|FN|FS|FE|FW))?(?: DO \d+ BY \d+ STEP -?\d+ -?\d+)?")
SPECIAL_WIRE = re.compile(
    rf"[^\s();*]+ \d+(?: \+ (?:SHAPE [A-Z]+|MASK \d+|STYLE \d+))*(?: (?:{POINT}|MASK \d+|{VIA}))+")
CONNECTIONS = re.compile(r"((?:\( [^\s()]+ [^\s()]+(?: \+ SYNTHESIZED)? \)(?: |$))*)(\+ .*)?")
CONNECTION = re.compile(r"\( ([^\s()]+) ([^\s()]+)")

Net = collections.namedtuple("Net", "connections properties statements lines")


class DefError(Exception):
    pass


# ----------------------------------------------------------------------------
# DEF sections
# ----------------------------------------------------------------------------

def read_section(path, section):
    """Lines of one section after its header, the declared count and the header's line number."""
    if not os.path.isfile(path):
        raise DefError(f"no file {path}")
    if os.path.getsize(path) == 0:
        raise DefError(f"{path} is empty")
    with open(path, "rb") as handle, mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ) as data:
        if data[-200:].split()[-2:] != [b"END", b"DESIGN"]:
            raise DefError(f"{path} does not end with END DESIGN")
        head = b"\n" + section.encode() + b" "
        start = data.find(head)
        if start < 0:
            raise DefError(f"{path}: no {section} section")
        if data.find(head, start + 1) >= 0:
            raise DefError(f"{path}: two {section} sections")
        end = data.find(b"\nEND " + section.encode() + b"\n", start)
        if end < 0:
            raise DefError(f"{path}: the {section} section has no end")
        header_line = data[:start + 1].count(b"\n") + 1
        text = data[start + 1:end + 1].decode("ascii")
    lines = text.split("\n")
    declared = re.fullmatch(rf"{section} (\d+) ;", lines[0].strip())
    if not declared:
        raise DefError(f"{path}:{header_line}: unparsed section header: {lines[0].strip()}")
    return int(declared.group(1)), lines, header_line


def split_header(text):
    """Connections, sorted, and the net's options from the text ahead of its wiring."""
    match = CONNECTIONS.fullmatch(" ".join(text.split()))
    if not match:
        return None
    properties = match.group(2) or ""
    words = properties.split()
    for index, word in enumerate(words[:-1]):
        if word == "+" and words[index + 1] not in PROPERTIES:
            return None
    return tuple(sorted(CONNECTION.findall(match.group(1)))), properties


def read_nets(path, section, statement, kinds, keep_lines=False):
    """Every net of a NETS or SPECIALNETS section, with its wiring statements in the order written."""
    declared, lines, header_line = read_section(path, section)
    nets = {}
    name = None

    def fail(offset, why):
        raise DefError(f"{path}:{header_line + offset}: {why}: {lines[offset].strip()[:160]}")

    for offset in range(1, len(lines)):
        text = lines[offset].strip()
        if not text:
            continue
        ends = text.endswith(";")
        if ends:
            text = text[:-1].rstrip()

        if name is None:
            if not text.startswith("- "):
                fail(offset, "no net starts here")
            fields = text[2:].split(None, 1)
            if not fields:
                fail(offset, "net without a name")
            name = fields[0]
            header = fields[1:]
            statements = []
            numbers = []
            kind = None
            start = offset
        elif text.startswith("NEW "):
            if kind is None:
                fail(offset, "NEW ahead of any wiring")
            content = text[4:]
            if not statement.fullmatch(content):
                fail(offset, "unparsed wiring")
            statements.append(kind + " " + content)
            if keep_lines:
                numbers.append(header_line + offset)
        elif text.startswith("+ "):
            fields = text[2:].split(None, 1)
            if fields[0] in kinds:
                kind = fields[0]
                if len(fields) < 2 or not statement.fullmatch(fields[1]):
                    fail(offset, "unparsed wiring")
                statements.append(kind + " " + fields[1])
                if keep_lines:
                    numbers.append(header_line + offset)
            elif fields[0] in PROPERTIES:
                header.append(text)
            else:
                fail(offset, "unparsed net option")
        elif text.startswith("("):
            if statements:
                fail(offset, "connection after the wiring")
            header.append(text)
        elif text.startswith("- "):
            fail(offset, f"net {name} has no closing semicolon ahead of the next one")
        else:
            fail(offset, "unparsed line")

        if ends:
            parts = split_header(" ".join(header))
            if parts is None:
                fail(start, f"unparsed connections or options of net {name}")
            if name in nets:
                fail(start, f"net {name} written twice")
            nets[name] = Net(parts[0], parts[1], statements, numbers)
            name = None

    if name is not None:
        raise DefError(f"{path}: net {name} in {section} has no closing semicolon")
    if len(nets) != declared:
        raise DefError(f"{path}: {section} declares {declared} nets, {len(nets)} were read")
    return nets


def layer_of(statement):
    return statement.split(None, 2)[1]


def layer_order(layer):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", layer)]


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def compare(base_path, new_path):
    base = read_nets(base_path, "SPECIALNETS", SPECIAL_WIRE, WIRING, keep_lines=True)
    new = read_nets(new_path, "SPECIALNETS", SPECIAL_WIRE, WIRING, keep_lines=True)

    # Nets present, with wiring
    faults = []
    for name in SUPPLY_NETS:
        for path, nets in ((base_path, base), (new_path, new)):
            if name not in nets:
                faults.append(f"{name} is missing from {path}")
            elif not nets[name].statements:
                faults.append(f"{name} has no special wiring in {path}")
    for name in sorted(set(base) ^ set(new)):
        faults.append(f"special net {name} is only in the {'base' if name in base else 'new'} DEF")

    # Statements of each net, as a set with repeats
    counts = collections.Counter()
    differences = collections.Counter()
    examples = []
    for name in sorted(set(base) & set(new)):
        old_net, new_net = base[name], new[name]
        if old_net.connections != new_net.connections:
            faults.append(f"{name} connections differ")
        if old_net.properties != new_net.properties:
            faults.append(f"{name} options differ: '{old_net.properties}' against '{new_net.properties}'")

        old_count = collections.Counter(old_net.statements)
        new_count = collections.Counter(new_net.statements)
        for statement in old_net.statements:
            kind = "paths" if statement.endswith(")") else "vias"
            counts[name, layer_of(statement), kind] += 1
        for side, net, extra in (("base", old_net, old_count - new_count),
                                 ("new", new_net, new_count - old_count)):
            if not extra:
                continue
            remaining = collections.Counter(extra)
            for statement, line in zip(net.statements, net.lines):
                if remaining[statement] > 0:
                    remaining[statement] -= 1
                    differences[name, layer_of(statement), side] += 1
                    examples.append((name, layer_of(statement), side, line, statement))

    return base, faults, counts, differences, examples


def main():
    parser = argparse.ArgumentParser(description="Compare the supply nets' special wiring of two DEFs")
    parser.add_argument("base", help="DEF of the base layout")
    parser.add_argument("new", help="DEF of the changed layout")
    parser.add_argument("--report", help="file for the full comparison")
    arguments = parser.parse_args()

    try:
        base, faults, counts, differences, examples = compare(arguments.base, arguments.new)
    except (DefError, OSError, ValueError) as error:
        print(f"FAIL supply: {error}")
        return 1

    # Table by net and layer
    report = []
    if differences:
        report.append("Statements only in one DEF, by net and layer")
        report.append(f"  {'net':<5} {'layer':<6} {'base':>7} {'new':>7}")
        keys = sorted({(name, layer) for name, layer, _ in differences},
                      key=lambda key: (key[0], layer_order(key[1])))
        for name, layer in keys:
            report.append(f"  {name:<5} {layer:<6} {differences[name, layer, 'base']:7d} "
                          f"{differences[name, layer, 'new']:7d}")
    else:
        report.append("Statements compared, by net and layer, vias by their lower layer")
        report.append(f"  {'net':<5} {'layer':<6} {'paths':>7} {'vias':>7}")
        keys = sorted({(name, layer) for name, layer, _ in counts},
                      key=lambda key: (key[0], layer_order(key[1])))
        for name, layer in keys:
            report.append(f"  {name:<5} {layer:<6} {counts[name, layer, 'paths']:7d} "
                          f"{counts[name, layer, 'vias']:7d}")
    # Differences, the first on screen and all in the report
    shown = report + [f"  {fault}" for fault in faults[:SHOWN]]
    full = report + [f"  {fault}" for fault in faults]
    if examples:
        shown.append("First differences")
        full.append("Differences")
        for number, (name, layer, side, line, statement) in enumerate(examples):
            text = f"  {name} {layer} {side} line {line}: {statement}"
            full.append(text)
            if number < SHOWN:
                shown.append(text)

    # Verdict
    if differences:
        nets = " ".join(sorted({name for name, _, _ in differences}))
        layers = " ".join(sorted({layer for _, layer, _ in differences}, key=layer_order))
        verdict = f"FAIL supply: {sum(differences.values())} statements differ in {nets} on {layers}"
        if faults:
            verdict += f", and {len(faults)} other differences"
    elif faults:
        verdict = f"FAIL supply: {faults[0]}"
        if len(faults) > 1:
            verdict += f", and {len(faults) - 1} other differences"
    else:
        total = sum(len(base[name].statements) for name in SUPPLY_NETS)
        by_net = ", ".join(f"{name} {len(base[name].statements)}" for name in SUPPLY_NETS)
        verdict = f"pass supply: {total} statements equal ({by_net}), connections equal"

    print("\n".join(shown))
    print(verdict)
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(full + [verdict]) + "\n")
    return 1 if faults or differences else 0


if __name__ == "__main__":
    sys.exit(main())
