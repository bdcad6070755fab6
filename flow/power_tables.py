#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_tables.py
# Release 1.3 against release 1.4, by group and unit
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

GROUPS = [
    "clock tree",
    "registers",
    "logic",
    "SRAM clock-pin energy",
    "SRAM other Liberty power",
    "SRAM estimate",
]
GROUP_COLUMNS = ["group", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "share_pct"]
UNIT_COLUMNS = ["unit", "cells", "registers", "internal_mw", "switching_mw", "leakage_mw", "total_mw",
                "share_pct", "tree_served_mw"]
SRAM_COLUMNS = ["sram", "ce_duty", "ce_high_cycles", "clock_pin_mw", "ungated_mw", "gated_by_ce_mw",
                "saving_mw", "liberty_total_mw"]
TOTAL_COLUMNS = ["figure", "mw"]
ANNOTATION_KEYS = ["pins", "annotated", "database", "duration_ns"]
SRAM_COUNT = 9

# Rows are rounded to 1 uW, so a sum of rows may differ from its total row
# by half of that for each row
ROUNDING_MW = 0.0005

RELEASES = ["1.3", "1.4"]
CASE_TITLES = {
    "workload": "Workload",
    "gaps": "Idle-heavy case",
    "users4": "Four-user case",
}
CASE_TEXT = {
    "workload": "The workload runs three frames of one user back to back, with three, three and two "
                "iterations, which enables one channel SRAM.",
    "gaps": "The idle-heavy case runs six frames of one to three users, drawn from four, with gaps of "
            "every length between them, which enables three channel SRAMs.",
    "users4": "The four-user case runs one frame of four users, which enables all four channel SRAMs. "
              "It shows what a parent with four users sees.",
}
GOALS = {
    "workload": "at most release 1.3's",
}


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_text(path):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    text = path.read_text()
    if not text:
        raise InputError(f"{path} is empty")
    if not text.endswith("\n"):
        raise InputError(f"{path} ends in mid-line")
    return text


def number(path, line_number, column, text):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{path} line {line_number}: {column} '{text}' is not a number") from None


def read_table(path, columns, blank_allowed=()):
    lines = read_text(path).splitlines()
    header = lines[0].split("\t")
    if header != columns:
        raise InputError(f"{path} line 1: header {header}, expected {columns}")
    rows = []
    for line_number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise InputError(f"{path} line {line_number}: {len(fields)} fields, {len(columns)} expected")
        row = {columns[0]: fields[0]}
        for column, field in zip(columns[1:], fields[1:]):
            if field == "" and column in blank_allowed:
                row[column] = None
            else:
                row[column] = number(path, line_number, column, field)
        rows.append(row)
    if not rows:
        raise InputError(f"{path} holds no rows")
    return rows


def check_sum(path, rows, key):
    parts, total = rows[:-1], rows[-1]
    if total[key] != "total":
        raise InputError(f"{path}: the last row is '{total[key]}', not the total")
    summed = sum(row["total_mw"] for row in parts)
    if abs(summed - total["total_mw"]) > ROUNDING_MW * len(parts) + 1e-9:
        raise InputError(f"{path}: rows sum to {summed:.3f} mW, the total row says {total['total_mw']:.3f} mW")


