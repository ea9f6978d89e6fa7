#!/usr/bin/env python3
"""Static IR drop of VDD and VSS with the feed only at the north and south ends of the M7 straps.

Usage: python3 scripts/ir_end_fed.py [DATABASE] [--cell-mw MW]   (default build/flow/4_place.odb)
"""

import argparse
import bisect
import json
import os
import re
import sys
import time

try:
    import odb
except ImportError:
    if os.environ.get("IR_END_FED_IN_OPENROAD"):
        sys.exit("ir_end_fed: openroad -python has no odb module")
    os.environ["IR_END_FED_IN_OPENROAD"] = "1"
    command = ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__)] + sys.argv[1:]
    try:
        os.execvp(command[0], command)
    except OSError as error:
        sys.exit(f"ir_end_fed: cannot start openroad: {error}")

import numpy

DEFAULT_DATABASE = "build/flow/4_place.odb"
SIGNOFF_REPORT = "build/signoff/docdec/report.json"
SUPPLY_V = 0.70
SLOW_SUPPLY_V = 0.63
LIMIT_PCT = 3.0
MACRO_MW = {"fakeram_256x64": 3.0, "fakeregfile_128x64": 2.5}
RAIL_LAYERS = ("M1", "M2")
STRAP_LAYERS = ("M5", "M6", "M7")
FEED_LAYER = "M7"
SNAP = 4
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP|ENDCAP|ANTENNA)")


def snap(value):
    return int(round(value / SNAP)) * SNAP


def read_rc(path):
    """Wire resistance in kohm per um at minimum width, and via resistance in kohm per cut."""
    wires = {}
    vias = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)", line)
            if match:
                (wires if match.group(1) == "layer" else vias)[match.group(2)] = float(match.group(3))
    return wires, vias


def via_cuts(box):
    """Layers, cut layer and cut count of a special-wire via."""
    via = box.getBlockVia()
    if via is not None and via.hasParams():
        params = via.getViaParams()
        count = params.getNumCutRows() * params.getNumCutCols()
        cut = params.getCutLayer().getName()
    else:
        via = via or box.getTechVia()
        cuts = [shape for shape in via.getBoxes() if shape.getTechLayer() and shape.getTechLayer().getType() == "CUT"]
        count = len(cuts)
        cut = cuts[0].getTechLayer().getName() if cuts else None
    return via.getBottomLayer().getName(), via.getTopLayer().getName(), cut, count


def center(box):
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


class Mesh:
    """Nodes keyed by (layer, x, y) in dbu, with M1 and M2 rails sharing the layer name 'rail'."""

    def __init__(self):
        self.index = {}
        self.first = []
        self.second = []
        self.conductance = []

    def node(self, layer, x, y):
        key = ("rail" if layer in RAIL_LAYERS else layer, snap(x), snap(y))
        if key not in self.index:
            self.index[key] = len(self.index)
        return self.index[key]

    def resistor(self, a, b, ohms):
        if a != b:
            self.first.append(a)
            self.second.append(b)
            self.conductance.append(1.0 / ohms)

    def on_layer(self, layer):
        keys = [key for key in self.index if key[0] == layer]
        return (numpy.array([key[1] for key in keys], dtype=numpy.int64),
                numpy.array([key[2] for key in keys], dtype=numpy.int64),
                numpy.array([self.index[key] for key in keys], dtype=numpy.int64))


