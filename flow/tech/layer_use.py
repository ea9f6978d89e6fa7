"""Wire length and track use per routing layer, and no shape above M7.

Run with OpenROAD's Python:
  openroad -python -exit flow/tech/layer_use.py build/flow/4_place.odb
  openroad -python -exit flow/tech/layer_use.py routed.def --lef TECH.lef --lef CELLS.lef ...
"""

import argparse
import re
import sys

import odb

FORBIDDEN = ("M8", "M9", "V7", "V8")


def um(value, dbu):
    return value / dbu


def parse_args():
    parser = argparse.ArgumentParser(description="layer-use report")
    parser.add_argument("design", help=".odb, or .def with --lef")
    parser.add_argument("--lef", action="append", default=[],
                        help="for a DEF, the LEF files that it was written with, technology first")
    return parser.parse_args()


def load(args):
    db = odb.dbDatabase.create()
    if args.design.endswith(".odb"):
        odb.read_db(db, args.design)
    else:
        if not args.lef:
            sys.exit("layer_use: error: a DEF needs --lef")
        for lef in args.lef:
            odb.read_lef(db, lef)
        if odb.read_def(db.getTech(), args.design) is None:
            sys.exit(f"layer_use: error: cannot read {args.design}")
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        sys.exit(f"layer_use: error: no design in {args.design}")
    return db, block


def forbidden_vias(lefs):
    """Names of the LEF vias that have a shape on a forbidden layer."""
    names = []
    for lef in lefs:
        with open(lef) as handle:
            text = handle.read()
        for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n;]*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            if re.search(r"LAYER\s+(" + "|".join(FORBIDDEN) + r")\s*;", body):
                names.append(name)
    return names


def scan_def_text(path, lefs):
    """Forbidden layers and vias in the routing sections of a DEF, read as text."""
    found = {}
    section = None
    pattern = re.compile(r"\b(" + "|".join(list(FORBIDDEN) + forbidden_vias(lefs)) + r")\b")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if words and words[0] in ("PINS", "SPECIALNETS", "NETS", "VIAS"):
                section = words[0]
            elif words and words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                for match in pattern.finditer(line):
                    found.setdefault(match.group(1), []).append(f"{section} line {number}")
    return found


def other_layer(via, layer):
    bottom, top = via.getBottomLayer(), via.getTopLayer()
    return top if layer is not None and layer.getName() == bottom.getName() else bottom


def cut_layer(via):
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None and layer.getType() == "CUT":
            return layer.getName()
    return None


def signal_wires(block, lengths, vias):
    """Length per routing layer and vias per cut layer of the routed signal nets."""
    decoder = odb.dbWireDecoder()
    routed = 0
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        routed += 1
        decoder.begin(wire)
        layer = None
        last = None
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
                layer = decoder.getLayer()
                last = None
            elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                point = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
                if last is not None and layer is not None:
                    name = layer.getName()
                    lengths[name] = lengths.get(name, 0) + abs(point[0] - last[0]) + abs(point[1] - last[1])
                last = point
            elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
                via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
                name = cut_layer(via)
                vias[name] = vias.get(name, 0) + 1
                layer = other_layer(via, layer)
    return routed


def guide_wires(block, lengths):
    """Length per layer estimated from global-route guides, one tile short per guide."""
    guided = 0
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        guides = list(net.getGuides())
        if guides:
            guided += 1
        for guide in guides:
            box = guide.getBox()
            layer = guide.getLayer()
            run = max(box.dx(), box.dy()) - min(box.dx(), box.dy())
            lengths[layer.getName()] = lengths.get(layer.getName(), 0) + run
    return guided


def supply_spans(block):
    """Per layer, the spans across the tracks that supply straps keep free."""
    spans = {}
    lengths = {}
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    continue
                layer = box.getTechLayer()
                horizontal = layer.getDirection() == "HORIZONTAL"
                width = box.getDY() if horizontal else box.getDX()
                length = box.getDX() if horizontal else box.getDY()
                lengths[layer.getName()] = lengths.get(layer.getName(), 0) + max(width, length)
                if length < width:
                    continue
                clearance = layer.getSpacing(width, length) + layer.getWidth() // 2
                low = (box.yMin() if horizontal else box.xMin()) - clearance
                high = (box.yMax() if horizontal else box.xMax()) + clearance
                spans.setdefault(layer.getName(), []).append((low, high))
    return spans, lengths


def taken_tracks(tracks, spans):
    spans = sorted(spans)
    taken = 0
    index = 0
    for track in tracks:
        while index < len(spans) and spans[index][1] <= track:
            index += 1
        for low, high in spans[index:]:
            if low >= track:
                break
            if high > track:
                taken += 1
                break
    return taken


