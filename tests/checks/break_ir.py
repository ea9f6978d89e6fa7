#!/usr/bin/env python3
"""Weaken the grid in copies of a placed database in build/checks/ir and expect ir_end_fed to fail.

Usage: python3 tests/checks/break_ir.py [DATABASE]   (default build/flow/4_place.odb)
"""

import argparse
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(ROOT, "scripts", "ir_end_fed.py")
BUILD = os.path.join(ROOT, "build", "checks", "ir")
NO_REPORT = os.path.join(BUILD, "no_report.json")

EDIT_PROLOGUE = """
import sys
import odb
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
tech = db.getTech()

def straps(layer_name):
    layer = tech.findLayer(layer_name)
    for name in ("VDD", "VSS"):
        for swire in block.findNet(name).getSWires():
            for box in list(swire.getWires()):
                if not box.isVia() and box.getTechLayer() == layer:
                    yield swire, box
"""

EDIT_EPILOGUE = """
odb.write_db(db, sys.argv[2])
"""

# the macros alone must pass on the unbroken grid, so every case runs with no cell power
CASES = [
    ("M7 straps cut to a third of their width", "end-fed", """
for swire, box in list(straps("M7")):
    third = box.getDX() // 3
    odb.dbSBox.create(swire, box.getTechLayer(), box.xMin() + third, box.yMin(), box.xMax() - third, box.yMax(),
                      "STRIPE")
    odb.dbSBox.destroy(box)
"""),
    ("M5 straps removed", "no feed reaches", """
for swire, box in list(straps("M5")):
    odb.dbSBox.destroy(box)
"""),
    ("M7 pins moved off the north and south edges", "no feed point", """
for name in ("VDD", "VSS"):
    for bterm in block.findNet(name).getBTerms():
        for bpin in list(bterm.getBPins()):
            odb.dbBPin.destroy(bpin)
"""),
]


def run_check(database, extra):
    command = [sys.executable, CHECK, database, "--signoff-report", NO_REPORT] + extra
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def judged_lines(output):
    return [line for line in output.splitlines() if line.startswith(("PASS", "FAIL"))]


def main():
    parser = argparse.ArgumentParser(description="negative tests of ir_end_fed")
    parser.add_argument("database", nargs="?", default="build/flow/4_place.odb")
    arguments = parser.parse_args()
    database = os.path.abspath(os.path.join(ROOT, arguments.database))
    if not os.path.isfile(database):
        print(f"FAIL: {arguments.database} does not exist")
        print("0 passed, 1 failed")
        return 1
    os.makedirs(BUILD, exist_ok=True)

    passed = failed = 0
    code, output = run_check(database, ["--cell-mw", "0"])
    if code != 0:
        print("FAIL  unbroken grid with the macros alone does not pass, so no case below can show anything")
        print("      " + "\n      ".join(judged_lines(output)))
        print("0 passed, 1 failed")
        return 1
    print("unbroken grid, macros alone: " + "; ".join(line.split(" at (")[0] for line in judged_lines(output)))

    # a workload well above what the grid carries
    code, output = run_check(database, ["--cell-mw", "60"])
    lines = [line for line in judged_lines(output) if "end-fed" in line]
    if code != 0 and any(line.startswith("FAIL") for line in lines):
        passed += 1
        print(f"PASS  60 mW of cells: exit {code}, {lines[0].split(' at (')[0]}")
    else:
        failed += 1
        print(f"FAIL  60 mW of cells: exit {code}, " + "; ".join(lines))

    code, output = run_check(database, [])
    if code != 0 and "no --cell-mw and no power_mw" in output:
        passed += 1
        print(f"PASS  no power figure: exit {code}")
    else:
        failed += 1
        print(f"FAIL  no power figure: exit {code}")

    for number, (label, expected, edit) in enumerate(CASES):
        script = os.path.join(BUILD, f"edit_{number}.py")
        broken = os.path.join(BUILD, f"broken_{number}.odb")
        with open(script, "w") as handle:
            handle.write(EDIT_PROLOGUE + edit + EDIT_EPILOGUE)
        edit_run = subprocess.run(["openroad", "-python", "-exit", "-no_splash", script, database, broken],
                                  capture_output=True, text=True)
        if edit_run.returncode != 0 or not os.path.isfile(broken):
            print(f"FAIL  {label}: the edit did not run\n{edit_run.stdout}{edit_run.stderr}")
            failed += 1
            continue
        code, output = run_check(broken, ["--cell-mw", "0"])
        hits = [line for line in judged_lines(output) if line.startswith("FAIL") and expected in line]
        if code != 0 and hits:
            passed += 1
            print(f"PASS  {label}: exit {code}, {hits[0].split(' at (')[0]}")
        else:
            failed += 1
            print(f"FAIL  {label}: exit {code}, no FAIL line with '{expected}'")
            print("      " + "\n      ".join(judged_lines(output)))
        os.remove(broken)

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
