#!/usr/bin/env python3
import argparse
import csv
import sys

COLUMNS = ["cycle", "stage", "registers", "startpoint", "endpoint", "setup", "hold"]


def fail(message):
    print(f"FAIL stages: {message}")
    sys.exit(1)


def read_table(path):
    try:
        with open(path, newline="") as table:
            rows = list(csv.DictReader(table, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    if not rows or list(rows[0].keys()) != COLUMNS:
        fail(f"{path} holds no stage table")
    return rows


def slack(text):
    try:
        return float(text)
    except ValueError:
        return None


parser = argparse.ArgumentParser(description="Loop stage table at the slow and fast corners.")
parser.add_argument("slow", help="table of the slow corner's session")
parser.add_argument("fast", help="table of the fast corner's session")
arguments = parser.parse_args()

slow_rows = read_table(arguments.slow)
fast_rows = read_table(arguments.fast)
if [(row["cycle"], row["stage"]) for row in slow_rows] != [(row["cycle"], row["stage"]) for row in fast_rows]:
    fail("the two corners list different stages")

# TABLE
# Start and end are those of the slow corner's worst setup path. Setup and hold are given at both
# corners.
print(f"{'cycle':>5}  {'stage':<40} {'regs':>6} {'setup SS':>9} {'setup FF':>9} {'hold SS':>8} {'hold FF':>8}  "
      f"startpoint -> endpoint")
failed = []
for slow, fast in zip(slow_rows, fast_rows):
    slacks = [slack(slow["setup"]), slack(fast["setup"]), slack(slow["hold"]), slack(fast["hold"])]
    shown = [f"{value:.1f}" if value is not None else "none" for value in slacks]
    print(f"{slow['cycle']:>5}  {slow['stage']:<40} {slow['registers']:>6} {shown[0]:>9} {shown[1]:>9} {shown[2]:>8} "
          f"{shown[3]:>8}  {slow['startpoint']} -> {slow['endpoint']}")
    if None in slacks or min(slacks) < 0:
        failed.append(slow["cycle"])

# VERDICT
setup_values = [slack(row["setup"]) for row in slow_rows + fast_rows]
worst = min((value for value in setup_values if value is not None), default=None)
hold_values = [slack(row["hold"]) for row in slow_rows + fast_rows]
worst_hold = min((value for value in hold_values if value is not None), default=None)
figures = f"{len(slow_rows)} stages"
if worst is not None and worst_hold is not None:
    figures += f", worst setup {worst:.1f} ps, worst hold {worst_hold:.1f} ps"
if failed:
    fail(f"stages at cycles {', '.join(failed)} have no path or a negative slack; {figures}")
print(f"PASS stages: {figures}")