def forbidden_shapes(db, block, vias):
    found = []
    tech = db.getTech()
    present = [name for name in FORBIDDEN if tech.findLayer(name) is not None]
    if not present:
        return found, present
    for name in FORBIDDEN:
        if vias.get(name):
            found.append(f"{vias[name]} signal vias on {name}")
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layers = []
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    layers = [box_layer.getTechLayer() for box_layer in via.getBoxes()]
                else:
                    layers = [box.getTechLayer()]
                for layer in layers:
                    if layer is not None and layer.getName() in FORBIDDEN:
                        found.append(f"supply shape of {net.getName()} on {layer.getName()}")
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getName() in FORBIDDEN:
                    found.append(f"pin {bterm.getName()} on {box.getTechLayer().getName()}")
    masters = {inst.getMaster().getName(): inst.getMaster() for inst in block.getInsts()}
    for name, master in masters.items():
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                for box in mpin.getGeometry():
                    if box.getTechLayer() is not None and box.getTechLayer().getName() in FORBIDDEN:
                        found.append(f"pin {name}/{mterm.getName()} on {box.getTechLayer().getName()}")
        for box in master.getObstructions():
            if box.getTechLayer() is not None and box.getTechLayer().getName() in FORBIDDEN:
                found.append(f"obstruction of {name} on {box.getTechLayer().getName()}")
    return found, present


def main():
    args = parse_args()
    if not args.design.endswith(".odb"):
        # read as text first: a DEF that names a layer missing from the LEF stops the reader
        found = scan_def_text(args.design, args.lef)
        if found:
            print(f"FAIL: shapes on {'/'.join(FORBIDDEN)}:")
            for name, places in found.items():
                print(f"  {len(places)} DEF references to {name}, first at {places[0]}")
            sys.exit(1)
    db, block = load(args)
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()

    lengths, vias = {}, {}
    routed = signal_wires(block, lengths, vias)
    source = f"routed wires of {routed} nets"
    if not routed:
        guided = guide_wires(block, lengths)
        source = f"global-route guides of {guided} nets (estimate)" if guided else "no signal routing yet"
    supply, supply_lengths = supply_spans(block)

    print(f"design: {block.getName()} from {args.design}")
    print(f"signal wiring: {source}")
    print("tracks, use and supply share are counted over the core; a track is taken where a minimum-width wire on it")
    print("would break spacing to a supply strap that runs along it")
    print(f"{'layer':6} {'dir':4} {'pitch':>6} {'tracks':>7} {'signal_um':>11} {'signal_use':>10} "
          f"{'supply_um':>10} {'supply_tracks':>13} {'pins':>5}")
    pins = {}
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                name = box.getTechLayer().getName()
                pins[name] = pins.get(name, 0) + 1
    for layer in db.getTech().getLayers():
        if layer.getType() != "ROUTING":
            continue
        name = layer.getName()
        grid = block.findTrackGrid(layer)
        horizontal = layer.getDirection() == "HORIZONTAL"
        tracks = []
        if grid is not None:
            low, high = (core.yMin(), core.yMax()) if horizontal else (core.xMin(), core.xMax())
            tracks = [track for track in (grid.getGridY() if horizontal else grid.getGridX()) if low <= track <= high]
        span = core.dx() if horizontal else core.dy()
        capacity = len(tracks) * span
        signal = lengths.get(name, 0)
        use = f"{100.0 * signal / capacity:9.1f}%" if capacity else f"{'-':>10}"
        share = f"{100.0 * taken_tracks(tracks, supply.get(name, [])) / len(tracks):12.1f}%" if tracks else f"{'-':>13}"
        print(f"{name:6} {'H' if horizontal else 'V':4} {um(layer.getPitch(), dbu):6.3f} {len(tracks):7d} "
              f"{um(signal, dbu):11.1f} {use} {um(supply_lengths.get(name, 0), dbu):10.1f} {share} {pins.get(name, 0):5d}")
    if vias:
        print("signal vias: " + ", ".join(f"{name} {count}" for name, count in sorted(vias.items(), key=lambda item: str(item[0]))))

    found, present = forbidden_shapes(db, block, vias)
    if present:
        print(f"note: the technology defines {' '.join(present)}")
    if found:
        print(f"FAIL: shapes on {'/'.join(FORBIDDEN)}:")
        for item in found[:20]:
            print(f"  {item}")
        sys.exit(1)
    print(f"no shape on {'/'.join(FORBIDDEN)}")


if __name__ == "__main__":
    main()
