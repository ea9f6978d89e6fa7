#!/usr/bin/env python3
"""Hold a docdec floorplan or placed database to the floorplan and scan targets.

Usage: openroad -python -exit scripts/check_floorplan.py [DATABASE]
(or python3 scripts/check_floorplan.py [DATABASE], which starts openroad itself).
"""

import argparse
import itertools
import os
import re
import sys

try:
    import odb
except ImportError:
    if os.environ.get("CHECK_FLOORPLAN_IN_OPENROAD"):
        sys.exit("check_floorplan: openroad -python has no odb module")
    os.environ["CHECK_FLOORPLAN_IN_OPENROAD"] = "1"
    command = ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__)] + sys.argv[1:]
    try:
        os.execvp(command[0], command)
    except OSError as error:
        sys.exit(f"check_floorplan: cannot start openroad: {error}")

DEFAULT_DATABASE = "build/flow/4_place.odb"
DEFAULT_SETTINGS = "flow/settings.mk"

ASPECT = 1.6
# outline fixed at RTL freeze, in um
DIE_AREA = (0.0, 0.0, 286.848, 179.280)
CORE_AREA = (2.16, 2.16, 284.688, 177.120)
ASPECT_TOLERANCE = 0.02
UTILIZATION_TARGET = 0.52
UTILIZATION_BAND = (0.50, 0.54)
SCAN_FLOP = "SDFHx1_ASAP7_75t_L"

MACRO_COUNTS = {"fakeregfile_128x64": 8, "fakeram_256x64": 8}
MACRO_ORIENTATIONS = ("R0", "MY")
CHANNEL_WIDTH_UM = 20.0
MOUTH_REACH_UM = 0.5

TOP_LAYER_LEVEL = 7
REMOVED_LAYERS = ("V7", "M8", "V8", "M9")

SCAN_CHAINS = 16

# edge of every port, from the architecture's port table
PIN_SIDES = [
    ("lane inputs", r"lane\d_t(data|keep|last|valid)(\[\d+\])?", "north"),
    ("lane ready", r"lane\d_tready", "north"),
    ("column output", r"col_t(data|keep|last|valid|ready)(\[\d+\])?", "south"),
    ("pass_in", r"pass_in\[\d+\]", "west"),
    ("pass_out", r"pass_out\[\d+\]", "east"),
    ("ring", r"ring_(in|out)_(data|valid)(\[\d+\])?", "east"),
    ("core_clk", r"core_clk", "south"),
    ("fab_clk", r"fab_clk", "north"),
    ("ring_clk", r"ring_clk", "east"),
    ("core_rst_n", r"core_rst_n", "south"),
    ("fab_rst_n", r"fab_rst_n", "north"),
    ("ring_rst_n", r"ring_rst_n", "east"),
    ("test inputs", r"test_mode|scan_en|scan_in\[\d+\]", "west"),
    ("scan_out", r"scan_out\[\d+\]", "east"),
]

PLACED = ("PLACED", "FIRM", "LOCKED", "COVER")
PHYSICAL_ONLY_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP")
PHYSICAL_ONLY_NAMES = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BUFFER_NAMES = re.compile(r"^(BUF|INV|HB\d|CKINV)")
FLOP_NAMES = re.compile(r"^(DFF|SDF)")
ASYNC_FLOP_NAMES = re.compile(r"^DFFASR")
LATCH_NAMES = re.compile(r"^(DHL|DLL)")


class Report:
    def __init__(self):
        self.failures = 0

    def line(self, status, item, text):
        print(f"{status:<12} {item:<22} {text}", flush=True)
        if status == "FAIL":
            self.failures += 1

    def check(self, passed, item, text):
        self.line("PASS" if passed else "FAIL", item, text)

    def skip(self, item, text):
        self.line("SKIPPED", item, text)

    def unchecked(self, item, text):
        self.line("NOT CHECKED", item, text)


def listed(names, limit=6):
    names = sorted(names)
    shown = ", ".join(names[:limit])
    return shown + (f" and {len(names) - limit} more" if len(names) > limit else "")


