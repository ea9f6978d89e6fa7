#!/usr/bin/env python3
"""Take the reset off a control register in a copy of the RTL in build/checks/reset and expect reset_xcheck to fail.

Usage: python3 tests/checks/break_reset.py [--source DIR]   (default: this checkout)
"""

import argparse
import os
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
import negative  # noqa: E402

RUNNER = os.path.join(negative.ROOT, "scripts", "reset_xcheck", "run.py")
BUILD = os.path.join(negative.ROOT, "build", "checks", "reset")

# file, reset line taken out, output expected to fail
CASES = [
    ("col_tvalid loses its reset", "rtl/merge.sv", "      col_tvalid <= 1'b0;\n", "col_tvalid"),
    ("ring frame counter loses its reset", "rtl/ring_frame.sv", "      to_send <= '0;\n", "ring_out_valid"),
]


def copy_checkout(source, target):
    shutil.rmtree(target, ignore_errors=True)
    os.makedirs(target)
    shutil.copy(os.path.join(source, "design.json"), target)
    shutil.copytree(os.path.join(source, "rtl"), os.path.join(target, "rtl"))


def run(root):
    return negative.run([sys.executable, RUNNER, "--root", root, "--build", os.path.join(root, "sim")])


def main():
    parser = argparse.ArgumentParser(description="negative tests of reset_xcheck")
    parser.add_argument("--source", default=negative.ROOT, help="checkout whose design.json and rtl/ are copied")
    arguments = parser.parse_args()
    source = os.path.abspath(arguments.source)

    clean = os.path.join(BUILD, "clean")
    copy_checkout(source, clean)
    code, output = run(clean)
    if code != 0:
        return negative.give_up("FAIL  the unchanged RTL does not pass, so no case below can show anything",
                                output.strip().splitlines()[-6:])
    print("unchanged RTL passes")

    tally = negative.Tally()
    for number, (label, name, line, signal) in enumerate(CASES):
        root = os.path.join(BUILD, f"case_{number}")
        copy_checkout(source, root)
        path = os.path.join(root, name)
        with open(path) as handle:
            text = handle.read()
        if text.count(line) != 1:
            tally.bad(f"{label}: '{line.strip()}' is not found exactly once in {name}")
            continue
        with open(path, "w") as handle:
            handle.write(text.replace(line, ""))
        code, output = run(root)
        hits = [text for text in output.splitlines() if text.startswith("FAIL") and signal in text]
        if code != 0 and hits:
            tally.good(f"{label}: exit {code}, {hits[0]}")
        else:
            tally.bad(f"{label}: exit {code}, no FAIL line for {signal}", output.strip().splitlines()[-8:])

    return tally.close()


if __name__ == "__main__":
    sys.exit(main())
