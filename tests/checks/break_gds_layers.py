#!/usr/bin/env python3
"""Build small GDS files in build/checks/gds and expect check_gds_layers to pass only on the clean one.

Usage: python3 tests/checks/break_gds_layers.py
"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
import negative  # noqa: E402

try:
    import klayout.db as kdb
except ImportError:
    python = os.environ.get("PYTHON_EXE")
    if os.environ.get("BREAK_GDS_REEXEC") or not python:
        sys.exit("break_gds_layers: no klayout module in this python, and PYTHON_EXE names no other")
    os.environ["BREAK_GDS_REEXEC"] = "1"
    os.execv(python, [python, os.path.abspath(__file__)] + sys.argv[1:])

sys.path.insert(0, os.path.join(negative.ROOT, "scripts"))
import check_gds_layers  # noqa: E402

CHECK = os.path.join(negative.ROOT, "scripts", "check_gds_layers.py")
BUILD = os.path.join(negative.ROOT, "build", "checks", "gds")
LYT = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "KLayout", "asap7.lyt")


def write_gds(path, extra_top=(), extra_sub=()):
    """A top cell with a strap stack from M1 to M7 and one placed subcell."""
    numbers = check_gds_layers.technology_numbers(LYT)
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("docdec")
    sub = layout.create_cell("strap_cell")
    for level in range(1, 8):
        index = layout.layer(min(numbers[f"M{level}"]), 0)
        top.shapes(index).insert(kdb.Box(0, level * 100, 5000, level * 100 + 50))
    for level in range(1, 7):
        index = layout.layer(min(numbers[f"V{level}"]), 0)
        sub.shapes(index).insert(kdb.Box(0, 0, 36, 36))
    top.insert(kdb.CellInstArray(sub.cell_index(), kdb.Trans(kdb.Point(2000, 0))))
    for cell, shapes in ((top, extra_top), (sub, extra_sub)):
        for name, datatype, shape in shapes:
            cell.shapes(layout.layer(min(numbers[name]), datatype)).insert(shape)
    layout.write(path)
    return path


def main():
    os.makedirs(BUILD, exist_ok=True)
    if not os.path.isfile(LYT):
        return negative.give_up(f"FAIL: the kit's layer map {LYT} is missing, so no case can be built")
    empty_map = os.path.join(BUILD, "empty.lyt")
    with open(empty_map, "w") as handle:
        handle.write("<technology><layer-map>layer_map()</layer-map></technology>\n")

    m8_box = kdb.Box(0, 0, 1000, 1000)
    cases = [
        ("clean stack M1 to M7", None, [write_gds(os.path.join(BUILD, "clean.gds"))]),
        ("M8 box in a subcell", "shapes on M8", [write_gds(os.path.join(BUILD, "m8_subcell.gds"), extra_sub=[("M8", 0, m8_box)])]),
        ("V7 cut in the top cell", "shapes on V7", [write_gds(os.path.join(BUILD, "v7_top.gds"), extra_top=[("V7", 0, kdb.Box(0, 0, 48, 48))])]),
        ("M9 pin label", "shapes on M9", [write_gds(os.path.join(BUILD, "m9_label.gds"), extra_top=[("M9", 251, kdb.Text("VDD", 0, 0))])]),
        ("V8 on a blockage datatype", "shapes on V8", [write_gds(os.path.join(BUILD, "v8_blockage.gds"), extra_sub=[("V8", 4, m8_box)])]),
        ("layer map without M8", "gives no layer number", ["--lyt", empty_map, os.path.join(BUILD, "clean.gds")]),
        ("missing GDS", "does not exist", [os.path.join(BUILD, "missing.gds")]),
    ]

    tally = negative.Tally()
    for label, expected, arguments in cases:
        code, output = negative.run([sys.executable, CHECK] + arguments)
        verdict = "fails" if code else "passes"
        # a failing case counts only when the check names the planted fault
        if (code == 0 and expected is None) or (code != 0 and expected and expected in output):
            tally.good(f"{label}: check {verdict} as it should")
        else:
            tally.bad(f"{label}: check {verdict}, expected {'a pass' if expected is None else repr(expected)}",
                      output.strip().splitlines()[-6:])
    return tally.close()


if __name__ == "__main__":
    sys.exit(main())