def read_case(root, case):
    folder = root / case / case

    run = read_text(folder / "run.txt").strip()
    match = re.fullmatch(r"\+test=(\S+) \+period_ns=([0-9.]+)", run)
    if not match:
        raise InputError(f"{folder / 'run.txt'}: '{run}' is not a bench run line")
    if match.group(1) != case:
        raise InputError(f"{folder / 'run.txt'}: the run is of {match.group(1)}, not {case}")
    period_ns = float(match.group(2))

    log = read_text(folder / "sim.log")
    if not re.search(r"^BENCH PASS$", log, re.M):
        raise InputError(f"{folder / 'sim.log'}: no BENCH PASS")
    match = re.search(rf"^run {re.escape(case)}: (\d+) cycles", log, re.M)
    if not match:
        raise InputError(f"{folder / 'sim.log'}: no cycle count of the run")
    cycles = int(match.group(1))

    tables = folder / "tables"
    annotation = {}
    path = tables / "annotation.txt"
    for line_number, line in enumerate(read_text(path).splitlines(), start=1):
        fields = line.split(" ", 1)
        if len(fields) != 2 or not fields[1]:
            raise InputError(f"{path} line {line_number}: '{line}' is not a key and a value")
        annotation[fields[0]] = fields[1]
    for key in ANNOTATION_KEYS:
        if key not in annotation:
            raise InputError(f"{path}: no {key}")
    pins = number(path, 0, "pins", annotation["pins"])
    annotated = number(path, 0, "annotated", annotation["annotated"])

    path = tables / "groups.tsv"
    groups = read_table(path, GROUP_COLUMNS)
    names = [row["group"] for row in groups]
    if names != GROUPS + ["total"]:
        raise InputError(f"{path}: groups {names}, expected {GROUPS + ['total']}")
    check_sum(path, groups, "group")

    path = tables / "units.tsv"
    units = read_table(path, UNIT_COLUMNS)
    check_sum(path, units, "unit")

    path = tables / "srams.tsv"
    srams = read_table(path, SRAM_COLUMNS, blank_allowed=("ce_duty", "ce_high_cycles"))
    if len(srams) != SRAM_COUNT + 1 or srams[-1]["sram"] != "all":
        raise InputError(f"{path}: {len(srams) - 1} SRAM rows and '{srams[-1]['sram']}' last, "
                         f"expected {SRAM_COUNT} and 'all'")
    for row in srams[:-1]:
        if row["ce_duty"] is None:
            raise InputError(f"{path}: {row['sram']} has no duty")

    path = tables / "total.tsv"
    totals = {row["figure"]: row["mw"] for row in read_table(path, TOTAL_COLUMNS)}
    if "total" not in totals:
        raise InputError(f"{path}: no total")
    for name, table in (("groups", groups), ("units", units)):
        if abs(table[-1]["total_mw"] - totals["total"]) > 2 * ROUNDING_MW:
            raise InputError(f"{path}: total {totals['total']:.3f} mW, the {name} table's "
                             f"{table[-1]['total_mw']:.3f} mW")

    # The build folder may be a link: its target is shown as build/
    database = annotation["database"]
    build = str(Path("build").resolve()) + "/"
    if database.startswith(build):
        database = "build/" + database[len(build):]

    return {
        "period_ns": period_ns,
        "cycles": cycles,
        "database": database,
        "annotated_pct": 100.0 * annotated / pins if pins else 0.0,
        "groups": {row["group"]: row for row in groups},
        "units": units,
        "srams": srams[:-1],
        "total": totals["total"],
    }


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def mw(value):
    return f"{value:.3f}"


def change(before, after):
    return f"{after - before:+.3f}"


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def heading(text, mark):
    return [text, mark * len(text), ""]


