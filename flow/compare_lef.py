#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_lef.py
# Macro size and pins of two abstracts compared
# ----------------------------------------------------------------------------

import argparse
import collections
import os
import re
import sys
from decimal import Decimal

NUMBER = r"-?(?:\d+\.?\d*|\.\d+)"
MASK = r"(?:MASK (\d+) )?"
RECT = re.compile(rf"RECT {MASK}({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER})")
POLYGON = re.compile(rf"POLYGON {MASK}({NUMBER} {NUMBER}(?: {NUMBER} {NUMBER}){{2,}})")
VIA = re.compile(rf"VIA {MASK}({NUMBER}) ({NUMBER}) (\S+)")
LAYER = re.compile(r"LAYER (\S+(?: (?:EXCEPTPGNET|SPACING \S+|DESIGNRULEWIDTH \S+))*)")
SIZE = re.compile(rf"SIZE ({NUMBER}) BY ({NUMBER})")
PIN_STATEMENTS = {"DIRECTION": re.compile(r"DIRECTION (INPUT|OUTPUT(?: TRISTATE)?|INOUT|FEEDTHRU)"),
                  "USE": re.compile(r"USE (SIGNAL|ANALOG|POWER|GROUND|CLOCK)"),
                  "SHAPE": re.compile(r"SHAPE (ABUTMENT|RING|FEEDTHRU)")}
