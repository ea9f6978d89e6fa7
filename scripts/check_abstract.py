#!/usr/bin/env python3
"""Compare a LEF abstract with the routed database that it was written from, and fail on any difference.

Usage: openroad -python -exit scripts/check_abstract.py --lef LEF --db DATABASE
(or python3 scripts/check_abstract.py ..., which starts openroad itself).
"""

import argparse
import os
import re
import sys

try:
    import odb
except ImportError:
    if os.environ.get("CHECK_ABSTRACT_IN_OPENROAD"):
        sys.exit("check_abstract: openroad -python has no odb module")
    os.environ["CHECK_ABSTRACT_IN_OPENROAD"] = "1"
    command = ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__)] + sys.argv[1:]
    try:
        os.execvp(command[0], command)
    except OSError as error:
        sys.exit(f"check_abstract: cannot start openroad: {error}")

SUPPLY_LAYER = "M7"
TOP_LEVEL = 7
BUCKET = 5000

NUMBER = r"(-?[\d.]+)"
STATEMENTS = [
    ("skip", r"(VERSION|BUSBITCHARS|DIVIDERCHAR|CLASS|SYMMETRY) .* ;"),
    ("units", r"UNITS"),
    ("microns", r"DATABASE MICRONS (\d+) ;"),
    ("end units", r"END UNITS"),
    ("macro", r"MACRO (\S+)"),
    ("foreign", rf"FOREIGN (\S+) {NUMBER} {NUMBER} ;"),
    ("origin", rf"ORIGIN {NUMBER} {NUMBER} ;"),
    ("size", rf"SIZE {NUMBER} BY {NUMBER} ;"),
    ("pin", r"PIN (\S+)"),
    ("direction", r"DIRECTION (INPUT|OUTPUT|INOUT) ;"),
    ("use", r"USE (\w+) ;"),
    ("shape", r"SHAPE (\w+) ;"),
    ("port", r"PORT"),
    ("obs", r"OBS"),
    ("layer", r"LAYER (\S+) ;"),
    ("rect", rf"RECT {NUMBER} {NUMBER} {NUMBER} {NUMBER} ;"),
    ("end library", r"END LIBRARY"),
    ("end", r"END( \S+)?"),
]


def read_lef(path, problems):
    """Macro, pins and obstructions of a one-macro abstract, in microns."""
    lef = {"macro": None, "size": None, "origin": (0.0, 0.0), "pins": {}, "obs": {}, "microns": None}
    section = []
    layer = None
    pin = None
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        text = " ".join(line.split())
        if not text or text.startswith("#"):
            continue
        for kind, pattern in STATEMENTS:
            match = re.fullmatch(pattern, text)
            if match:
                break
        else:
            problems.append(f"lef line {number} not parsed: {text}")
            continue
        values = match.groups()
        where = section[-1] if section else None

        if kind in ("units", "macro", "pin", "port", "obs"):
            section.append(kind)
            layer = None
            if kind == "macro":
                lef["macro"] = values[0]
            elif kind == "pin":
                pin = lef["pins"].setdefault(values[0], {"direction": None, "use": None, "rects": []})
        elif kind in ("end", "end units"):
            if not section:
                problems.append(f"lef line {number}: END outside any section")
                continue
            section.pop()
        elif kind == "microns" and where == "units":
            lef["microns"] = int(values[0])
        elif kind == "foreign" and where == "macro":
            lef[kind] = values[0]
        elif kind in ("origin", "size") and where == "macro":
            lef[kind] = tuple(float(value) for value in values)
        elif kind in ("direction", "use") and where == "pin":
            pin[kind] = values[0]
        elif kind == "layer" and where in ("port", "obs"):
            layer = values[0]
        elif kind == "rect" and where in ("port", "obs") and layer:
            rect = tuple(float(value) for value in values)
            if where == "port":
                pin["rects"].append((layer, rect))
            else:
                lef["obs"].setdefault(layer, []).append(rect)
        elif kind not in ("skip", "shape", "end library"):
            problems.append(f"lef line {number} out of place: {text}")
    if section:
        problems.append(f"lef ends inside {' '.join(section)}")
    return lef


def subtract(rect, cover):
    """Parts of rect outside cover."""
    x0, y0, x1, y1 = rect
    a0, b0, a1, b1 = cover
    if a0 >= x1 or a1 <= x0 or b0 >= y1 or b1 <= y0:
        return [rect]
    pieces = []
    if x0 < a0:
        pieces.append((x0, y0, a0, y1))
    if a1 < x1:
        pieces.append((a1, y0, x1, y1))
    middle = (max(x0, a0), min(x1, a1))
    if y0 < b0:
        pieces.append((middle[0], y0, middle[1], b0))
    if b1 < y1:
        pieces.append((middle[0], b1, middle[1], y1))
    return pieces


