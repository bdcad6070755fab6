#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_by_unit.py
# Power of a routed database by group and by unit
# ----------------------------------------------------------------------------

import argparse
import collections
import os
import re
import sys

MW = 1e3

# Units by instance-name prefix, in the order of the tables. A lane index
# in the pattern gives one row per lane.
UNITS = [
    ("sample ingest", r"u_sample_ingest\."),
    ("sample reader", r"u_sample_reader\."),
    ("image compensation", r"u_image_comp\."),
    ("lane {}", r"g_lane\[(\d+)\]\.u_user_lane\."),
    ("tone estimator {}", r"g_lane\[(\d+)\]\.u_tone_estimator\."),
    ("residual estimator", r"u_resid_estimator\."),
    ("update unit", r"u_update_unit\."),
    ("sequencer", r"u_sequencer\."),
    ("AXI4-Lite registers", r"u_axi_regs\."),
    ("estimate stream", r"u_est_stream\."),
]
# Named cells outside the units: reset synchronizers, the divider's phase
# registers, lockup latches and spare cells
OUTSIDE_UNITS = r"(u_rst_sync\.|u_rst_axi_sync\.|u_clock_divider\.|scan_lockup_|spare_)"
CLOCK_TREE = "clock tree"
SRAMS = "SRAMs"
OTHER = "other"

# Buffers added by the hold repairs: the layout tool's repair during the
# tree and routing stages, and the hold ECO on the routed database
HOLD_CLASSES = [
    ("repair (hold*)", r"hold\d+$"),
    ("ECO, input ports (eco_hold_input_*)", r"eco_hold_input_\d+$"),
    ("ECO, pins (eco_hold_pin_*)", r"eco_hold_pin_\d+$"),
]

GROUPS = [
    "clock tree",
    "registers",
    "logic",
    "SRAM clock-pin energy",
    "SRAM other Liberty power",
    "SRAM estimate",
]


def fail(text):
    print(f"FAIL power_by_unit: {text}")
    sys.exit(1)


class Cell:
    __slots__ = ("name", "master", "type", "sequential", "clock_out", "power", "inputs", "outputs",
                 "group", "unit")

    def __init__(self, fields):
        self.name = fields[0].replace("\\", "")
        self.master = fields[1]
        self.type = fields[2]
        self.sequential = fields[3] == "1"
        self.clock_out = fields[4] == "1"
        self.power = [float(value) for value in fields[5:9]]
        self.inputs = dict(pin.split("=", 1) for pin in fields[9].split()) if fields[9] else {}
        self.outputs = dict(pin.split("=", 1) for pin in fields[10].split()) if fields[10] else {}
        self.group = None
        self.unit = None


