#!/usr/bin/env python3
"""Break a copy of a placed database in build/checks/share and expect check_share to fail on that figure.

Usage: python3 tests/checks/break_share.py [DATABASE]   (default build/flow/4_place.odb)
"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
import negative  # noqa: E402

CHECK = os.path.join(negative.ROOT, "scripts", "check_share.py")
BUILD = os.path.join(negative.ROOT, "build", "checks", "share")

SETUP = """core = block.getCoreArea()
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


def main():
    database = negative.database_argument("negative tests of check_share", "build/flow/4_place.odb", negative.ROOT)
    os.makedirs(BUILD, exist_ok=True)

    code, original, _ = negative.run_check(CHECK, database)
    print(f"unbroken database: exit {code}, " + ", ".join(f"{name} {status}" for name, status in original.items()))

    tally = negative.Tally()
    for number, (label, item, edit) in enumerate(CASES):
        if original.get(item) != "PASS":
            tally.bad(f"{label}: '{item}' is {original.get(item, 'missing')} on the unbroken database")
            continue
        script = os.path.join(BUILD, f"edit_{number}.py")
        broken = os.path.join(BUILD, f"broken_{number}.odb")
        if not negative.edit_database(tally, label, database, SETUP + edit, script, broken):
            continue
        code, items, output = negative.run_check(CHECK, broken)
        line = next((text for text in output.splitlines() if f" {item} " in text), "")
        if code != 0 and items.get(item) == "FAIL":
            tally.good(f"{label}: exit {code}, {line.strip()}")
        else:
            tally.bad(f"{label}: exit {code}, '{item}' is {items.get(item, 'missing')}")
        os.remove(broken)

    return tally.close()


if __name__ == "__main__":
    sys.exit(main())
