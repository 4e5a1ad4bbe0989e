#!/usr/bin/env python3
"""The metal stage's timing comparison, on the build's own tables and on
copies with one figure moved, each of which must pass or fail as its case
says.

usage: compare_test.py REPORTS_DIR WORK_DIR
"""
import os
import subprocess
import sys

reports, work = sys.argv[1], sys.argv[2]
os.makedirs(work, exist_ok=True)
names = ["before_slow", "final_slow", "before_fast", "final_fast"]
tables = {}
for name in names:
    with open(os.path.join(reports, f"timing_{name}.tsv")) as table:
        tables[name] = table.read().splitlines()


def first(lines, kind, touched=None):
    for index, line in enumerate(lines):
        fields = line.split("\t")
        if fields[0] == kind and len(fields) == 5 and fields[2] and (touched is None or fields[4] == touched):
            return index, fields
    sys.exit(f"FAIL no {kind} row to change in the tables")


def moved(kind, column, delta, touched=None, value=None):
    def change(lines):
        lines = list(lines)
        index, fields = first(lines, kind, touched)
        fields[column] = f"{value:.4f}" if value is not None else f"{float(fields[column]) + delta:.4f}"
        lines[index] = "\t".join(fields)
        return lines
    return change


def coupled(column, delta):
    """An untouched endpoint marked as behind a coupled net, with one figure moved;
    the comparison takes the larger mark of the two tables."""
    def change(lines):
        lines = list(lines)
        index, fields = first(lines, "endpoint", "0")
        fields[4] = "2"
        fields[column] = f"{float(fields[column]) + delta:.4f}"
        lines[index] = "\t".join(fields)
        return lines
    return change


def dropped(kind):
    def change(lines):
        lines = list(lines)
        index, fields = first(lines, kind, "0")
        del lines[index]
        return lines
    return change


cases = [
    ("as built", None, True),
    ("a clock arrival 10 ps later", moved("clock", 2, 0.010), False),
    ("an untouched endpoint's setup 10 ps worse", moved("endpoint", 2, -0.010, "0"), False),
    ("an untouched endpoint's hold 10 ps worse", moved("endpoint", 3, -0.010, "0"), False),
    ("a reached endpoint at -0.010 ns setup", moved("endpoint", 2, 0, "1", -0.010), False),
    ("a changed net's slew at 1.6 ns", moved("slew", 2, 0, None, 1.6), False),
    ("a reached endpoint 50 ps worse", moved("endpoint", 2, -0.050, "1"), True),
    ("an endpoint behind a coupled net 3 ps worse", coupled(2, -0.003), True),
    ("an endpoint behind a coupled net 10 ps worse", coupled(2, -0.010), False),
    ("an endpoint behind a coupled net 10 ps worse in hold", coupled(3, -0.010), False),
    ("an endpoint timed before only", dropped("endpoint"), False),
]
failed = 0
for label, change, passes in cases:
    paths = []
    for name in names:
        lines = tables[name]
        if change is not None and name == "final_slow":
            lines = change(lines)
        path = os.path.join(work, f"{name}.tsv")
        with open(path, "w") as out:
            out.write("\n".join(lines) + "\n")
        paths.append(path)
    result = subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), "../../flow/metal_compare.py"),
                             os.path.join(work, "report.txt")] + paths, capture_output=True, text=True)
    verdict = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else "no output"
    ok = (result.returncode == 0) == passes and verdict.endswith("PASS" if passes else "FAIL")
    failed += not ok
    print(f"{'ok  ' if ok else 'MISS'} {label}: {verdict}")
print("METAL COMPARE TEST " + ("PASS" if not failed else f"FAIL ({failed} cases)"))
sys.exit(1 if failed else 0)
