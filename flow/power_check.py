#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_check.py
# Release 1.3's power against the grade's
# ----------------------------------------------------------------------------

"""Fails unless release 1.3's power on the idle-heavy case lies at least
20% below the grade's on the same case, and each SRAM's clock-pin power on
the workload lies within 10% of its clock-pin energy times its enabled share
(0.01 mW for an SRAM that is never enabled). Each argument is a case folder
of flow/power_by_unit.py, which holds tables/."""

import argparse
import csv
import sys
from pathlib import Path

EDGE_MW = 3.026
IDLE_CUT = 0.20
PIN_TOLERANCE = 0.10
PIN_FLOOR_MW = 0.01


def rows(path):
    if not path.is_file():
        sys.exit(f"FAIL power_check: {path} is missing")
    with open(path, newline="") as handle:
        found = list(csv.DictReader(handle, delimiter="\t"))
    if not found:
        sys.exit(f"FAIL power_check: {path} holds no rows")
    return found


def total(folder):
    for row in rows(folder / "tables" / "total.tsv"):
        if row["figure"] == "total":
            return float(row["mw"])
    sys.exit(f"FAIL power_check: no total in {folder}/tables/total.tsv")


parser = argparse.ArgumentParser()
parser.add_argument("--release-workload", type=Path, required=True, help="release 1.3's workload case")
parser.add_argument("--release-gaps", type=Path, required=True, help="release 1.3's idle-heavy case")
parser.add_argument("--grade-gaps", type=Path, required=True, help="the grade's idle-heavy case")
args = parser.parse_args()

misses = 0

# Idle-heavy case
release_gaps = total(args.release_gaps)
grade_gaps = total(args.grade_gaps)
limit = (1.0 - IDLE_CUT) * grade_gaps
cut = 100.0 * (1.0 - release_gaps / grade_gaps)
verdict = "pass" if release_gaps <= limit else "FAIL"
misses += verdict == "FAIL"
print(f"{verdict} gaps: {release_gaps:.2f} mW against the grade's {grade_gaps:.2f} mW, "
      f"{cut:.1f}% lower (at most {limit:.2f} mW)")

# SRAM clock pins on the workload
print(f"{'SRAM':16s} {'enabled':>8s} {'expected_mw':>12s} {'clock_pin_mw':>13s}")
srams = [row for row in rows(args.release_workload / "tables" / "srams.tsv") if row["sram"] != "all"]
if len(srams) != 9:
    print(f"FAIL {len(srams)} SRAMs in the table, 9 expected")
    misses += 1
for row in srams:
    duty = float(row["ce_duty"])
    expected = EDGE_MW * duty
    measured = float(row["clock_pin_mw"])
    allowed = max(PIN_TOLERANCE * expected, PIN_FLOOR_MW)
    verdict = "pass" if abs(measured - expected) <= allowed else "FAIL"
    misses += verdict == "FAIL"
    print(f"{row['sram']:16s} {duty:8.4f} {expected:12.3f} {measured:13.3f}  {verdict}")

if misses:
    print(f"POWER CHECK FAIL ({misses})")
    sys.exit(1)
print("POWER CHECK PASS")