def is_physical_only(inst):
    master = inst.getMaster()
    kind = master.getType()
    return (inst.isPhysicalOnly() or any(kind.startswith(prefix) for prefix in PHYSICAL_ONLY_TYPES)
            or bool(PHYSICAL_ONLY_NAMES.match(master.getName())))


def standard_cells(block):
    return [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and not is_physical_only(inst)]


def macros(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def rect(box):
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def area_um2(shape, dbu):
    return shape.dx() * shape.dy() / dbu / dbu


def master_area_um2(master, dbu):
    return master.getWidth() * master.getHeight() / dbu / dbu


def inside(inner, outer):
    return (inner.xMin() >= outer.xMin() and inner.yMin() >= outer.yMin()
            and inner.xMax() <= outer.xMax() and inner.yMax() <= outer.yMax())


def overlap_area(a, b):
    dx = min(a.xMax(), b.xMax()) - max(a.xMin(), b.xMin())
    dy = min(a.yMax(), b.yMax()) - max(a.yMin(), b.yMin())
    return dx * dy if dx > 0 and dy > 0 else 0


def check_aspect(report, block, dbu):
    die = block.getDieArea()
    width = die.dx() / dbu
    height = die.dy() / dbu
    if height <= 0 or width <= 0:
        report.check(False, "die aspect", "the die has no area")
        return
    ratio = width / height
    error = abs(ratio / ASPECT - 1)
    report.check(error <= ASPECT_TOLERANCE and width > height, "die aspect",
                 f"{width:.3f} x {height:.3f} um, {ratio:.3f}:1 against {ASPECT}:1 within "
                 f"{ASPECT_TOLERANCE:.0%}, long side {'east-west' if width > height else 'north-south'}")
    core = block.getCoreArea()
    found = {"die": tuple(v / dbu for v in (die.xMin(), die.yMin(), die.xMax(), die.yMax())),
             "core": tuple(v / dbu for v in (core.xMin(), core.yMin(), core.xMax(), core.yMax()))}
    for name, target in (("die", DIE_AREA), ("core", CORE_AREA)):
        report.check(all(abs(a - b) < 1e-6 for a, b in zip(found[name], target)), f"{name} outline",
                     f"{' '.join(f'{v:g}' for v in found[name])} um against the frozen "
                     f"{' '.join(f'{v:g}' for v in target)} um")


def check_utilization(report, block, dbu, cells, placed):
    scan_master = block.getDataBase().findMaster(SCAN_FLOP)
    if scan_master is None:
        report.check(False, "utilization", f"{SCAN_FLOP} is not in the database's libraries")
        return
    scan_area = master_area_um2(scan_master, dbu)
    core_area = area_um2(block.getCoreArea(), dbu)
    if core_area <= 0:
        report.check(False, "utilization", "the core has no area")
        return

    netlist_area = 0.0
    added_area = 0.0
    flops = 0
    for inst in cells:
        master = inst.getMaster()
        area = master_area_um2(master, dbu)
        if FLOP_NAMES.match(master.getName()) and not ASYNC_FLOP_NAMES.match(master.getName()):
            flops += 1
            area = max(area, scan_area)
        if inst.getSourceType() == "TIMING":
            added_area += area
        else:
            netlist_area += area
    macro_area = sum(master_area_um2(inst.getMaster(), dbu) for inst in macros(block))

    utilization = (netlist_area + macro_area) / core_area
    low, high = UTILIZATION_BAND
    report.check(low <= utilization <= high, "utilization",
                 f"{utilization:.1%} (target {UTILIZATION_TARGET:.0%}, band {low:.0%} to {high:.0%}): "
                 f"cells {netlist_area:.0f} um2 with {flops} flops as {SCAN_FLOP.split('_')[0]}, "
                 f"macros {macro_area:.0f} um2, core {core_area:.0f} um2")
    if placed:
        report.line("INFO", "utilization placed",
                    f"{(netlist_area + added_area + macro_area) / core_area:.1%} with the "
                    f"{added_area:.0f} um2 of buffers that the flow added")


def check_macros(report, block):
    instances = macros(block)
    counts = {}
    for inst in instances:
        counts[inst.getMaster().getName()] = counts.get(inst.getMaster().getName(), 0) + 1
    expected = sum(MACRO_COUNTS.values())
    summary = ", ".join(f"{counts.get(name, 0)} {name}" for name in MACRO_COUNTS)
    others = sorted(set(counts) - set(MACRO_COUNTS))
    if others:
        summary += ", other masters: " + listed(others)
    report.check(len(instances) == expected and all(counts.get(name, 0) == count for name, count in MACRO_COUNTS.items())
                 and not others, "macro count", f"{len(instances)} macros against {expected}: {summary}")
    if not instances:
        for item in ("macro orientation", "macro placement", "macro grid", "macro overlap"):
            report.check(False, item, "no macro in the database")
        return

    turned = [f"{inst.getName()} {inst.getOrient()}" for inst in instances if inst.getOrient() not in MACRO_ORIENTATIONS]
    report.check(not turned, "macro orientation",
                 f"every macro is {' or '.join(MACRO_ORIENTATIONS)}" if not turned else "turned: " + listed(turned))

    core = block.getCoreArea()
    unplaced = [inst.getName() for inst in instances if inst.getPlacementStatus() not in PLACED]
    outside = [inst.getName() for inst in instances if not inside(rect(inst.getBBox()), core)]
    problems = []
    if unplaced:
        problems.append("unplaced: " + listed(unplaced))
    if outside:
        problems.append("outside the core: " + listed(outside))
    report.check(not problems, "macro placement",
                 "every macro is placed inside the core" if not problems else "; ".join(problems))

    check_macro_grid(report, block, instances)

    overlaps = []
    for a, b in itertools.combinations(instances, 2):
        if overlap_area(rect(a.getBBox()), rect(b.getBBox())):
            overlaps.append(f"{a.getName()}/{b.getName()}")
    report.check(not overlaps, "macro overlap",
                 "no two macros overlap" if not overlaps else "overlapping: " + listed(overlaps))


def check_macro_grid(report, block, instances):
    tech = block.getDataBase().getTech()
    grid = tech.getManufacturingGrid() if tech.hasManufacturingGrid() else 1
    off_grid = []
    off_track = []
    missing_tracks = set()
    track_sets = {}
    pins = 0
    for inst in instances:
        x, y = inst.getLocation()
        if x % grid or y % grid:
            off_grid.append(inst.getName())
        for iterm in inst.getITerms():
            if iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
                continue
            for layer, shape in iterm.getGeometries():
                if layer is None or layer.getType() != "ROUTING":
                    continue
                tracks = block.findTrackGrid(layer)
                if tracks is None:
                    missing_tracks.add(layer.getName())
                    continue
                pins += 1
                horizontal = layer.getDirection() == "HORIZONTAL"
                if layer.getName() not in track_sets:
                    track_sets[layer.getName()] = set(tracks.getGridY() if horizontal else tracks.getGridX())
                if horizontal:
                    center = (shape.yMin() + shape.yMax()) // 2
                else:
                    center = (shape.xMin() + shape.xMax()) // 2
                if center not in track_sets[layer.getName()]:
                    off_track.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    problems = []
    if off_grid:
        problems.append("off the manufacturing grid: " + listed(off_grid))
    if missing_tracks:
        problems.append("no routing tracks on " + listed(missing_tracks))
    if off_track:
        problems.append(f"{len(off_track)} of {pins} signal pins off their layer's tracks: " + listed(off_track, 4))
    report.check(not problems, "macro grid",
                 f"origins on the {grid} dbu grid, all {pins} signal pins on routing tracks" if not problems
                 else "; ".join(problems))


def pin_edges(inst):
    """Edges of a macro's bounding box that its signal pins touch."""
    box = inst.getBBox()
    edges = set()
    for iterm in inst.getITerms():
        if iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
            continue
        for _, shape in iterm.getGeometries():
            if shape.xMin() <= box.xMin():
                edges.add("west")
            if shape.xMax() >= box.xMax():
                edges.add("east")
            if shape.yMin() <= box.yMin():
                edges.add("south")
            if shape.yMax() >= box.yMax():
                edges.add("north")
    return edges


def macro_gaps(instances, limit):
    """Gaps up to limit wide between two macros side by side, and whether a pin edge faces the gap."""
    gaps = []
    for a, b in itertools.combinations(instances, 2):
        for axis in ("x", "y"):
            if axis == "x":
                first, second = sorted((a, b), key=lambda inst: inst.getBBox().xMin())
                ra, rb = rect(first.getBBox()), rect(second.getBBox())
                low, high = max(ra.yMin(), rb.yMin()), min(ra.yMax(), rb.yMax())
                width = rb.xMin() - ra.xMax()
                shape = odb.Rect(ra.xMax(), low, rb.xMin(), high)
                facing = ((first, "east"), (second, "west"))
            else:
                first, second = sorted((a, b), key=lambda inst: inst.getBBox().yMin())
                ra, rb = rect(first.getBBox()), rect(second.getBBox())
                low, high = max(ra.xMin(), rb.xMin()), min(ra.xMax(), rb.xMax())
                width = rb.yMin() - ra.yMax()
                shape = odb.Rect(low, ra.yMax(), high, rb.yMin())
                facing = ((first, "north"), (second, "south"))
            if high > low and 0 < width <= limit:
                pins = any(edge in pin_edges(inst) for inst, edge in facing)
                gaps.append((f"{first.getName()}|{second.getName()}", axis, shape, pins))
    return gaps


def mouths(axis, shape):
    """The two ends of a channel, as lines across it."""
    if axis == "x":
        return [("south", odb.Rect(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMin())),
                ("north", odb.Rect(shape.xMin(), shape.yMax(), shape.xMax(), shape.yMax()))]
    return [("west", odb.Rect(shape.xMin(), shape.yMin(), shape.xMin(), shape.yMax())),
            ("east", odb.Rect(shape.xMax(), shape.yMin(), shape.xMax(), shape.yMax()))]


def covers(blockage, mouth, reach):
    """A blockage spans part of the mouth and reaches its line from inside or outside the channel."""
    if mouth.dx() > 0:
        across = min(blockage.xMax(), mouth.xMax()) - max(blockage.xMin(), mouth.xMin())
        along = blockage.yMin() - reach <= mouth.yMin() <= blockage.yMax() + reach
    else:
        across = min(blockage.yMax(), mouth.yMax()) - max(blockage.yMin(), mouth.yMin())
        along = blockage.xMin() - reach <= mouth.xMin() <= blockage.xMax() + reach
    return across > 0 and along


def check_keepouts(report, block, dbu):
    gaps = macro_gaps(macros(block), round(CHANNEL_WIDTH_UM * dbu))
    channels = [(name, axis, shape) for name, axis, shape, pins in gaps if pins]
    blockages = [rect(blockage.getBBox()) for blockage in block.getBlockages()]
    core = block.getCoreArea()
    reach = round(MOUTH_REACH_UM * dbu)
    if not channels:
        report.check(False, "channel keep-outs", f"no pin channel under {CHANNEL_WIDTH_UM:g} um between macros")
        return

    covered = 0
    open_mouths = []
    for name, axis, shape in channels:
        for side, mouth in mouths(axis, shape):
            if mouth.dx() > 0:
                on_core_edge = mouth.yMin() in (core.yMin(), core.yMax())
            else:
                on_core_edge = mouth.xMin() in (core.xMin(), core.xMax())
            if on_core_edge:
                continue
            if any(covers(blockage, mouth, reach) for blockage in blockages):
                covered += 1
            else:
                open_mouths.append(f"{name} {side}")
    report.check(not open_mouths, "channel keep-outs",
                 f"{covered} of {covered + len(open_mouths)} mouths of the {len(channels)} pin channels under "
                 f"{CHANNEL_WIDTH_UM:g} um have a placement blockage ({len(blockages)} blockages, "
                 f"{len(gaps) - len(channels)} gaps between macro backs not counted)"
                 + ("" if not open_mouths else "; open: " + listed(open_mouths, 4)))


def pin_side(bterm, die):
    sides = set()
    placed = False
    for bpin in bterm.getBPins():
        if bpin.getPlacementStatus() not in PLACED:
            continue
        for box in bpin.getBoxes():
            placed = True
            if box.xMin() <= die.xMin():
                sides.add("west")
            if box.xMax() >= die.xMax():
                sides.add("east")
            if box.yMin() <= die.yMin():
                sides.add("south")
            if box.yMax() >= die.yMax():
                sides.add("north")
    if not placed:
        return "unplaced"
    if len(sides) != 1:
        return "no single edge" if sides else "inside the die"
    return sides.pop()


def check_pins(report, block):
    die = block.getDieArea()
    groups = {label: [] for label, _, _ in PIN_SIDES}
    unknown = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        for label, pattern, _ in PIN_SIDES:
            if re.fullmatch(pattern, name):
                groups[label].append(bterm)
                break
        else:
            unknown.append(name)
    for label, _, side in PIN_SIDES:
        terms = groups[label]
        wrong = [f"{term.getName()} ({where})" for term in terms for where in [pin_side(term, die)] if where != side]
        if not terms:
            report.check(False, f"pins {label}", f"no port of this group in the database, expected on the {side} edge")
        else:
            report.check(not wrong, f"pins {label}",
                         f"{len(terms)} on the {side} edge" if not wrong
                         else f"{len(wrong)} of {len(terms)} off the {side} edge: " + listed(wrong, 4))
    report.check(not unknown, "pins other",
                 "every signal port has an edge" if not unknown else "ports with no edge in the plan: " + listed(unknown))


def check_layers(report, block):
    tech = block.getDataBase().getTech()
    present = [name for name in REMOVED_LAYERS if tech.findLayer(name) is not None]
    levels = tech.getRoutingLayerCount()
    report.check(not present and levels == TOP_LAYER_LEVEL, "technology layers",
                 f"{levels} routing layers, none of {', '.join(REMOVED_LAYERS)}" if not present
                 else f"{levels} routing layers, and the technology still has " + ", ".join(present))

    def high(layer):
        return layer is not None and (layer.getName() in REMOVED_LAYERS or layer.getRoutingLevel() > TOP_LAYER_LEVEL)

    found = []
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            if any(high(box.getTechLayer()) for box in bpin.getBoxes()):
                found.append(f"pin {bterm.getName()}")
    wires = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                wires += 1
                layers = [box.getTechLayer()]
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    layers = [via.getTopLayer(), via.getBottomLayer()] if via else []
                if any(high(layer) for layer in layers):
                    found.append(f"supply wire of {net.getName()}")
        wire = net.getWire()
        if wire is not None:
            wires += 1
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            opcode = decoder.next()
            while opcode != odb.dbWireDecoder.END_DECODE:
                if high(decoder.getLayer()):
                    found.append(f"wire of {net.getName()}")
                    break
                opcode = decoder.next()
    report.check(not found, "routing layers",
                 f"no pin or wire above M{TOP_LAYER_LEVEL} ({wires} wires and supply shapes read)" if not found
                 else f"{len(found)} above M{TOP_LAYER_LEVEL}: " + listed(found, 4))


def scan_ports(block, prefix, io_type):
    found = {}
    for bterm in block.getBTerms():
        match = re.fullmatch(prefix + r"\[(\d+)\]", bterm.getName())
        if match and bterm.getIoType() == io_type:
            found[int(match.group(1))] = bterm
    return found


def is_scan_input(iterm):
    return FLOP_NAMES.match(iterm.getInst().getMaster().getName()) and iterm.getMTerm().getName() == "SI"


def outputs(inst):
    return [iterm for iterm in inst.getITerms()
            if iterm.getIoType() == "OUTPUT" and iterm.getNet() is not None and iterm.getMTerm().getSigType() == "SIGNAL"]


def next_stops(net, scan_outputs):
    """Scan inputs and scan_out ports that a net reaches through buffers, inverters and lockup latches."""
    stops = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        for bterm in net.getBTerms():
            if bterm.getName() in scan_outputs:
                stops.append(("port", bterm.getName()))
        for iterm in net.getITerms():
            if iterm.getIoType() != "INPUT":
                continue
            inst = iterm.getInst()
            name = inst.getMaster().getName()
            if is_scan_input(iterm):
                stops.append(("flop", inst))
            elif BUFFER_NAMES.match(name) or (LATCH_NAMES.match(name) and iterm.getMTerm().getName() == "D"):
                pending.extend(iterm.getNet() for iterm in outputs(inst))
    return stops


def trace_chain(start, scan_outputs):
    """Flops from a scan_in port to a scan_out port, or an error."""
    flops = 0
    net = start.getNet()
    seen = set()
    while net is not None:
        stops = next_stops(net, scan_outputs)
        if len(stops) != 1:
            where = "drives no scan input" if not stops else f"branches to {len(stops)} scan inputs"
            return None, f"after {flops} flops the chain {where}"
        kind, stop = stops[0]
        if kind == "port":
            return (flops, stop), None
        if stop.getId() in seen:
            return None, f"loops back at {stop.getName()}"
        seen.add(stop.getId())
        flops += 1
        driven = outputs(stop)
        net = driven[0].getNet() if driven else None
    return None, f"ends at a flop with an unconnected output after {flops} flops"


def check_scan(report, block):
    inputs = scan_ports(block, "scan_in", "INPUT")
    outputs_found = scan_ports(block, "scan_out", "OUTPUT")
    wanted = set(range(SCAN_CHAINS))
    missing = [f"scan_in[{k}]" for k in sorted(wanted - set(inputs))]
    missing += [f"scan_out[{k}]" for k in sorted(wanted - set(outputs_found))]
    extra = len(set(inputs) - wanted) + len(set(outputs_found) - wanted)
    report.check(not missing and not extra, "scan ports",
                 f"{len(inputs)} scan_in and {len(outputs_found)} scan_out ports, {SCAN_CHAINS} of each wanted"
                 + ("" if not missing else "; missing: " + listed(missing)))

    scan_output_names = {bterm.getName() for bterm in outputs_found.values()}
    stitched = [k for k, bterm in inputs.items()
                if bterm.getNet() is not None and any(kind == "flop" for kind, _ in next_stops(bterm.getNet(), set()))]
    if not stitched:
        report.unchecked("scan chain balance",
                         "the chains are not stitched in this database (no scan_in port reaches a scan input)")
        return
    lengths = {}
    broken = []
    for k in sorted(inputs):
        result, error = trace_chain(inputs[k], scan_output_names)
        if error:
            broken.append(f"scan_in[{k}] {error}")
        else:
            lengths[k] = result
    if broken:
        report.check(False, "scan chain balance", f"{len(broken)} chains do not trace: " + listed(broken, 3))
        return
    counts = [flops for flops, _ in lengths.values()]
    report.check(max(counts) - min(counts) <= 1, "scan chain balance",
                 f"{len(counts)} chains of {min(counts)} to {max(counts)} flops (within one wanted)")


def check_placement(report, block, cells):
    core = block.getCoreArea()
    unplaced = [inst.getName() for inst in cells if inst.getPlacementStatus() not in PLACED]
    outside = [inst.getName() for inst in cells
               if inst.getPlacementStatus() in PLACED and not inside(rect(inst.getBBox()), core)]
    problems = []
    if unplaced:
        problems.append(f"{len(unplaced)} unplaced: " + listed(unplaced, 3))
    if outside:
        problems.append(f"{len(outside)} outside the core: " + listed(outside, 3))
    report.check(not problems, "cells placed",
                 f"all {len(cells)} standard cells placed inside the core" if not problems else "; ".join(problems))

    # a hard blockage takes no cell and a partial one cells up to its density. A soft one bars only initial
    # placement, so the netlist cells found in it are reported, not judged.
    excluded = []
    judged = 0
    soft_cells = 0
    soft_worst = 0.0
    for blockage in block.getBlockages():
        box = rect(blockage.getBBox())
        found = []
        for inst in cells:
            cell = rect(inst.getBBox())
            x = (cell.xMin() + cell.xMax()) // 2
            y = (cell.yMin() + cell.yMax()) // 2
            if box.xMin() < x < box.xMax() and box.yMin() < y < box.yMax():
                found.append(inst)
        density = blockage.getMaxDensity() / 100.0
        if blockage.isSoft():
            logic = [inst for inst in found if inst.getSourceType() != "TIMING"]
            soft_cells += len(logic)
            used = sum(overlap_area(rect(inst.getBBox()), box) for inst in logic)
            soft_worst = max(soft_worst, used / (box.dx() * box.dy()))
            continue
        judged += 1
        if density > 0:
            used = sum(overlap_area(rect(inst.getBBox()), box) for inst in found)
            if used > density * box.dx() * box.dy():
                excluded.extend(inst.getName() for inst in found)
        else:
            excluded.extend(inst.getName() for inst in found)
    if judged:
        report.check(not excluded, "keep-outs held",
                     f"the {judged} hard and partial placement blockages hold no cell that they exclude"
                     if not excluded else f"{len(excluded)} cells in blockages that exclude them: " + listed(excluded, 4))
    else:
        report.line("INFO", "keep-outs held", "no hard or partial placement blockage to judge")
    report.line("INFO", "soft keep-outs",
                f"{soft_cells} netlist cells stand in soft blockages, at most {soft_worst:.0%} of one blockage's area")


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def check_settings(report, path):
    try:
        settings = read_settings(path)
    except OSError as error:
        report.check(False, "flow settings", f"{path} cannot be read: {error}")
        return
    problems = []
    for name, target in (("DIE_AREA", DIE_AREA), ("CORE_AREA", CORE_AREA)):
        try:
            value = tuple(float(number) for number in settings[name].split())
        except (KeyError, ValueError):
            problems.append(f"{name} is missing or not four numbers")
            continue
        if len(value) != 4 or any(abs(a - b) > 1e-6 for a, b in zip(value, target)):
            problems.append(f"{name} is {settings[name]}, not the frozen {' '.join(f'{v:g}' for v in target)}")
    high = sorted(name for name, value in settings.items()
                  if re.search(r"\b(" + "|".join(REMOVED_LAYERS) + r")\b", value))
    if high:
        problems.append("settings name a removed layer: " + listed(high))
    report.check(not problems, "flow settings",
                 f"{path}: DIE_AREA {settings.get('DIE_AREA')}, CORE_AREA {settings.get('CORE_AREA')}, "
                 f"no setting names {', '.join(REMOVED_LAYERS)}" if not problems
                 else f"{path}: " + "; ".join(problems))


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets of a docdec database")
    parser.add_argument("database", nargs="?", default=DEFAULT_DATABASE)
    parser.add_argument("--settings", default=DEFAULT_SETTINGS, help="the flow's make settings")
    arguments = parser.parse_args()

    report = Report()
    if not os.path.isfile(arguments.database):
        report.check(False, "database", f"{arguments.database} does not exist")
        return 1
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, arguments.database)
    except Exception as error:
        report.check(False, "database", f"{arguments.database} cannot be read: {error}")
        return 1
    chip = db.getChip()
    block = chip.getBlock() if chip else None
    if block is None or db.getTech() is None:
        report.check(False, "database", f"{arguments.database} holds no block or no technology")
        return 1
    dbu = block.getDbUnitsPerMicron()

    cells = standard_cells(block)
    placed_cells = sum(inst.getPlacementStatus() in PLACED for inst in cells)
    placed = placed_cells > 0
    stage = "placed" if placed else "floorplan, no standard cell placed"
    report.line("INFO", "database", f"{arguments.database}: {block.getName()}, {len(cells)} standard cells, {stage}")

    check_settings(report, arguments.settings)
    check_aspect(report, block, dbu)
    check_utilization(report, block, dbu, cells, placed)
    check_macros(report, block)
    check_keepouts(report, block, dbu)
    check_pins(report, block)
    check_layers(report, block)
    check_scan(report, block)
    if placed:
        check_placement(report, block, cells)
    else:
        for item in ("cells placed", "keep-outs held", "soft keep-outs"):
            report.skip(item, "placement-only item, and this database is not placed")

    verdict = "FAIL" if report.failures else "PASS"
    print(f"check_floorplan {verdict}: {report.failures} items failed", flush=True)
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
