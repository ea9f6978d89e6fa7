#!/usr/bin/env python3
"""List the layers of a GDS and fail on any shape on M8, M9, V7 or V8.

Usage: python3 scripts/check_gds_layers.py [GDS]   (default build/flow/6_final.gds)
The layer numbers come from the kit's KLayout files under $FLOW_HOME/platforms/asap7/KLayout.
"""

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

try:
    import klayout.db as kdb
except ImportError:
    # the klayout module lives in the EDA python, named by PYTHON_EXE
    python = os.environ.get("PYTHON_EXE")
    if os.environ.get("CHECK_GDS_REEXEC") or not python:
        sys.exit("check_gds_layers: no klayout module in this python, and PYTHON_EXE names no other")
    os.environ["CHECK_GDS_REEXEC"] = "1"
    os.execv(python, [python, os.path.abspath(__file__)] + sys.argv[1:])

DEFAULT_GDS = "build/flow/6_final.gds"
REMOVED_LAYERS = ("V7", "M8", "V8", "M9")


def technology_numbers(path):
    """Layer numbers by name from the layer maps of a .lyt file."""
    text = " ".join(entry.text or "" for entry in ElementTree.parse(path).getroot().iter("layer-map"))
    numbers = {}
    for name, layer, _ in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)\s*/\s*(\d+)\s*'", text):
        numbers.setdefault(name.split(".")[0], set()).add(int(layer))
    return numbers


def property_numbers(path):
    """Layer numbers by name from the layer properties of a .lyp file."""
    numbers = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        words = (entry.findtext("name") or "").replace("/", " ").split()
        if source and len(words) >= 3:
            numbers.setdefault(words[2], set()).add(int(source.group(1)))
    return numbers


def removed_layer_numbers(lyt, lyp):
    """Every layer number of the removed layers, from both files; None if a file gives none."""
    forbidden = {}
    for path, reader in ((lyt, technology_numbers), (lyp, property_numbers)):
        try:
            numbers = reader(path)
        except (OSError, ElementTree.ParseError) as error:
            print(f"FAIL  layer map    cannot read {path}: {error}")
            return None
        for name in REMOVED_LAYERS:
            if not numbers.get(name):
                print(f"FAIL  layer map    {path} gives no layer number for {name}")
                return None
            forbidden.setdefault(name, set()).update(numbers[name])
    return forbidden


def main():
    parser = argparse.ArgumentParser(description="layer use of a GDS, with no shape allowed above M7")
    parser.add_argument("gds", nargs="?", default=DEFAULT_GDS)
    parser.add_argument("--lyt", help="KLayout technology file (default: the kit's asap7.lyt)")
    parser.add_argument("--lyp", help="KLayout layer properties (default: the kit's asap7.lyp)")
    arguments = parser.parse_args()

    kit = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "KLayout")
    if not (arguments.lyt and arguments.lyp) and not os.environ.get("FLOW_HOME"):
        print("FAIL  layer map    FLOW_HOME is not set, so the kit's layer map cannot be found")
        return 1
    lyt = arguments.lyt or os.path.join(kit, "asap7.lyt")
    lyp = arguments.lyp or os.path.join(kit, "asap7.lyp")
    forbidden = removed_layer_numbers(lyt, lyp)
    if forbidden is None:
        return 1
    print("removed layers: " + ", ".join(f"{name} {'/'.join(map(str, sorted(numbers)))}"
                                          for name, numbers in forbidden.items()))
    owner = {number: name for name, numbers in forbidden.items() for number in numbers}

    if not os.path.isfile(arguments.gds):
        print(f"FAIL  gds          {arguments.gds} does not exist")
        return 1
    layout = kdb.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        print(f"FAIL  gds          cannot read {arguments.gds}: {error}")
        return 1
    tops = [cell.name for cell in layout.top_cells()]
    print(f"gds {arguments.gds}: {layout.cells()} cells, top {', '.join(tops) or 'none'}")
    if not tops:
        print("FAIL  gds          no top cell")
        return 1

    # shapes per layer over every cell of the library, top included
    failures = 0
    for index in sorted(layout.layer_indexes(), key=lambda index: (layout.get_info(index).layer, layout.get_info(index).datatype)):
        info = layout.get_info(index)
        shapes = 0
        cells = []
        for cell in layout.each_cell():
            count = cell.shapes(index).size()
            if count:
                shapes += count
                cells.append(cell.name)
        if not shapes:
            continue
        name = owner.get(info.layer)
        if name:
            failures += 1
            shown = ", ".join(sorted(cells)[:4]) + (f" and {len(cells) - 4} more" if len(cells) > 4 else "")
            print(f"FAIL  {info.layer}/{info.datatype:<8} {shapes} shapes on {name}, in {shown}")
        else:
            print(f"      {info.layer}/{info.datatype:<8} {shapes} shapes")

    print(f"check_gds_layers: {'FAIL' if failures else 'PASS'}, "
          f"{failures} layers of V7, M8, V8 and M9 hold shapes")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
