#!/usr/bin/env python3
"""Break one floorplan item in a copy of a database and expect check_floorplan to fail on that item.

Usage: python3 tests/check_floorplan/break_floorplan.py [DATABASE]
"""

import os
import shutil
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
import negative  # noqa: E402

CHECK = os.path.join(negative.ROOT, "scripts", "check_floorplan.py")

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


def main():
    database = negative.database_argument("negative tests of check_floorplan", "build/flow/2_floorplan.odb")

    _, original, _ = negative.run_check(CHECK, database)
    tally = negative.Tally()
    work = tempfile.mkdtemp(prefix="check_floorplan_")
    try:
        for label, item, edit in CASES:
            if original.get(item) != "PASS":
                tally.bad(f"{label}: '{item}' is {original.get(item, 'missing')} on the unbroken database")
                continue
            broken = os.path.join(work, "broken.odb")
            script = os.path.join(work, "edit.py")
            if not negative.edit_database(tally, label, database, edit, script, broken):
                continue
            code, items, _ = negative.run_check(CHECK, broken)
            others = sorted(name for name, status in items.items()
                            if status == "FAIL" and original.get(name) != "FAIL" and name != item)
            also = f" (also failing: {', '.join(others)})" if others else ""
            if code != 0 and items.get(item) == "FAIL":
                tally.good(f"{label}: '{item}' fails and the check exits {code}{also}")
            else:
                tally.bad(f"{label}: exit {code}, '{item}' is {items.get(item, 'missing')}{also}")
            os.remove(broken)
    finally:
        shutil.rmtree(work, ignore_errors=True)

    return tally.close()


if __name__ == "__main__":
    sys.exit(main())