def build_mesh(block, net, sheet, via_ohms, rail_step, problems):
    dbu = block.getDbUnitsPerMicron()
    mesh = Mesh()
    wires = {name: [] for name in RAIL_LAYERS + STRAP_LAYERS}
    vias = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                vias.append((box, via_cuts(box)))
            elif box.getTechLayer().getName() in wires:
                wires[box.getTechLayer().getName()].append(box)

    # M1 and M2 rails lie on top of each other, joined by V1 arrays over their
    # whole length, so each pair is taken as one conductor with both widths
    upper = {(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in wires["M2"]}
    joined = {}
    for box, (_, _, cut, _) in vias:
        if cut == "V1":
            joined.setdefault(snap(center(box)[1]), []).append((box.xMin(), box.xMax()))
    rails = {}
    alone = 0
    for box in wires["M1"]:
        y = snap(center(box)[1])
        siemens_um = box.getDY() / dbu / sheet["M1"]
        length = box.xMax() - box.xMin()
        covered = any(low >= box.xMin() - SNAP and high <= box.xMax() + SNAP and high - low >= 0.9 * length
                      for low, high in joined.get(y, []))
        if (box.xMin(), box.yMin(), box.xMax(), box.yMax()) in upper and covered:
            siemens_um += box.getDY() / dbu / sheet["M2"]
        else:
            alone += 1
        rails.setdefault(y, []).append([box.xMin(), box.xMax(), siemens_um, set()])
    if alone:
        problems.append(f"{net.getName()}: {alone} of {len(wires['M1'])} M1 rails have no M2 rail joined by V1")

    # vias above the rails
    for box, (bottom, top, cut, count) in vias:
        if cut == "V1":
            continue
        if cut not in via_ohms or count == 0:
            problems.append(f"{net.getName()}: no resistance for a via on cut layer {cut}")
            continue
        x, y = center(box)
        if bottom in RAIL_LAYERS:
            for segment in rails.get(snap(y), []):
                if segment[0] - SNAP <= x <= segment[1] + SNAP:
                    segment[3].add(snap(x))
        mesh.resistor(mesh.node(bottom, x, y), mesh.node(top, x, y), via_ohms[cut] * 1000.0 / count)

    # rail segments, cut into steps so that cell current lands near its cell
    step = max(1, round(rail_step * dbu))
    rail_index = {}
    for y, segments in rails.items():
        for start, end, siemens_um, points in segments:
            points.update(snap(x) for x in range(start, end + 1, step))
            points.update((snap(start), snap(end)))
            ordered = sorted(points)
            nodes = [mesh.node("rail", x, y) for x in ordered]
            for a, b, xa, xb in zip(nodes, nodes[1:], ordered, ordered[1:]):
                mesh.resistor(a, b, (xb - xa) / dbu / siemens_um)
            rail_index.setdefault(y, []).append((start, end, ordered, nodes))

    # feed points at the ends of the M7 pins
    die = block.getDieArea()
    ends = []
    pins = []
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer() is None or box.getTechLayer().getName() != FEED_LAYER:
                    continue
                pins.append(box)
                x = (box.xMin() + box.xMax()) / 2
                if box.yMin() <= die.yMin():
                    ends.append(mesh.node(FEED_LAYER, x, box.yMin()))
                if box.yMax() >= die.yMax():
                    ends.append(mesh.node(FEED_LAYER, x, box.yMax()))

    # straps, between the nodes that lie on them
    for layer in STRAP_LAYERS:
        xs, ys, ids = mesh.on_layer(layer)
        for box in wires[layer]:
            vertical = box.getDY() > box.getDX()
            inside = ((xs >= box.xMin() - SNAP) & (xs <= box.xMax() + SNAP)
                      & (ys >= box.yMin() - SNAP) & (ys <= box.yMax() + SNAP))
            along = ys[inside] if vertical else xs[inside]
            order = numpy.argsort(along, kind="stable")
            positions = along[order]
            nodes = ids[inside][order]
            width = (box.getDX() if vertical else box.getDY()) / dbu
            for a, b, pa, pb in zip(nodes, nodes[1:], positions, positions[1:]):
                if pb > pa:
                    mesh.resistor(int(a), int(b), sheet[layer] * (pb - pa) / dbu / width)

    # the whole pin length, as sign-off feeds it
    xs, ys, ids = mesh.on_layer(FEED_LAYER)
    along = numpy.zeros(len(ids), dtype=bool)
    for box in pins:
        along |= (xs >= box.xMin()) & (xs <= box.xMax()) & (ys >= box.yMin()) & (ys <= box.yMax())
    if not ends:
        problems.append(f"{net.getName()}: no {FEED_LAYER} pin reaches the north or south edge")
    return mesh, rail_index, sorted(set(ends)), sorted(set(ids[along].tolist()) | set(ends))


def cell_loads(block, net, mesh, rail_index, cell_amps, problems):
    """Cell current by area, split between the two rail nodes on either side of each cell."""
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or PHYSICAL_ONLY.match(master.getName()) or inst.isPhysicalOnly():
            continue
        cells.append(inst)
    total_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells)
    current = numpy.zeros(len(mesh.index))
    lost = 0
    for inst in cells:
        pin = next((iterm for iterm in inst.getITerms()
                    if iterm.getNet() is not None and iterm.getNet().getId() == net.getId()), None)
        if pin is None:
            lost += 1
            continue
        box = pin.getBBox()
        x, y = center(box)
        amps = cell_amps * inst.getMaster().getWidth() * inst.getMaster().getHeight() / total_area
        segment = next((s for s in rail_index.get(snap(y), []) if s[0] - SNAP <= x <= s[1] + SNAP), None)
        if segment is None:
            lost += 1
            continue
        _, _, ordered, nodes = segment
        right = min(max(bisect.bisect_left(ordered, x), 1), len(ordered) - 1)
        left = right - 1
        span = ordered[right] - ordered[left]
        share = min(max((x - ordered[left]) / span, 0.0), 1.0) if span else 0.5
        current[nodes[left]] += amps * (1 - share)
        current[nodes[right]] += amps * share
    if lost:
        problems.append(f"{net.getName()}: {lost} of {len(cells)} cells have no supply pin on a rail")
    return current, len(cells)