def read_cells(path):
    cells = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "master"] or len(header) != 11:
            fail(f"unexpected header in {path}: {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 11:
                fail(f"{path} line {number} has {len(fields)} fields")
            try:
                cells.append(Cell(fields))
            except ValueError as error:
                fail(f"{path} line {number}: {error}")
    if not cells:
        fail(f"no instances in {path}")
    return cells


# Total of the layout tool's own report, to hold the per-instance sum to it
def report_total(path):
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "Total" and len(fields) >= 5:
                return [float(value) for value in fields[1:5]]
    fail(f"no Total line in {path}")


# Energy of one clock edge at the macro's clock pin, in joules. The rise
# and fall tables must each hold a single value, since a table indexed by
# slew would need the annotated slew.
def clock_pin_energy(liberty):
    text = open(liberty).read()
    cap_unit = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
    volt_unit = re.search(r'voltage_unit\s*:\s*"([\d.]+)(\w+)"', text)
    if not cap_unit or not volt_unit:
        fail(f"no capacitance or voltage unit in {liberty}")
    cap_scale = {"ff": 1e-15, "pf": 1e-12, "nf": 1e-9}[cap_unit.group(2).lower()] * float(cap_unit.group(1))
    volt_scale = {"V": 1.0, "mV": 1e-3}[volt_unit.group(2)] * float(volt_unit.group(1))

    pin = re.search(r"pin\s*\(\s*clk\s*\)\s*\{(.*?)\n\s*\}\s*\n\s*(pin|bus)\s*\(", text, re.S)
    if not pin:
        fail(f"no clk pin in {liberty}")
    energies = {}
    for edge in ("rise_power", "fall_power"):
        table = re.search(edge + r"\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([^\"]+)\"", pin.group(1))
        if not table:
            fail(f"no {edge} on clk in {liberty}")
        values = {float(value) for value in table.group(1).split(",")}
        if len(values) != 1:
            fail(f"{edge} of clk in {liberty} depends on slew: {sorted(values)}")
        energies[edge] = values.pop() * cap_scale * volt_scale * volt_scale
    return energies


def read_key_values(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            key, _, value = line.strip().partition(" ")
            values[key] = value
    return values


def read_tsv(path):
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        return [dict(zip(header, line.rstrip("\n").split("\t"))) for line in handle if line.strip()]


# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

def classify(cells):
    for cell in cells:
        if cell.type == "BLOCK":
            cell.group = "SRAM"
        elif cell.clock_out or cell.master.startswith("ICG"):
            cell.group = "clock tree"
        elif cell.sequential:
            cell.group = "registers"
        else:
            cell.group = "logic"


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

def unit_of_name(name):
    for label, pattern in UNITS:
        match = re.match(pattern, name)
        if match:
            return label.format(*match.groups())
    return None


# Registers and named cells carry their unit in the name. Gates that the
# synthesis flattened, and the buffers of the repairs, take the unit of the
# nearest cell that they feed, searched backwards from the named cells
# breadth first. Cells that feed no named cell, such as output buffers, take
# the unit of the nearest named cell that drives them. Clock nets are not
# followed, and macros start no search, so that the gates in front of an
# SRAM go with the unit that writes it.
def assign_units(cells):
    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    clock_nets = set()
    for cell in cells:
        for net in cell.outputs.values():
            drivers[net].append(cell)
            if cell.clock_out:
                clock_nets.add(net)
        for net in cell.inputs.values():
            loads[net].append(cell)

    frontier = []
    for cell in cells:
        if cell.group == "SRAM":
            cell.unit = SRAMS
        elif cell.group == "clock tree":
            cell.unit = CLOCK_TREE
        elif cell.type == "CORE_WELLTAP" or re.match(OUTSIDE_UNITS, cell.name):
            cell.unit = OTHER
        else:
            cell.unit = unit_of_name(cell.name)
            if cell.unit:
                frontier.append(cell)
    named = len(frontier)

    def search(start, neighbours):
        queue = collections.deque(start)
        reached = 0
        while queue:
            cell = queue.popleft()
            for other in neighbours(cell):
                if other.unit is None:
                    other.unit = cell.unit
                    reached += 1
                    queue.append(other)
        return reached

    def upstream(cell):
        for net in cell.inputs.values():
            if net not in clock_nets:
                yield from drivers[net]

    def downstream(cell):
        for net in cell.outputs.values():
            if net not in clock_nets:
                yield from loads[net]

    backward = search(frontier, upstream)
    forward = search([cell for cell in cells if cell.unit not in (None, CLOCK_TREE, SRAMS)], downstream)
    outside = sum(cell.unit == OTHER for cell in cells)
    unmatched = [cell for cell in cells if cell.unit is None]
    for cell in unmatched:
        cell.unit = OTHER
    return named, outside, backward, forward, unmatched


# Clock tree cells by the unit of the registers that they clock, following
# clock nets down to the sinks and taking the unit that holds most of them
def tree_by_unit(cells):
    loads = collections.defaultdict(list)
    for cell in cells:
        for net in cell.inputs.values():
            loads[net].append(cell)
    served = {}
    for cell in cells:
        if cell.group != "clock tree":
            continue
        sinks = collections.Counter()
        stack = [cell]
        seen = {id(cell)}
        while stack:
            node = stack.pop()
            for net in node.outputs.values():
                for load in loads[net]:
                    if id(load) in seen:
                        continue
                    seen.add(id(load))
                    if load.group == "clock tree":
                        stack.append(load)
                    else:
                        sinks[load.unit] += 1
        served[cell.name] = sinks.most_common(1)[0][0] if sinks else OTHER
    return served


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def mw(value):
    return f"{value * MW:.3f}"


def print_table(title, header, rows, path):
    widths = [max(len(str(row[k])) for row in [header] + rows) for k in range(len(header))]
    print()
    print(title)
    line = "  ".join(str(header[k]).rjust(widths[k]) if k else str(header[k]).ljust(widths[k])
                     for k in range(len(header)))
    print(line)
    print("-" * len(line))
    for row in rows:
        print("  ".join(str(row[k]).rjust(widths[k]) if k else str(row[k]).ljust(widths[k])
                        for k in range(len(header))))
    with open(path, "w") as handle:
        handle.write("\t".join(header) + "\n")
        for row in rows:
            handle.write("\t".join(str(value) for value in row) + "\n")


def power_row(label, count, power, total):
    internal, switching, leakage, whole = power
    return [label, count, mw(internal), mw(switching), mw(leakage), mw(whole), f"{100 * whole / total:.2f}"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tables", required=True, help="folder written by power_by_unit.tcl")
    parser.add_argument("--case", required=True, help="bench test the activity comes from")
    parser.add_argument("--macro-estimate-mw", type=float, default=4.0)
    parser.add_argument("--signoff-mw", type=float, default=None)
    parser.add_argument("--min-annotated", type=float, default=0.95)
    parser.add_argument("--period-ns", type=float, default=0.88888, help="clk period of the bench run")
    args = parser.parse_args()

    tables = args.tables
    for name in ("instances.tsv", "macros.tsv", "annotation.txt", "report_power.txt", "fillers.tsv",
                 "unannotated.txt"):
        if not os.path.isfile(os.path.join(tables, name)):
            fail(f"missing {os.path.join(tables, name)}")

    # ------------------------------------------------------------------------
    # Annotation
    # ------------------------------------------------------------------------

    # Pins on ungated clock nets take the clock's own rate, which the timer
    # prefers to the file's and which equals it there. Pins held by case
    # analysis (test mode, scan enable) are constant in the functional mode.
    annotation = read_key_values(os.path.join(tables, "annotation.txt"))
    try:
        pins = int(annotation["pins"])
        from_file = int(annotation["annotated"])
    except (KeyError, ValueError):
        fail("annotation.txt cannot be parsed")
    origins = collections.Counter()
    with open(os.path.join(tables, "unannotated.txt")) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 4:
                fail(f"unannotated.txt line cannot be parsed: {line.strip()}")
            origins[fields[3]] += 1
    if from_file + sum(origins.values()) != pins:
        fail(f"pin counts disagree: {from_file} + {sum(origins.values())} != {pins}")
    covered = from_file + origins["clock"] + origins["constant"]
    share = covered / pins if pins else 0.0

    print(f"Power of {annotation.get('database')} on the {args.case} case")
    print(f"Activity {annotation.get('activity')}")
    print(f"Nets {annotation.get('nets_read')} read from the activity file, {annotation.get('nets_missed')} "
          f"not in the database, {annotation.get('nets_unknown')} unknown for over a tenth of the run")
    print(f"Pins {pins}: {from_file} from the activity file, {origins['clock']} on ungated clock nets, "
          f"{origins['constant']} constant by case analysis, "
          + ", ".join(f"{count} {origin}" for origin, count in sorted(origins.items())
                      if origin not in ("clock", "constant"))
          + f"; annotated share {100 * share:.2f}%")
    if share < args.min_annotated:
        fail(f"annotated share {100 * share:.2f}% is below {100 * args.min_annotated:.0f}%")

    # ------------------------------------------------------------------------
    # Cells and groups
    # ------------------------------------------------------------------------

    cells = read_cells(os.path.join(tables, "instances.tsv"))
    classify(cells)
    named, outside, backward, forward, unmatched = assign_units(cells)
    served = tree_by_unit(cells)

    fillers = read_tsv(os.path.join(tables, "fillers.tsv"))
    for row in fillers:
        if float(row["total_w_each"]) != 0.0:
            fail(f"filler {row['master']} carries power {row['total_w_each']} W")

    tool_total = report_total(os.path.join(tables, "report_power.txt"))
    cell_total = [sum(cell.power[k] for cell in cells) for k in range(4)]
    if abs(cell_total[3] - tool_total[3]) > 1e-3 * tool_total[3]:
        fail(f"instances sum to {mw(cell_total[3])} mW, report_power gives {mw(tool_total[3])} mW")

    liberty = annotation.get("macro_lib", "")
    if not os.path.isfile(liberty):
        fail(f"no macro Liberty {liberty}")
    energy = clock_pin_energy(liberty)
    edge_energy = (energy["rise_power"] + energy["fall_power"]) / 2

    macros = read_tsv(os.path.join(tables, "macros.tsv"))
    macro_cells = {cell.name: cell for cell in cells if cell.group == "SRAM"}
    if len(macros) != len(macro_cells) or not macros:
        fail(f"{len(macros)} macro rows for {len(macro_cells)} macros")
    for row in macros:
        try:
            row["duty"] = float(row["ce_high_ns"]) / float(row["ce_known_ns"])
        except (KeyError, ValueError, ZeroDivisionError):
            fail(f"enable of {row.get('instance')} has no known time in macros.tsv")
        if row["clk_origin"] not in ("clock", "saif", "user"):
            fail(f"clock of {row['instance']} not annotated ({row['clk_origin']})")
        row["clock_w"] = float(row["clk_density"]) * edge_energy
        cell = macro_cells[row["instance"].replace("\\", "")]
        if row["clock_w"] > cell.power[0] * 1.0001:
            fail(f"clock-pin power of {row['instance']} above its internal power")

    # ------------------------------------------------------------------------
    # By group
    # ------------------------------------------------------------------------

    estimate = args.macro_estimate_mw / MW * len(macros)
    total = cell_total[3] + estimate
    groups = {name: [0, [0.0] * 4] for name in GROUPS}
    for cell in cells:
        if cell.group == "SRAM":
            continue
        entry = groups[cell.group]
        entry[0] += 1
        entry[1] = [a + b for a, b in zip(entry[1], cell.power)]
    clock_pins = sum(row["clock_w"] for row in macros)
    sram = [sum(cell.power[k] for cell in macro_cells.values()) for k in range(4)]
    groups["SRAM clock-pin energy"] = [len(macros), [clock_pins, 0.0, 0.0, clock_pins]]
    groups["SRAM other Liberty power"] = [len(macros), [sram[0] - clock_pins, sram[1], sram[2], sram[3] - clock_pins]]
    groups["SRAM estimate"] = [len(macros), [0.0, 0.0, 0.0, estimate]]

    header = ["group", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "share_pct"]
    rows = [power_row(name, *groups[name], total) for name in GROUPS]
    rows.append(power_row("total", len(cells), [sum(groups[n][1][k] for n in GROUPS) for k in range(4)], total))
    print_table(f"Power by group, {args.case} (mW)", header, rows, os.path.join(tables, "groups.tsv"))

    # ------------------------------------------------------------------------
    # By unit
    # ------------------------------------------------------------------------

    units = collections.OrderedDict()
    lanes = sorted({int(m.group(1)) for cell in cells for m in [re.match(r"g_lane\[(\d+)\]\.", cell.name)] if m})
    for label, pattern in UNITS:
        for lane in (lanes if "{}" in label else [None]):
            units[label.format(lane) if lane is not None else label] = [0, 0, [0.0] * 4]
    for extra in (CLOCK_TREE, SRAMS, OTHER):
        units[extra] = [0, 0, [0.0] * 4]
    for cell in cells:
        if cell.unit not in units:
            fail(f"unit {cell.unit} of {cell.name} has no row")
        entry = units[cell.unit]
        entry[0] += 1
        entry[1] += cell.group == "registers"
        entry[2] = [a + b for a, b in zip(entry[2], cell.power)]
    units[SRAMS][2][3] += estimate
    for label, entry in units.items():
        if entry[0] == 0:
            fail(f"no instance matches unit '{label}'")

    header = ["unit", "cells", "registers", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "share_pct",
              "tree_served_mw"]
    tree_served = collections.Counter()
    for cell in cells:
        if cell.group == "clock tree":
            tree_served[served[cell.name]] += cell.power[3]
    rows = []
    for label, (count, registers, power) in units.items():
        row = power_row(label, count, power, total)
        rows.append(row[:2] + [registers] + row[2:] + [mw(tree_served.get(label, 0.0))])
    rows.append(power_row("total", len(cells), [sum(e[2][k] for e in units.values()) for k in range(4)], total))
    rows[-1] = rows[-1][:2] + [sum(e[1] for e in units.values())] + rows[-1][2:] + [mw(sum(tree_served.values()))]
    print_table(f"Power by unit, {args.case} (mW; SRAMs include the {args.macro_estimate_mw:g} mW estimate each; "
                "tree_served is the clock tree's share by the unit of its sinks)",
                header, rows, os.path.join(tables, "units.tsv"))
    print(f"Units: {named} cells named in a unit, {backward} reached backwards, {forward} forwards; "
          f"other holds {outside} taps and named cells outside the units and "
          f"{len(unmatched)} unmatched cells")
    kinds = collections.Counter(cell.master for cell in unmatched)
    if kinds:
        print("Unmatched by master: " + ", ".join(f"{master} {count}" for master, count in kinds.most_common(8)))
    print("Fillers left out, with no power: " + ", ".join(f"{row['master']} {row['count']}" for row in fillers))

    # ------------------------------------------------------------------------
    # Hold buffers and leakage
    # ------------------------------------------------------------------------

    header = ["hold buffers", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "share_pct"]
    rows = []
    all_hold = [0, [0.0] * 4]
    for label, pattern in HOLD_CLASSES:
        members = [cell for cell in cells if re.match(pattern, cell.name)]
        power = [sum(cell.power[k] for cell in members) for k in range(4)]
        rows.append(power_row(label, len(members), power, total))
        all_hold = [all_hold[0] + len(members), [a + b for a, b in zip(all_hold[1], power)]]
    rows.append(power_row("all hold buffers", *all_hold, total))
    print_table(f"Hold buffers, {args.case} (mW)", header, rows, os.path.join(tables, "hold.tsv"))

    leakage = cell_total[2]
    cell_leakage = leakage - sram[2]
    print(f"\nLeakage {mw(leakage)} mW of {mw(total)} mW: {100 * leakage / total:.2f}% of the total. "
          f"Standard cells {mw(cell_leakage)} mW ({100 * cell_leakage / total:.2f}%), "
          f"SRAM Liberty views {mw(sram[2])} mW ({100 * sram[2] / total:.2f}%).")

    # ------------------------------------------------------------------------
    # SRAMs
    # ------------------------------------------------------------------------

    # The duty is the share of the run with ce high. ce is registered, so
    # that is the share of cycles in which the SRAM is enabled. An ungated
    # clock pin takes an edge's energy twice a period, and a pin gated by ce
    # that power times the duty.
    header = ["sram", "ce_duty", "ce_high_cycles", "clock_pin_mw", "ungated_mw", "gated_by_ce_mw",
              "saving_mw", "liberty_total_mw"]
    period_ns = args.period_ns
    ungated_w = 2 * edge_energy / (period_ns * 1e-9)
    rows = []
    for row in sorted(macros, key=lambda r: r["instance"]):
        duty = row["duty"]
        cell = macro_cells[row["instance"].replace("\\", "")]
        rows.append([row["instance"].replace("\\", "").replace(".u_macro", ""), f"{duty:.4f}",
                     round(float(row["ce_high_ns"]) / period_ns), mw(row["clock_w"]), mw(ungated_w),
                     mw(ungated_w * duty), mw(ungated_w * (1 - duty)), mw(cell.power[3])])
    gated = sum(ungated_w * row["duty"] for row in macros)
    saving = clock_pins - gated
    rows.append(["all", "", "", mw(clock_pins), mw(ungated_w * len(macros)), mw(gated),
                 mw(ungated_w * len(macros) - gated), mw(sram[3])])
    print_table(f"SRAM duty and clock-pin power, {args.case} "
                f"({edge_energy * 1e12:.3f} pJ an edge; mW)", header, rows, os.path.join(tables, "srams.tsv"))

    # ------------------------------------------------------------------------
    # Total
    # ------------------------------------------------------------------------

    header = ["figure", "mw"]
    rows = [["standard cells and SRAM Liberty power", mw(cell_total[3])],
            [f"SRAM estimate ({len(macros)} x {args.macro_estimate_mw:g} mW)", mw(estimate)],
            ["total", mw(total)],
            ["layout tool report_power total", mw(tool_total[3])]]
    if args.signoff_mw is not None:
        rows.append(["sign-off figure on the workload", f"{args.signoff_mw:.3f}"])
        rows.append(["difference to sign-off", f"{total * MW - args.signoff_mw:+.3f}"])
        rows.append(["difference to sign-off (%)", f"{100 * (total * MW - args.signoff_mw) / args.signoff_mw:+.2f}"])
    rows.append(["expected with every SRAM clock gated by ce", mw(total - saving)])
    print_table(f"Total, {args.case}", header, rows, os.path.join(tables, "total.tsv"))
    print("\nPOWER BY UNIT DONE")


if __name__ == "__main__":
    main()
