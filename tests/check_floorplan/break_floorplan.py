#!/usr/bin/env python3
"""Break one floorplan item in a copy of a database and expect check_floorplan to fail on that item.

Usage: python3 tests/check_floorplan/break_floorplan.py [DATABASE]
"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(ROOT, "scripts", "check_floorplan.py")
DEFAULT_DATABASE = "build/flow/2_floorplan.odb"

# each case edits the database in an openroad session of its own
EDIT_PROLOGUE = """
import sys
import odb
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
"""

EDIT_EPILOGUE = """
odb.write_db(db, sys.argv[2])
"""

CASES = [
    ("macro turned to R180", "macro orientation", """
macro = next(inst for inst in block.getInsts() if inst.getMaster().isBlock())
macro.setPlacementStatus("PLACED")
macro.setOrient("R180")
"""),
    ("lane input moved to the south edge", "pins lane inputs", """
term = block.findBTerm("lane0_tvalid")
layer = db.getTech().findLayer("M5")
for pin in list(term.getBPins()):
    odb.dbBPin.destroy(pin)
die = block.getDieArea()
pin = odb.dbBPin.create(term)
x = (die.xMin() + die.xMax()) // 2
odb.dbBox.create(pin, layer, x, die.yMin(), x + 24, die.yMin() + 96)
pin.setPlacementStatus("PLACED")
"""),
    ("channel blockages removed", "channel keep-outs", """
for blockage in list(block.getBlockages()):
    odb.dbBlockage.destroy(blockage)
"""),
    ("scan_out port removed", "scan ports", """
odb.dbBTerm.destroy(block.findBTerm("scan_out[15]"))
"""),
]


def run_check(database):
    result = subprocess.run([sys.executable, CHECK, database], capture_output=True, text=True, cwd=ROOT)
    items = {}
    for line in result.stdout.splitlines():
        match = re.match(r"^(PASS|FAIL|INFO|SKIPPED|NOT CHECKED)\s+(\S.*?)\s{2,}", line)
        if match:
            items[match.group(2)] = match.group(1)
    return result.returncode, items, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description="negative tests of check_floorplan")
    parser.add_argument("database", nargs="?", default=DEFAULT_DATABASE)
    arguments = parser.parse_args()
    database = os.path.abspath(arguments.database)
    if not os.path.isfile(database):
        print(f"FAIL: {arguments.database} does not exist")
        print("0 passed, 1 failed")
        return 1

    _, original, _ = run_check(database)
    passed = failed = 0
    work = tempfile.mkdtemp(prefix="check_floorplan_")
    try:
        for label, item, edit in CASES:
            if original.get(item) != "PASS":
                print(f"FAIL  {label}: '{item}' is {original.get(item, 'missing')} on the unbroken database")
                failed += 1
                continue
            broken = os.path.join(work, "broken.odb")
            script = os.path.join(work, "edit.py")
            with open(script, "w") as handle:
                handle.write(EDIT_PROLOGUE + edit + EDIT_EPILOGUE)
            edit_run = subprocess.run(["openroad", "-python", "-exit", "-no_splash", script, database, broken],
                                      capture_output=True, text=True)
            if edit_run.returncode != 0 or not os.path.isfile(broken):
                print(f"FAIL  {label}: the edit did not run\n{edit_run.stdout}{edit_run.stderr}")
                failed += 1
                continue
            code, items, output = run_check(broken)
            others = sorted(name for name, status in items.items()
                            if status == "FAIL" and original.get(name) != "FAIL" and name != item)
            also = f" (also failing: {', '.join(others)})" if others else ""
            if code != 0 and items.get(item) == "FAIL":
                print(f"PASS  {label}: '{item}' fails and the check exits {code}{also}")
                passed += 1
            else:
                print(f"FAIL  {label}: exit {code}, '{item}' is {items.get(item, 'missing')}{also}")
                failed += 1
            os.remove(broken)
    finally:
        shutil.rmtree(work, ignore_errors=True)

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
