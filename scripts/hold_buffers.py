#!/usr/bin/env python3
"""Count the hold buffers of a docdec database by the kind of path that they delay.

Usage: openroad -python -exit scripts/hold_buffers.py DATABASE
(or python3 scripts/hold_buffers.py DATABASE, which starts openroad itself).
"""

import collections
import os
import re
import sys

try:
    import odb
except ImportError:
    if os.environ.get("HOLD_BUFFERS_IN_OPENROAD"):
        sys.exit("hold_buffers: openroad -python has no odb module")
    os.environ["HOLD_BUFFERS_IN_OPENROAD"] = "1"
    command = ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__)] + sys.argv[1:]
    os.execvp(command[0], command)

# repair_timing -hold names its buffers hold<n>
HOLD_NAME = re.compile(r"^hold\d+$")
BUFFER_MASTER = re.compile(r"^(BUF|HB)")
CLOCK_CELL = re.compile(r"^(BUF|INV|HB|ICG|CKINV)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
CONE_LIMIT = 400
CLASSES = ("scan link", "crossing", "port", "memory", "functional")
# held by case analysis in both modes' functional timing
TEST_PORTS = {"scan_en", "test_mode"}


def is_hold_buffer(inst):
    return bool(HOLD_NAME.match(inst.getName()) and BUFFER_MASTER.match(inst.getMaster().getName()))


def driver(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def single_input(inst):
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
    return inputs[0] if len(inputs) == 1 else None


domains = {}


def clock_domain(net, depth=0):
    """The clock port that a clock net comes from, through buffers, inverters and gates."""
    if net is None:
        return None
    name = net.getName()
    if name in domains:
        return domains[name]
    source = driver(net)
    domain = None
    if isinstance(source, odb.dbBTerm):
        domain = source.getName()
    elif source is not None and depth < 60:
        inst = source.getInst()
        master = inst.getMaster().getName()
        if CLOCK_CELL.match(master):
            pin = inst.findITerm("CLK") if master.startswith("ICG") else single_input(inst)
            if pin is not None:
                domain = clock_domain(pin.getNet(), depth + 1)
    domains[name] = domain
    return domain


def inst_domain(inst):
    master = inst.getMaster()
    for name in ("CLK", "clk", "wclk", "rclk"):
        iterm = inst.findITerm(name)
        if iterm is not None and iterm.getNet() is not None:
            return clock_domain(iterm.getNet())
    return None


def start_points(net):
    """Registers, memories and input ports in the fan-in cone of a net, and whether the cone was cut."""
    starts = set()
    seen = set()
    queue = collections.deque([net])
    while queue:
        current = queue.popleft()
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        if len(seen) > CONE_LIMIT:
            return starts, True
        source = driver(current)
        if source is None:
            continue
        if isinstance(source, odb.dbBTerm):
            starts.add(("port", source.getName()))
            continue
        inst = source.getInst()
        master = inst.getMaster()
        if master.isBlock() or SEQUENTIAL.match(master.getName()):
            starts.add(("register", inst_domain(inst)))
            continue
        for iterm in inst.getITerms():
            if iterm.isInputSignal() and iterm.getNet() is not None and not iterm.getNet().isSpecial():
                queue.append(iterm.getNet())
    return starts, False


def end_points(inst):
    """Registers' data pins, memory pins and output ports that a cell's output reaches through logic."""
    ends = set()
    seen = set()
    queue = collections.deque([inst])
    while queue:
        current = queue.popleft()
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        if len(seen) > CONE_LIMIT:
            break
        for output in current.getITerms():
            if not output.isOutputSignal() or output.getNet() is None:
                continue
            net = output.getNet()
            for bterm in net.getBTerms():
                if bterm.getIoType() == "OUTPUT":
                    ends.add(("port", bterm.getName()))
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                load = iterm.getInst()
                master = load.getMaster()
                if master.isBlock():
                    ends.add(("memory", None))
                elif SEQUENTIAL.match(master.getName()):
                    ends.add(("register", inst_domain(load)))
                else:
                    queue.append(load)
    return ends


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: hold_buffers.py DATABASE")
    database = sys.argv[1]
    if not os.path.isfile(database):
        sys.exit(f"hold_buffers: {database} does not exist")
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()

    buffers = [inst for inst in block.getInsts() if is_hold_buffer(inst)]
    if not buffers:
        sys.exit(f"hold_buffers: no hold buffers in {database}")

    # trees of hold buffers, from each head whose input is not a hold buffer
    counts = collections.Counter()
    loads_seen = collections.Counter()
    classified = 0
    for head in buffers:
        source = driver(head.findITerm("A").getNet())
        if isinstance(source, odb.dbITerm) and is_hold_buffer(source.getInst()):
            continue
        tree = []
        loads = []
        ports = []
        stack = [head]
        while stack:
            inst = stack.pop()
            tree.append(inst)
            net = inst.findITerm("Y").getNet()
            if net is None:
                continue
            ports.extend(bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT")
            for iterm in net.getITerms():
                if iterm.isInputSignal():
                    if is_hold_buffer(iterm.getInst()):
                        stack.append(iterm.getInst())
                    else:
                        loads.append(iterm)

        head_net = head.findITerm("A").getNet()
        kinds = set()
        if isinstance(source, odb.dbBTerm) or ports:
            kinds.add("port")
        for iterm in loads:
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            loads_seen[pin] += 1
            if inst.getMaster().isBlock():
                kinds.add("memory")
            elif pin == "SI":
                kinds.add("port" if isinstance(source, odb.dbBTerm) else "scan link")
            else:
                if SEQUENTIAL.match(inst.getMaster().getName()):
                    ends = {("register", inst_domain(inst))}
                else:
                    ends = end_points(inst)
                starts, cut = start_points(head_net)
                start_domains = {domain for kind, domain in starts if kind == "register"}
                end_domains = {domain for kind, domain in ends if kind == "register"}
                if any(kind == "memory" for kind, _ in ends):
                    kinds.add("memory")
                elif any(kind == "port" for kind, _ in ends) or any(
                        kind == "port" and name not in TEST_PORTS for kind, name in starts):
                    kinds.add("port")
                elif start_domains - end_domains or end_domains - start_domains:
                    kinds.add("crossing")
                else:
                    kinds.add("functional")
        kind = next((name for name in CLASSES if name in kinds), "functional")
        counts[kind] += len(tree)
        classified += len(tree)

    if classified != len(buffers):
        sys.exit(f"hold_buffers: {classified} buffers in trees, {len(buffers)} hold buffers in all")
    print(f"{database}: {len(buffers)} hold buffers")
    for name in CLASSES:
        print(f"  {name:<11} {counts[name]:6d}")
    print("  load pins: " + ", ".join(f"{pin} {count}" for pin, count in loads_seen.most_common(8)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
