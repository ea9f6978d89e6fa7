#!/usr/bin/env python3
"""Break a copy of a placed database in build/checks/share and expect check_share to fail on that figure.

Usage: python3 tests/checks/break_share.py [DATABASE]   (default build/flow/4_place.odb)
"""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(ROOT, "scripts", "check_share.py")
BUILD = os.path.join(ROOT, "build", "checks", "share")

EDIT_PROLOGUE = """
import sys
import odb
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
core = block.getCoreArea()
"""

EDIT_EPILOGUE = """
odb.write_db(db, sys.argv[2])
"""

CASES = [
    ("two in five cells swapped to SLVT", "SLVT share", """
cells = [inst for inst in block.getInsts() if inst.getMaster().getName().endswith("_L")
         and not inst.getMaster().getName().startswith("TAPCELL")]
swapped = 0
for inst in cells:
    twin = db.findMaster(inst.getMaster().getName()[:-2] + "_SL")
    if twin is not None and swapped < 0.4 * len(cells):
        inst.swapMaster(twin)
        swapped += 1
print("swapped", swapped, "of", len(cells))
"""),
    ("wide VDD strap added on M6", "M6 grid", """
layer = db.getTech().findLayer("M6")
swire = odb.dbSWire.create(block.findNet("VDD"), "ROUTED")
height = core.dy() * 2 // 10
odb.dbSBox.create(swire, layer, core.xMin(), core.yMin(), core.xMax(), core.yMin() + height, "STRIPE")
"""),
    ("M7 straps doubled in width", "M7 grid", """
layer = db.getTech().findLayer("M7")
for name in ("VDD", "VSS"):
    swire = odb.dbSWire.create(block.findNet(name), "ROUTED")
    for old in list(block.findNet(name).getSWires()):
        for box in list(old.getWires()):
            if not box.isVia() and box.getTechLayer() == layer and box.getDY() > box.getDX():
                odb.dbSBox.create(swire, layer, box.xMin() - box.getDX() // 2, box.yMin(),
                                  box.xMax() + box.getDX() // 2, box.yMax(), "STRIPE")
"""),
    ("M7 tracks removed", "M7 grid", """
grid = block.findTrackGrid(db.getTech().findLayer("M7"))
odb.dbTrackGrid.destroy(grid)
"""),
]


def run_check(database):
    result = subprocess.run([sys.executable, CHECK, database], capture_output=True, text=True, cwd=ROOT)
    items = {}
    for line in result.stdout.splitlines():
        match = re.match(r"^(PASS|FAIL|INFO)\s+(\S.*?)\s{2,}", line)
        if match:
            items[match.group(2)] = match.group(1)
    return result.returncode, items, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description="negative tests of check_share")
    parser.add_argument("database", nargs="?", default="build/flow/4_place.odb")
    arguments = parser.parse_args()
    database = os.path.abspath(os.path.join(ROOT, arguments.database))
    if not os.path.isfile(database):
        print(f"FAIL: {arguments.database} does not exist")
        print("0 passed, 1 failed")
        return 1
    os.makedirs(BUILD, exist_ok=True)

    code, original, output = run_check(database)
    print(f"unbroken database: exit {code}, " + ", ".join(f"{name} {status}" for name, status in original.items()))

    passed = failed = 0
    for number, (label, item, edit) in enumerate(CASES):
        if original.get(item) != "PASS":
            print(f"FAIL  {label}: '{item}' is {original.get(item, 'missing')} on the unbroken database")
            failed += 1
            continue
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
        code, items, output = run_check(broken)
        line = next((text for text in output.splitlines() if f" {item} " in text), "")
        if code != 0 and items.get(item) == "FAIL":
            print(f"PASS  {label}: exit {code}, {line.strip()}")
            passed += 1
        else:
            print(f"FAIL  {label}: exit {code}, '{item}' is {items.get(item, 'missing')}")
            failed += 1
        os.remove(broken)

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