def macro_loads(block, net, mesh, current, problems):
    xs, ys, ids = mesh.on_layer("M4")
    counted = {}
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if not inst.getMaster().isBlock():
            continue
        if name not in MACRO_MW:
            problems.append(f"no power figure for macro {name}")
            continue
        box = inst.getBBox()
        inside = (xs >= box.xMin()) & (xs <= box.xMax()) & (ys >= box.yMin()) & (ys <= box.yMax())
        if not inside.any():
            problems.append(f"{net.getName()}: macro {inst.getName()} has no via to the grid")
            continue
        current[ids[inside]] += MACRO_MW[name] / 1000.0 / SUPPLY_V / inside.sum()
        counted[name] = counted.get(name, 0) + 1
    return counted


def connected(count, first, second, roots):
    """Nodes that reach a root, by label propagation over the resistor list."""
    label = numpy.arange(count)
    while True:
        low = numpy.minimum(label[first], label[second])
        before = label.copy()
        numpy.minimum.at(label, first, low)
        numpy.minimum.at(label, second, low)
        label = label[label]
        if numpy.array_equal(label, before):
            break
    return numpy.isin(label, numpy.unique(label[roots]))


def solve(mesh, current, sources, tolerance=1e-10, limit=200000):
    """Node drops in volts with the sources held at zero; preconditioned conjugate gradients."""
    count = len(mesh.index)
    first = numpy.array(mesh.first, dtype=numpy.int64)
    second = numpy.array(mesh.second, dtype=numpy.int64)
    conductance = numpy.array(mesh.conductance)
    sources = numpy.array(sources, dtype=numpy.int64)

    reached = connected(count, first, second, sources)
    stranded = current[~reached].sum()
    fixed = numpy.zeros(count, dtype=bool)
    fixed[sources] = True
    free = reached & ~fixed
    number = -numpy.ones(count, dtype=numpy.int64)
    number[free] = numpy.arange(free.sum())

    # edges to a fixed node only add to the diagonal
    keep = free[first] & free[second]
    a, b, g = number[first[keep]], number[second[keep]], conductance[keep]
    size = int(free.sum())
    diagonal = numpy.zeros(size)
    for ends, other in ((first, second), (second, first)):
        touch = free[ends] & (free[other] | fixed[other])
        numpy.add.at(diagonal, number[ends[touch]], conductance[touch])

    def apply(vector):
        result = diagonal * vector
        result -= numpy.bincount(a, g * vector[b], size)
        result -= numpy.bincount(b, g * vector[a], size)
        return result

    rhs = current[free]
    drop = numpy.zeros(size)
    residual = rhs.copy()
    inverse = 1.0 / diagonal
    direction = inverse * residual
    rho = residual @ direction
    target = tolerance * numpy.linalg.norm(rhs)
    iterations = 0
    while numpy.linalg.norm(residual) > target and iterations < limit:
        product = apply(direction)
        alpha = rho / (direction @ product)
        drop += alpha * direction
        residual -= alpha * product
        preconditioned = inverse * residual
        rho_next = residual @ preconditioned
        direction = preconditioned + (rho_next / rho) * direction
        rho = rho_next
        iterations += 1
    converged = numpy.linalg.norm(residual) <= target

    # every ampere drawn must leave through the feeds
    full = numpy.zeros(count)
    full[free] = drop
    into_feed = fixed[first] & free[second], fixed[second] & free[first]
    fed = (conductance[into_feed[0]] * full[second[into_feed[0]]]).sum() \
        + (conductance[into_feed[1]] * full[first[into_feed[1]]]).sum()
    converged = converged and abs(fed - rhs.sum()) <= 1e-6 * max(rhs.sum(), 1e-12)
    full[~reached] = numpy.nan
    return full, iterations, converged, stranded, int((~reached).sum())


def workload_power(arguments):
    """Standard-cell power in mW and where it came from."""
    if arguments.cell_mw is not None:
        return arguments.cell_mw, "given with --cell-mw"
    if os.path.isfile(arguments.signoff_report):
        with open(arguments.signoff_report) as handle:
            figures = json.load(handle).get("figures", {})
        if "power_mw" in figures:
            cells = figures["power_mw"] - figures.get("macro_power_mw", 0.0)
            return cells, f"power_mw less macro_power_mw from {arguments.signoff_report}"
    return None, f"no --cell-mw and no power_mw in {arguments.signoff_report}"


