#!/usr/bin/env python3
"""Worst setup and hold path of each path group in both modes at SS.

Reads the sign-off's timing reports (timing/MODE/SS/setup.rpt and hold.rpt
under the sign-off's output folder for the design) and prints, for each path
group, the start and end points, the launch and capture clock arrivals, the
data arrival and required times and the slack, with the library's check.

Usage: python3 scripts/worst_paths.py SIGNOFF_DESIGN_DIR RUN_NAME > runs/FILE

It fails if a report is missing or holds no path.
"""
import re
import sys
from pathlib import Path

CLOCK_PIN = re.compile(r"/(CLK|clk|wclk|rclk) \(")
TAIL = re.compile(r"data arrival time|data required time|slack \(|library (setup|hold|removal|recovery)")


def paths(text):
    for block in re.split(r"\n(?=Startpoint:)", text):
        if block.startswith("Startpoint:"):
            yield block


def worst_by_group(text):
    seen = {}
    for block in paths(text):
        match = re.search(r"Path Group: (\S+)", block)
        if not match:
            raise ValueError("a path without its group")
        group = match.group(1)
        if group not in seen:
            seen[group] = block
    return seen


def excerpt(block):
    lines = block.splitlines()
    head = [line for line in lines[:4] if line.startswith(("Startpoint", "Endpoint"))]
    clocks = [line for line in lines if CLOCK_PIN.search(line)][:2]
    tail = []
    for line in lines:
        if TAIL.search(line) and line not in tail:
            tail.append(line)
    return head + clocks + tail


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    folder, run = Path(sys.argv[1]), sys.argv[2]
    sections = []
    for mode in ("func", "shift"):
        for kind in ("setup", "hold"):
            report = folder / "timing" / mode / "SS" / f"{kind}.rpt"
            if not report.is_file():
                sys.exit(f"worst_paths: {report} is missing")
            groups = worst_by_group(report.read_text())
            if not groups:
                sys.exit(f"worst_paths: no path in {report}")
            sections += [(f"{mode} {kind} SS, group {group}", block) for group, block in groups.items()]
    print(f"Worst setup and hold path of each path group in both modes at SS, from the {run} sign-off "
          "(timing/MODE/SS/setup.rpt and hold.rpt), times in ns; the two CLK lines are the launch and "
          "capture clock arrivals. Written by scripts/worst_paths.py.")
    for title, block in sections:
        print(f"\n--- {title}")
        for line in excerpt(block):
            print("   " + line.rstrip())

if __name__ == "__main__":
    main()
