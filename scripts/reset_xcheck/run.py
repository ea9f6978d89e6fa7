#!/usr/bin/env python3
"""Four-state reset simulation of docdec in Icarus: no control output may be X or Z after reset.

Usage: python3 scripts/reset_xcheck/run.py [--root DIR] [--build DIR]
"""

import argparse
import glob
import json
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
BENCH = [os.path.join(HERE, "ICGx1_ASAP7_75t_L.v"), os.path.join(HERE, "reset_xcheck_tb.sv")]
TIMEOUT_S = 600


def fail(text):
    print(f"FAIL  {text}")
    print("reset_xcheck: FAIL")
    return 1


def tail(path, count=8):
    with open(path) as handle:
        lines = [line.rstrip() for line in handle if "sorry: constant selects" not in line]
    return "\n      ".join(lines[-count:])


def main():
    parser = argparse.ArgumentParser(description="four-state reset simulation of docdec")
    parser.add_argument("--root", default=ROOT, help="checkout that holds design.json and rtl/")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "checks", "reset_xcheck"))
    arguments = parser.parse_args()
    root = os.path.abspath(arguments.root)
    build = os.path.abspath(arguments.build)
    os.makedirs(build, exist_ok=True)

    try:
        with open(os.path.join(root, "design.json")) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        return fail(f"cannot read design.json in {root}: {error}")
    sources = [os.path.join(root, name) for name in design.get("files", [])]
    sources += sorted(glob.glob(os.path.join(root, "rtl", "macros", "*.sv")))
    missing = [name for name in sources + BENCH if not os.path.isfile(name)]
    if not design.get("files") or missing:
        return fail("sources missing: " + (", ".join(missing) if missing else "design.json lists no files"))
    includes = [f"-I{os.path.join(root, name)}" for name in design.get("inc", [])]

    # compile
    image = os.path.join(build, "reset_xcheck.vvp")
    compile_log = os.path.join(build, "compile.log")
    if os.path.exists(image):
        os.remove(image)
    command = ["iverilog", "-g2012", "-s", "reset_xcheck_tb", "-o", image] + includes + sources + BENCH
    try:
        with open(compile_log, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
    except FileNotFoundError:
        return fail("iverilog is not installed")
    except subprocess.TimeoutExpired:
        return fail(f"iverilog ran past {TIMEOUT_S} s")
    if result.returncode != 0 or not os.path.isfile(image):
        return fail(f"iverilog exit {result.returncode}, log {compile_log}:\n      {tail(compile_log)}")

    # simulate
    sim_log = os.path.join(build, "sim.log")
    try:
        with open(sim_log, "w") as log:
            result = subprocess.run(["vvp", "-n", image], stdout=log, stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
    except FileNotFoundError:
        return fail("vvp is not installed")
    except subprocess.TimeoutExpired:
        return fail(f"simulation ran past {TIMEOUT_S} s, log {sim_log}")

    with open(sim_log) as handle:
        lines = [line.rstrip() for line in handle]
    results = [line for line in lines if line.startswith(("PASS", "FAIL"))]
    errors = [line for line in lines if line.startswith("ERROR")]
    finished = any(line.startswith("reset_xcheck finished") for line in lines)
    for line in results:
        print(line)

    failures = sum(line.startswith("FAIL") for line in results)
    if errors:
        print(f"FAIL  {len(errors)} RTL assertions fired, first: {errors[0]}")
        failures += 1
    if result.returncode != 0 or not finished or not results:
        print(f"FAIL  simulation exit {result.returncode} without its summary, log {sim_log}")
        failures += 1
    print(f"reset_xcheck: {'FAIL' if failures else 'PASS'}, {failures} failed, log {sim_log}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
