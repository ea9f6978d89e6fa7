"""Run-time copy of a cell library for the flow's shift-mode ECO sessions.

The kit's clock-gate cells (ICG*) carry a condition on their CLK to GCLK
arcs, "(ENA) + (!ENA * SE)", and OpenSTA passes no clock edge through an arc
whose condition is held true by case analysis. Shift mode holds scan_en, and
so every gate's SE, at 1: the registers behind the gates then have no clock
arrival, and the port budgets' reference register (the one nearest the mean
arrival of all registers) is taken from the others. Sign-off times through the
gates, so its reference differed, and run 10 read shift-mode removal at FF as
+6.3 ps in the flow against -6.3 ps at sign-off on the same wires. This copy
drops that condition (and only that one) from those arcs, so that the flow's shift-mode sessions
see the same clock arrivals as sign-off.

usage: shift_liberty.py IN OUT   (IN may be gzipped)
"""
import gzip
import re
import sys


def transform(lines):
    out = []
    cell = None
    pin = None
    in_timing = False
    depth = 0
    timing_depth = None
    removed = 0
    for line in lines:
        stripped = line.strip()
        match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", stripped)
        if match:
            cell = match.group(1)
        match = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)", stripped)
        if match:
            pin = match.group(1)
        if re.match(r"timing\s*\(\s*\)", stripped):
            in_timing = True
            timing_depth = depth
        if (in_timing and cell and cell.startswith("ICG") and pin == "GCLK"
                and re.match(r'when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"', stripped)):
            removed += 1
            continue
        depth += line.count("{") - line.count("}")
        if in_timing and depth <= timing_depth:
            in_timing = False
        out.append(line)
    return out, removed


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, target = sys.argv[1:]
    opener = gzip.open if source.endswith(".gz") else open
    with opener(source, "rt") as handle:
        lines = handle.readlines()
    out, removed = transform(lines)
    if removed == 0:
        sys.exit(f"{source}: no condition on an ICG cell's GCLK arc; the library is not the one this copy was written for")
    with open(target, "w") as handle:
        handle.writelines(out)
    print(f"{target}: {removed} conditions removed from ICG clock arcs")


if __name__ == "__main__":
    main()