def report(cases, data):
    old, new = "Release 1.3 estimate (mW)", "Release 1.4 estimate (mW)"
    period_ns = data["1.3"][cases[0]]["period_ns"]
    lines = [
        "=" * 44,
        "Yushan-EST Power of Releases 1.3 and 1.4",
        "=" * 44,
        "",
        "Release 1.4 has release 1.3's RTL with its own ID, at the grade's clock of "
        f"{1000.0 / period_ns:.1f} MHz ({1000.0 * period_ns:.2f} ps), and is laid out again with every "
        "gated register group clocked at the ungated registers' mean. Both releases run the same "
        "testbench cases with the same timed SRAM model.",
        "",
        "Every power figure below is an estimate. The activity comes from a gate-level simulation of "
        "the routed netlist with no delays other than 1 ps on register outputs, in which the kit's RVT "
        "cell models stand in for every threshold flavour. Power is computed at TT with the routed "
        "parasitics. The SRAMs' Liberty view is typical-only, and each SRAM also counts the "
        "requirement's 4 mW estimate.",
        "",
    ]

    lines += heading("1. Totals", "=")
    lines += ["The estimated total power of each case is given in the following table. The four-user "
              "case is stated with no goal.", ""]
    rows = []
    for case in cases:
        before, after = data["1.3"][case]["total"], data["1.4"][case]["total"]
        percent = 100.0 * (after - before) / before if before else 0.0
        rows.append([case, mw(before), mw(after), change(before, after), f"{percent:+.1f}",
                     GOALS.get(case, "none")])
    lines += table(["Case", old, new, "Change (mW)", "Change (%)", "Goal of release 1.4"], rows)
    lines.append("")

    for index, case in enumerate(cases, start=2):
        title = CASE_TITLES.get(case, case)
        lines += heading(f"{index}. {title} ({case})", "=")
        text = CASE_TEXT.get(case, "")
        cycles = data["1.3"][case]["cycles"], data["1.4"][case]["cycles"]
        if cycles[0] == cycles[1]:
            length = f"The run takes {cycles[0]} clock cycles on both releases."
        else:
            length = f"The run takes {cycles[0]} clock cycles on release 1.3 and {cycles[1]} on release 1.4."
        lines += [f"{text} {length}".lstrip(), ""]

        lines += heading(f"{index}.1 By group", "-")
        lines += ["The estimated power by group is given in the following table.", ""]
        rows = []
        for group in GROUPS + ["total"]:
            before = data["1.3"][case]["groups"][group]
            after = data["1.4"][case]["groups"][group]
            rows.append([group, int(before["cells"]), int(after["cells"]), mw(before["total_mw"]),
                         mw(after["total_mw"]), change(before["total_mw"], after["total_mw"])])
        lines += table(["Group", "Cells, 1.3", "Cells, 1.4", old, new, "Change (mW)"], rows)
        lines.append("")

        lines += heading(f"{index}.2 By unit", "-")
        lines += ["The estimated power by unit is given in the following table. Each unit holds its "
                  "own cells and the logic traced to them from its registers, and the SRAMs include "
                  "the 4 mW estimate each.", ""]
        before_units = {row["unit"]: row for row in data["1.3"][case]["units"]}
        after_units = {row["unit"]: row for row in data["1.4"][case]["units"]}
        if list(before_units) != list(after_units):
            raise InputError(f"{case}: the releases' unit tables list different units: "
                             f"{list(before_units)} and {list(after_units)}")
        rows = []
        for unit, before in before_units.items():
            after = after_units[unit]
            rows.append([unit, mw(before["total_mw"]), mw(after["total_mw"]),
                         change(before["total_mw"], after["total_mw"])])
        lines += table(["Unit", old, new, "Change (mW)"], rows)
        lines.append("")

        lines += heading(f"{index}.3 SRAM clock pins", "-")
        lines += ["The share of cycles with each SRAM enabled and the estimated power of its clock pin "
                  "are given in the following table.", ""]
        before_srams = {row["sram"]: row for row in data["1.3"][case]["srams"]}
        after_srams = {row["sram"]: row for row in data["1.4"][case]["srams"]}
        if list(before_srams) != list(after_srams):
            raise InputError(f"{case}: the releases' SRAM tables list different SRAMs")
        rows = []
        for sram, before in before_srams.items():
            after = after_srams[sram]
            rows.append([sram, f"{before['ce_duty']:.4f}", f"{after['ce_duty']:.4f}",
                         mw(before["clock_pin_mw"]), mw(after["clock_pin_mw"])])
        lines += table(["SRAM", "Enabled, 1.3", "Enabled, 1.4", "Clock pin, 1.3 estimate (mW)",
                        "Clock pin, 1.4 estimate (mW)"], rows)
        lines.append("")

    lines += heading(f"{len(cases) + 2}. Sources", "=")
    lines += ["The routed database of each run and the share of its cell pins that take their "
              "activity from the simulation are given in the following table.", ""]
    rows = []
    for release in RELEASES:
        for case in cases:
            run = data[release][case]
            rows.append([release, case, run["database"], run["cycles"], f"{run['annotated_pct']:.2f}"])
    lines += table(["Release", "Case", "Database", "Cycles", "Pins from the simulation (%)"], rows)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release-1-3", type=Path, required=True, help="release 1.3's power folder")
    parser.add_argument("--release-1-4", type=Path, required=True, help="release 1.4's power folder")
    parser.add_argument("--cases", nargs="+", required=True)
    parser.add_argument("--output", type=Path, required=True)
    args = parser.parse_args()

    args.output.unlink(missing_ok=True)
    roots = {"1.3": args.release_1_3, "1.4": args.release_1_4}
    try:
        data = {release: {case: read_case(roots[release], case) for case in args.cases}
                for release in RELEASES}
        for case in args.cases:
            periods = {data[release][case]["period_ns"] for release in RELEASES}
            if len(periods) != 1:
                raise InputError(f"{case}: the releases ran at different periods {sorted(periods)}")
        text = report(args.cases, data)
    except InputError as error:
        print(f"POWER TABLES FAIL: {error}")
        sys.exit(1)

    partial = args.output.with_suffix(".part")
    partial.write_text(text)
    partial.rename(args.output)
    for case in args.cases:
        before, after = data["1.3"][case]["total"], data["1.4"][case]["total"]
        print(f"{case:10s} release 1.3 {before:8.3f} mW, release 1.4 {after:8.3f} mW (estimates)")
    print("POWER TABLES WRITTEN")


if __name__ == "__main__":
    main()