def main():
    parser = argparse.ArgumentParser(description="static IR drop of docdec fed at the M7 strap ends")
    parser.add_argument("database", nargs="?", default=DEFAULT_DATABASE)
    parser.add_argument("--cell-mw", type=float, help="standard-cell power at the workload, in mW")
    parser.add_argument("--signoff-report", default=SIGNOFF_REPORT)
    parser.add_argument("--rc", help="set_layer_rc file (default: the kit's setRC.tcl)")
    parser.add_argument("--rail-step", type=float, default=1.0, help="node spacing along the rails, in um")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.database):
        print(f"FAIL  database     {arguments.database} does not exist")
        return 1
    rc = arguments.rc or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "setRC.tcl")
    if not os.path.isfile(rc):
        print(f"FAIL  resistance   {rc} does not exist (set FLOW_HOME or give --rc)")
        return 1
    cell_mw, origin = workload_power(arguments)
    if cell_mw is None:
        print(f"FAIL  power        {origin}")
        return 1

    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.database)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()

    # sheet resistance from the kit's per-length figures at each layer's minimum width
    per_um, per_cut = read_rc(rc)
    sheet = {}
    for layer in RAIL_LAYERS + STRAP_LAYERS:
        if layer not in per_um:
            print(f"FAIL  resistance   {rc} has no resistance for {layer}")
            return 1
        sheet[layer] = per_um[layer] * 1000.0 * tech.findLayer(layer).getWidth() / dbu
    die = block.getDieArea()
    print(f"database {arguments.database}, die {die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um")
    print(f"resistance from {rc}: sheet " + ", ".join(f"{name} {value:.3f}" for name, value in sheet.items())
          + " ohm/sq, cut " + ", ".join(f"{name} {value * 1000:.1f}" for name, value in sorted(per_cut.items()))
          + " ohm")

    cell_amps = cell_mw / 1000.0 / SUPPLY_V
    print(f"standard cells {cell_mw:.2f} mW ({origin}), {cell_amps * 1000:.1f} mA at {SUPPLY_V:.2f} V")

    failures = 0
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        if net is None:
            print(f"FAIL  {name:<12} no such net")
            failures += 1
            continue
        problems = []
        start = time.time()
        mesh, rail_index, ends, along = build_mesh(block, net, sheet, per_cut, arguments.rail_step, problems)
        current, cells = cell_loads(block, net, mesh, rail_index, cell_amps, problems)
        macros = macro_loads(block, net, mesh, current, problems)
        macro_ma = sum(MACRO_MW[master] * count for master, count in macros.items()) / SUPPLY_V
        print(f"{name}: {len(mesh.index)} nodes, {len(mesh.conductance)} resistors, {cells} cells, "
              + ", ".join(f"{count} {master}" for master, count in sorted(macros.items()))
              + f" ({macro_ma:.1f} mA), total {current.sum() * 1000:.1f} mA, "
              + f"{len(ends)} end feeds, {len(along)} feeds along the pins ({time.time() - start:.0f} s)")
        for problem in problems:
            print(f"FAIL  {name:<12} {problem}")
        failures += len(problems)

        for label, sources, judged in (("end-fed", ends, True), ("pin-fed", along, False)):
            item = f"{name} {label}"
            if not sources:
                print(f"FAIL  {item:<12} no feed point")
                failures += 1
                continue
            drop, iterations, converged, stranded, islands = solve(mesh, current, sources)
            if not converged:
                print(f"FAIL  {item:<12} the solver did not converge in {iterations} iterations")
                failures += 1
                continue
            if stranded > 0:
                print(f"FAIL  {item:<12} {stranded * 1000:.3f} mA drawn from {islands} nodes that no feed reaches")
                failures += 1
                continue
            worst = int(numpy.nanargmax(drop))
            layer, x, y = next(key for key, index in mesh.index.items() if index == worst)
            millivolts = drop[worst] * 1000.0
            percent = 100.0 * drop[worst] / SUPPLY_V
            text = (f"{millivolts:.2f} mV, {percent:.2f}% of {SUPPLY_V:.2f} V "
                    f"({100.0 * drop[worst] / SLOW_SUPPLY_V:.2f}% of {SLOW_SUPPLY_V:.2f} V at SS), "
                    f"worst on {'M1/M2' if layer == 'rail' else layer} at ({x / dbu:.1f}, {y / dbu:.1f}) um, "
                    f"M7 worst {numpy.nanmax(drop[mesh.on_layer('M7')[2]]) * 1000.0:.2f} mV, "
                    f"{iterations} iterations")
            if judged:
                status = "PASS" if percent <= LIMIT_PCT else "FAIL"
                failures += status == "FAIL"
            else:
                status = "INFO"
            print(f"{status:<5} {item:<12} {text}")

    print(f"ir_end_fed: {'FAIL' if failures else 'PASS'} (limit {LIMIT_PCT:g}% of {SUPPLY_V:.2f} V "
          f"with the feed at the M7 strap ends), {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