MACRO_STATEMENTS = {"CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "FIXEDMASK"}

# Lines that open or close a block carry no semicolon
BLOCKS = {"MACRO", "PIN", "PORT", "OBS", "END"}

Shape = collections.namedtuple("Shape", "layer kind mask coords")


class LefError(Exception):
    pass


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

def statements(path):
    """Statements with the line each starts on, without their semicolon."""
    pending, start = [], 0
    with open(path, encoding="ascii") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            if not pending and words[0] in BLOCKS and ";" not in words:
                yield number, words
                continue
            for word in words:
                if not pending:
                    start = number
                if word == ";":
                    yield start, pending
                    pending = []
                else:
                    pending.append(word)
    if pending:
        raise LefError(f"{path}:{start}: statement without a semicolon: {' '.join(pending)[:120]}")


def parse_shape(layer, text):
    for kind, pattern in (("RECT", RECT), ("POLYGON", POLYGON), ("VIA", VIA)):
        match = pattern.fullmatch(text)
        if match:
            break
    else:
        return None
    mask = match.group(1) or ""
    if kind == "RECT":
        x1, y1, x2, y2 = map(Decimal, match.group(2, 3, 4, 5))
        return Shape(layer, kind, mask, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    if kind == "POLYGON":
        values = [Decimal(value) for value in match.group(2).split()]
        points = list(zip(values[::2], values[1::2]))
        turns = [points[index:] + points[:index] for index in range(len(points))]
        first = min(turns + [turn[::-1] for turn in turns])
        return Shape(layer, kind, mask, tuple(value for point in first for value in point))
    return Shape("", kind, mask, (Decimal(match.group(2)), Decimal(match.group(3)), match.group(4)))


def read_lef(path):
    if not os.path.isfile(path):
        raise LefError(f"no file {path}")
    if os.path.getsize(path) == 0:
        raise LefError(f"{path} is empty")

    found = macro = pin = port = obs = layer = None
    for line, words in statements(path):
        text = " ".join(words)
        head = words[0]
        closes = head == "END" and len(words) == 1
        why = None

        if macro is None:
            if head == "MACRO":
                if found:
                    why = "second MACRO"
                elif len(words) != 2:
                    why = "unparsed MACRO line"
                else:
                    macro = found = {"name": words[1], "size": None, "statements": {}, "pins": {},
                                     "obs": collections.Counter()}
        elif port is not None or obs is not None:
            if closes:
                if port == []:
                    why = "PORT without shapes"
                elif port:
                    pin["ports"].append(frozenset(port))
                port = obs = None
            elif head == "LAYER":
                match = LAYER.fullmatch(text)
                layer = match.group(1) if match else None
                why = None if match else "unparsed LAYER"
            else:
                shape = parse_shape(layer, text)
                if shape is None:
                    why = f"unparsed line in {'OBS' if port is None else 'PORT'}"
                elif shape.kind != "VIA" and layer is None:
                    why = "shape ahead of any LAYER"
                elif port is None:
                    obs[shape.layer or "VIA"] += 1
                else:
                    port.append(shape)
        elif pin is not None:
            if head == "PORT" and len(words) == 1:
                port, layer = [], None
            elif head == "END" and len(words) == 2:
                if words[1] != pin["name"]:
                    why = f"END {words[1]} inside PIN {pin['name']}"
                elif not pin["ports"]:
                    why = f"PIN {pin['name']} without a PORT"
                else:
                    macro["pins"][pin["name"]] = pin
                    pin = None
            elif head in PIN_STATEMENTS and PIN_STATEMENTS[head].fullmatch(text):
                if head in pin:
                    why = f"second {head}"
                pin[head] = text.split(None, 1)[1]
            else:
                why = f"unparsed line in PIN {pin['name']}"
        elif head == "PIN" and len(words) == 2:
            if words[1] in macro["pins"]:
                why = f"second PIN {words[1]}"
            pin = {"name": words[1], "ports": []}
        elif head == "OBS" and len(words) == 1:
            obs, layer = macro["obs"], None
        elif head == "END" and len(words) == 2 and words[1] == macro["name"]:
            macro = None
        elif head == "SIZE" and SIZE.fullmatch(text):
            if macro["size"]:
                why = "second SIZE"
            macro["size"] = tuple(map(Decimal, SIZE.fullmatch(text).group(1, 2)))
        elif head in MACRO_STATEMENTS:
            if head in macro["statements"]:
                why = f"second {head}"
            macro["statements"][head] = text
        else:
            why = f"unparsed line in MACRO {macro['name']}"

        if why:
            raise LefError(f"{path}:{line}: {why}: {text[:120]}")

    if found is None:
        raise LefError(f"{path}: no MACRO")
    if macro is not None:
        raise LefError(f"{path}: MACRO {found['name']} has no END")
    if found["size"] is None:
        raise LefError(f"{path}: MACRO {found['name']} has no SIZE")
    if not found["pins"]:
        raise LefError(f"{path}: MACRO {found['name']} has no PIN")
    return found


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def shape_text(shape):
    mask = f" MASK {shape.mask}" if shape.mask else ""
    return f"{shape.layer} {shape.kind}{mask} {' '.join(str(value) for value in shape.coords)}".lstrip()


def size_text(macro):
    return f"{macro['size'][0]} x {macro['size'][1]}"


def shape_differences(name, reference_ports, candidate_ports):
    old = set().union(*reference_ports)
    new = set().union(*candidate_ports)
    missing = sorted(old - new)
    extra = sorted(new - old)
    lines = []

    # Same place on another layer or mask, then same layer elsewhere
    for same in (lambda shape: (shape.kind, shape.coords), lambda shape: (shape.layer, shape.kind)):
        for shape in list(missing):
            match = next((other for other in extra if same(other) == same(shape)), None)
            if match is None:
                continue
            if match.coords != shape.coords:
                change = "shape moved"
            else:
                change = "layer changed" if match.layer != shape.layer else "mask changed"
            lines.append(f"pin {name}: {change}: {shape_text(shape)} -> {shape_text(match)}")
            missing.remove(shape)
            extra.remove(match)

    lines += [f"pin {name}: shape missing: {shape_text(shape)}" for shape in missing]
    lines += [f"pin {name}: shape extra: {shape_text(shape)}" for shape in extra]
    if not lines and collections.Counter(reference_ports) != collections.Counter(candidate_ports):
        lines.append(f"pin {name}: shapes grouped differently, "
                     f"PORTs {len(reference_ports)} -> {len(candidate_ports)}")
    return lines


def compare(reference, candidate):
    differences = []
    if reference["name"] != candidate["name"]:
        differences.append(f"macro name changed: {reference['name']} -> {candidate['name']}")
    if reference["size"] != candidate["size"]:
        differences.append(f"size changed: {size_text(reference)} -> {size_text(candidate)}")
    for keyword in sorted(set(reference["statements"]) | set(candidate["statements"])):
        before = reference["statements"].get(keyword, "none")
        after = candidate["statements"].get(keyword, "none")
        if before != after:
            differences.append(f"macro {keyword} changed: {before} -> {after}")

    old, new = reference["pins"], candidate["pins"]
    differences += [f"pin missing: {name}" for name in old if name not in new]
    differences += [f"pin extra: {name}" for name in new if name not in old]
    equal = 0
    for name in (name for name in old if name in new):
        count = len(differences)
        for keyword in PIN_STATEMENTS:
            before = old[name].get(keyword, "none")
            after = new[name].get(keyword, "none")
            if before != after:
                differences.append(f"pin {name}: {keyword.lower()} changed: {before} -> {after}")
        differences += shape_differences(name, old[name]["ports"], new[name]["ports"])
        equal += len(differences) == count
    return differences, equal


def layer_table(reference, candidate):
    counts = {}
    for column, macro in enumerate((reference, candidate)):
        for pin in macro["pins"].values():
            for shape in set().union(*pin["ports"]):
                counts.setdefault(shape.layer or "VIA", [0, 0])[column] += 1
    lines = ["Port shapes by layer", f"  {'layer':<6} {'reference':>10} {'candidate':>10}"]
    for layer in sorted(counts, key=lambda name: [int(part) if part.isdigit() else part
                                                  for part in re.split(r"(\d+)", name)]):
        lines.append(f"  {layer:<6} {counts[layer][0]:10d} {counts[layer][1]:10d}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Compare the size and pins of two LEF abstracts")
    parser.add_argument("reference", help="LEF that the candidate must match")
    parser.add_argument("candidate", help="LEF under test")
    parser.add_argument("--report", help="file for the full comparison")
    arguments = parser.parse_args()

    lines = [f"Reference  {arguments.reference}", f"Candidate  {arguments.candidate}"]
    macros, errors = [], []
    for path in (arguments.reference, arguments.candidate):
        try:
            macros.append(read_lef(path))
        except (LefError, OSError, UnicodeDecodeError) as error:
            errors.append(str(error))

    if errors:
        lines += [f"  {error}" for error in errors]
        verdict = f"LEF FAIL: {errors[0]}"
        differences = errors
    else:
        reference, candidate = macros
        differences, equal = compare(reference, candidate)
        lines += layer_table(reference, candidate)

        # The inside differs by design, so blockages are counted only
        lines.append(f"OBS not compared, the inside may differ: "
                     f"reference {sum(reference['obs'].values())} shapes, "
                     f"candidate {sum(candidate['obs'].values())} shapes")
        if differences:
            lines += ["Differences"] + [f"  {line}" for line in differences]
            count = len(differences)
            verdict = f"LEF FAIL: {count} difference{'s' * (count > 1)}, first: {differences[0]}"
        else:
            lines.append("No differences")
            verdict = f"LEF PASS: {equal} pins equal, size {size_text(reference)}"

    lines.append(verdict)
    print("\n".join(lines))
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