def outside(rect, covers):
    pieces = [rect]
    for cover in covers:
        pieces = [part for piece in pieces for part in subtract(piece, cover)]
        if not pieces:
            break
    return pieces


class Cover:
    """Rectangles of one layer, bucketed for lookup."""

    def __init__(self, rects):
        self.rects = list(rects)
        self.buckets = {}
        for index, (x0, y0, x1, y1) in enumerate(self.rects):
            for i in range(x0 // BUCKET, x1 // BUCKET + 1):
                for j in range(y0 // BUCKET, y1 // BUCKET + 1):
                    self.buckets.setdefault((i, j), []).append(index)

    def covers(self, rect):
        x0, y0, x1, y1 = rect
        for index in self.buckets.get((x0 // BUCKET, y0 // BUCKET), ()):
            a0, b0, a1, b1 = self.rects[index]
            if a0 <= x0 and b0 <= y0 and x1 <= a1 and y1 <= b1:
                return True
        near = set()
        for i in range(x0 // BUCKET, x1 // BUCKET + 1):
            for j in range(y0 // BUCKET, y1 // BUCKET + 1):
                near.update(self.buckets.get((i, j), ()))
        return not outside(rect, [self.rects[index] for index in sorted(near)])


def box_rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def via_shapes(via, x, y):
    for box in via.getBoxes():
        yield box.getTechLayer().getName(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)


def routed_shapes(block):
    """Every metal shape of the block: wires, special wires, fill and the instances' own shapes."""
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    walker = odb.dbWirePathItr()
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    yield from via_shapes(via, *box.getViaXY())
                else:
                    yield box.getTechLayer().getName(), box_rect(box)
        wire = net.getWire()
        if wire is None:
            continue
        walker.begin(wire)
        while walker.getNextPath(path):
            while walker.getNextShape(step):
                shape = step.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    yield from via_shapes(via, *shape.getViaXY())
                else:
                    yield shape.getTechLayer().getName(), box_rect(shape)

    for fill in block.getFills():
        yield fill.getTechLayer().getName(), box_rect(fill.getRect())

    instance_shapes = odb.dbInstShapeItr(False)
    shape = odb.dbShape()
    for inst in block.getInsts():
        instance_shapes.begin(inst, odb.dbInstShapeItr.ALL)
        while instance_shapes.next(shape):
            layer = shape.getTechLayer()
            if layer is not None:
                yield layer.getName(), box_rect(shape)


def main():
    parser = argparse.ArgumentParser(description="Compare a LEF abstract with a routed database.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--db", required=True)
    arguments = parser.parse_args()
    for path in (arguments.lef, arguments.db):
        if not os.path.isfile(path):
            print(f"FAIL  {path} does not exist")
            return 1

    problems = []
    lef = read_lef(arguments.lef, problems)
    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.db)
    block = db.getChip().getBlock()
    tech = db.getTech()
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    for key, label in (("macro", "MACRO"), ("size", "SIZE"), ("microns", "UNITS"), ("foreign", "FOREIGN")):
        if lef.get(key) is None:
            problems.append(f"lef has no {label}")
    if not lef["pins"]:
        problems.append("lef has no PIN")
    if not lef["obs"]:
        problems.append("lef has no OBS")
    if problems:
        return report(problems)

    def to_units(value, what):
        scaled = value * units
        if abs(scaled - round(scaled)) > 1e-6:
            problems.append(f"{what}: {value} is off the {1 / units} um grid")
        return int(round(scaled))

    # outline
    if lef["macro"] != block.getName() or lef["foreign"] != block.getName():
        problems.append(f"macro {lef['macro']} (foreign {lef['foreign']}) is not block {block.getName()}")
    width, height = (to_units(value, "SIZE") for value in lef["size"])
    if (width, height) != (die.dx(), die.dy()):
        problems.append(f"SIZE {lef['size'][0]} BY {lef['size'][1]} differs from the die, "
                        f"{die.dx() / units} by {die.dy() / units}")
    shift_x = die.xMin() + to_units(lef["origin"][0], "ORIGIN")
    shift_y = die.yMin() + to_units(lef["origin"][1], "ORIGIN")

    def placed(rect, what):
        x0, y0, x1, y1 = (to_units(value, what) for value in rect)
        return (x0 + shift_x, y0 + shift_y, x1 + shift_x, y1 + shift_y)

    metal = {layer.getName() for layer in tech.getLayers()
             if layer.getType() == "ROUTING" and 1 <= layer.getRoutingLevel() <= TOP_LEVEL}
    known = {layer.getName() for layer in tech.getLayers()}
    pin_rects = {}
    for name, pin in lef["pins"].items():
        for layer, rect in pin["rects"]:
            if layer not in known:
                problems.append(f"pin {name}: layer {layer} is not in the database's technology")
            box = placed(rect, f"pin {name}")
            pin_rects.setdefault(layer, []).append(box)
            if not (die.xMin() <= box[0] and die.yMin() <= box[1] and box[2] <= die.xMax() and box[3] <= die.yMax()):
                problems.append(f"pin {name}: {layer} {rect} lies outside the outline")

    # signal pins
    terms = {term.getName(): term for term in block.getBTerms()}
    supplies = {name for name, term in terms.items() if term.getSigType() in ("POWER", "GROUND")}
    for name in sorted(set(terms) - set(lef["pins"])):
        problems.append(f"pin {name} is in the database but not in the abstract")
    for name in sorted(set(lef["pins"]) - set(terms)):
        problems.append(f"pin {name} is in the abstract but not in the database")
    for name in sorted(set(terms) & set(lef["pins"])):
        term = terms[name]
        pin = lef["pins"][name]
        if pin["direction"] != term.getIoType():
            problems.append(f"pin {name}: direction {pin['direction']}, database {term.getIoType()}")
        if pin["use"] != term.getSigType():
            problems.append(f"pin {name}: use {pin['use']}, database {term.getSigType()}")
        if not pin["rects"]:
            problems.append(f"pin {name} has no shape")
        if name in supplies:
            continue
        drawn = sorted((layer, placed(rect, f"pin {name}")) for layer, rect in pin["rects"])
        routed = sorted((box.getTechLayer().getName(), box_rect(box)) for bpin in term.getBPins() for box in bpin.getBoxes())
        if drawn != routed:
            problems.append(f"pin {name}: abstract {describe(drawn, units)}, database {describe(routed, units)}")

    # supply pins on the straps
    for name in sorted(supplies & set(lef["pins"])):
        straps = [box_rect(box) for swire in block.findNet(name).getSWires() for box in swire.getWires()
                  if not box.isVia() and box.getTechLayer().getName() == SUPPLY_LAYER]
        if not straps:
            problems.append(f"pin {name}: the database has no {SUPPLY_LAYER} strap on the net")
            continue
        strap_cover = Cover(straps)
        shapes = []
        for layer, rect in lef["pins"][name]["rects"]:
            box = placed(rect, f"pin {name}")
            if layer != SUPPLY_LAYER or not strap_cover.covers(box):
                problems.append(f"pin {name}: {layer} {rect} is not on a {SUPPLY_LAYER} strap of the net")
            if layer == SUPPLY_LAYER:
                shapes.append(box)
        pin_cover = Cover(shapes)
        missing = [strap for strap in straps if not pin_cover.covers(strap)]
        for strap in missing:
            problems.append(f"pin {name}: {SUPPLY_LAYER} strap {microns(strap, units)} is not in the abstract")
        print(f"INFO  pin {name}: {len(shapes)} {SUPPLY_LAYER} shapes on {len(straps)} straps, {len(missing)} straps left out")

    # obstructions over every routed shape
    for layer in lef["obs"]:
        if layer not in known:
            problems.append(f"obstruction layer {layer} is not in the database's technology")
    covers = {layer: Cover([placed(rect, f"obs {layer}") for rect in lef["obs"].get(layer, [])] + pin_rects.get(layer, []))
              for layer in metal}
    counts = {layer: [0, 0] for layer in metal}
    examples = {}
    for layer, rect in routed_shapes(block):
        if layer not in metal:
            continue
        counts[layer][0] += 1
        if not covers[layer].covers(rect):
            counts[layer][1] += 1
            examples.setdefault(layer, rect)
    for layer in sorted(metal):
        total, bare = counts[layer]
        print(f"INFO  {layer}: {total} routed shapes, {bare} outside the obstructions and pins")
        if bare:
            problems.append(f"obstructions leave {bare} of {total} {layer} shapes uncovered, "
                            f"first at {microns(examples[layer], units)}")
    return report(problems)


def microns(rect, units):
    return "(" + " ".join(f"{value / units:g}" for value in rect) + ")"


def describe(shapes, units):
    return ", ".join(f"{layer} {microns(rect, units)}" for layer, rect in shapes) or "no shape"


def report(problems):
    for problem in problems:
        print(f"FAIL  {problem}")
    if problems:
        print(f"abstract differs from the database in {len(problems)} places")
        return 1
    print("abstract matches the database")
    return 0


if __name__ == "__main__":
    sys.exit(main())
