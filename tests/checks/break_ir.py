#!/usr/bin/env python3
"""Weaken the grid in copies of a placed database in build/checks/ir and expect ir_end_fed to fail.

Usage: python3 tests/checks/break_ir.py [DATABASE]   (default build/flow/4_place.odb)
"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
import negative  # noqa: E402

CHECK = os.path.join(negative.ROOT, "scripts", "ir_end_fed.py")
BUILD = os.path.join(negative.ROOT, "build", "checks", "ir")
NO_REPORT = os.path.join(BUILD, "no_report.json")

SETUP = """tech = db.getTech()

def straps(layer_name):
    layer = tech.findLayer(layer_name)
    for name in ("VDD", "VSS"):
        for swire in block.findNet(name).getSWires():
            for box in list(swire.getWires()):
                if not box.isVia() and box.getTechLayer() == layer:
                    yield swire, box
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
    return negative.run([sys.executable, CHECK, database, "--signoff-report", NO_REPORT] + extra)


def judged_lines(output):
    return [line for line in output.splitlines() if line.startswith(("PASS", "FAIL"))]


def main():
    database = negative.database_argument("negative tests of ir_end_fed", "build/flow/4_place.odb", negative.ROOT)
    os.makedirs(BUILD, exist_ok=True)

    code, output = run_check(database, ["--cell-mw", "0"])
    if code != 0:
        return negative.give_up("FAIL  unbroken grid with the macros alone does not pass, "
                                "so no case below can show anything", judged_lines(output))
    print("unbroken grid, macros alone: " + "; ".join(line.split(" at (")[0] for line in judged_lines(output)))

    # a workload well above what the grid carries
    tally = negative.Tally()
    code, output = run_check(database, ["--cell-mw", "60"])
    lines = [line for line in judged_lines(output) if "end-fed" in line]
    if code != 0 and any(line.startswith("FAIL") for line in lines):
        tally.good(f"60 mW of cells: exit {code}, {lines[0].split(' at (')[0]}")
    else:
        tally.bad(f"60 mW of cells: exit {code}, " + "; ".join(lines))

    code, output = run_check(database, [])
    if code != 0 and "no --cell-mw and no power_mw" in output:
        tally.good(f"no power figure: exit {code}")
    else:
        tally.bad(f"no power figure: exit {code}")

    for number, (label, expected, edit) in enumerate(CASES):
        script = os.path.join(BUILD, f"edit_{number}.py")
        broken = os.path.join(BUILD, f"broken_{number}.odb")
        if not negative.edit_database(tally, label, database, SETUP + edit, script, broken):
            continue
        code, output = run_check(broken, ["--cell-mw", "0"])
        hits = [line for line in judged_lines(output) if line.startswith("FAIL") and expected in line]
        if code != 0 and hits:
            tally.good(f"{label}: exit {code}, {hits[0].split(' at (')[0]}")
        else:
            tally.bad(f"{label}: exit {code}, no FAIL line with '{expected}'", judged_lines(output))
        os.remove(broken)

    return tally.close()


if __name__ == "__main__":
    sys.exit(main())
