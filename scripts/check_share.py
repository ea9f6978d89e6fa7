#!/usr/bin/env python3
"""SLVT share of the standard cells and the power grid's share of the M6 and M7 tracks.

Usage: python3 scripts/check_share.py [DATABASE]   (default build/flow/4_place.odb)
"""

import argparse
import bisect
import os
import re
import sys

try:
    import odb
except ImportError:
    if os.environ.get("CHECK_SHARE_IN_OPENROAD"):
        sys.exit("check_share: openroad -python has no odb module")
    os.environ["CHECK_SHARE_IN_OPENROAD"] = "1"
    command = ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__)] + sys.argv[1:]
    try:
        os.execvp(command[0], command)
    except OSError as error:
        sys.exit(f"check_share: cannot start openroad: {error}")

DEFAULT_DATABASE = "build/flow/4_place.odb"
SLVT_LIMIT = 0.35
TRACK_LIMIT = 0.35
GRID_LAYERS = ("M6", "M7")
SUPPLY_TYPES = ("POWER", "GROUND")

# physical-only classes, by LEF class first and by name for cells that have none
PHYSICAL_CLASSES = [
    ("tap", ("CORE_WELLTAP",), re.compile(r"^TAPCELL")),
    ("fill", ("CORE_SPACER",), re.compile(r"^FILLER")),
    ("decap", (), re.compile(r"^DECAP")),
    ("endcap", ("ENDCAP",), re.compile(r"^ENDCAP")),
    ("antenna", ("CORE_ANTENNACELL",), re.compile(r"^ANTENNA")),
]


class Report:
    def __init__(self):
        self.failures = 0

    def line(self, status, item, text):
        print(f"{status:<5} {item:<14} {text}", flush=True)
        if status == "FAIL":
            self.failures += 1

    def check(self, passed, item, text):
        self.line("PASS" if passed else "FAIL", item, text)


def physical_class(inst):
    master = inst.getMaster()
    kind = master.getType()
    for name, classes, pattern in PHYSICAL_CLASSES:
        if kind in classes or pattern.match(master.getName()):
            return name
    return "other" if inst.isPhysicalOnly() else None


def check_slvt(report, block):
    counts = {name: 0 for name, _, _ in PHYSICAL_CLASSES}
    counts["other"] = 0
    logic = 0
    slvt = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        kind = physical_class(inst)
        if kind:
            counts[kind] += 1
            continue
        logic += 1
        if master.getName().endswith("_SL"):
            slvt += 1

    excluded = ", ".join(f"{count} {name}" for name, count in counts.items())
    report.line("INFO", "cells", f"{logic} logic cells counted, physical-only cells excluded ({excluded})")
    if logic == 0:
        report.check(False, "SLVT share", "no standard cell in the database")
        return
    share = slvt / logic
    report.check(share <= SLVT_LIMIT, "SLVT share",
                 f"{share:.1%} ({slvt} of {logic} cells with an _SL master), limit {SLVT_LIMIT:.0%}")


def supply_boxes(block, layer):
    boxes = []
    for net in block.getNets():
        if net.getSigType() not in SUPPLY_TYPES or not net.isSpecial():
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer() == layer:
                    boxes.append(box)
    return boxes


def check_tracks(report, block, tech):
    core = block.getCoreArea()
    for name in GRID_LAYERS:
        item = f"{name} grid"
        layer = tech.findLayer(name)
        if layer is None:
            report.check(False, item, f"{name} is not in the technology")
            continue
        grid = block.findTrackGrid(layer)
        if grid is None:
            report.check(False, item, f"no routing tracks on {name} in the database")
            continue
        horizontal = layer.getDirection() == "HORIZONTAL"
        low, high = (core.yMin(), core.yMax()) if horizontal else (core.xMin(), core.xMax())
        tracks = sorted(set(t for t in (grid.getGridY() if horizontal else grid.getGridX()) if low <= t <= high))
        if not tracks:
            report.check(False, item, f"no {name} track crosses the core")
            continue

        # a track is taken when a minimum-width wire on it would break the
        # spacing rule to a strap, so the strap's width and both spacings count
        half_wire = layer.getWidth() / 2
        spans = []
        crossing = 0
        for box in supply_boxes(block, layer):
            width = box.getDY() if horizontal else box.getDX()
            length = box.getDX() if horizontal else box.getDY()
            if length < width:
                crossing += 1
                continue
            clearance = layer.getSpacing(width, length) + half_wire
            start, end = (box.yMin(), box.yMax()) if horizontal else (box.xMin(), box.xMax())
            spans.append((start - clearance, end + clearance))
        if not spans:
            report.check(False, item, f"no VDD or VSS strap on {name}")
            continue

        merged = []
        for start, end in sorted(spans):
            if merged and start < merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], end)
            else:
                merged.append([start, end])
        taken = sum(bisect.bisect_left(tracks, end) - bisect.bisect_right(tracks, start) for start, end in merged)
        share = taken / len(tracks)
        pitch = (tracks[-1] - tracks[0]) / max(len(tracks) - 1, 1) / block.getDbUnitsPerMicron()
        note = f", {crossing} short crossing shapes not counted" if crossing else ""
        report.check(share <= TRACK_LIMIT, item,
                     f"{share:.1%} ({taken} of {len(tracks)} tracks at {pitch:.3f} um pitch under "
                     f"{len(spans)} straps{note}), limit {TRACK_LIMIT:.0%}")


def main():
    parser = argparse.ArgumentParser(description="SLVT share and grid track share of a docdec database")
    parser.add_argument("database", nargs="?", default=DEFAULT_DATABASE)
    arguments = parser.parse_args()
    if not os.path.isfile(arguments.database):
        print(f"FAIL  database       {arguments.database} does not exist")
        return 1

    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.database)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        print(f"FAIL  database       {arguments.database} holds no block")
        return 1
    block = chip.getBlock()
    print(f"database {arguments.database}")

    report = Report()
    check_slvt(report, block)
    check_tracks(report, block, db.getTech())
    print(f"check_share: {'FAIL' if report.failures else 'PASS'}, {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
