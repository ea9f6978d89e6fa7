#!/usr/bin/env python3
"""Bypass one flop of one scan chain in a copy of the netlist and expect the shift simulation to fail on that chain alone.

Usage: python3 tests/scan_shift/break_chain.py [--netlist NETLIST] [--chains FILE] [--chain N] [--work DIR]
The netlist is the one that a passing run of scripts/scan_shift/run_scan_shift.py wrote.
"""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
import negative  # noqa: E402

RUNNER = os.path.join(negative.ROOT, "scripts", "scan_shift", "run_scan_shift.py")


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description="negative test of the scan shift simulation")
    parser.add_argument("--netlist", default="build/scan/shift/netlist.v")
    parser.add_argument("--chains", default="build/flow/reports/scan_chains.txt")
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--work", default="build/scan/shift_broken")
    args = parser.parse_args()

    if not os.path.exists(args.netlist):
        sys.exit(f"break_chain: {args.netlist} is missing: run the shift simulation first")
    flops = []
    with open(args.chains) as channel:
        next(channel)
        for line in channel:
            chain, _, _, kind, instance = line.split()
            if int(chain) == args.chain and kind == "flop":
                flops.append(plain(instance))
    if len(flops) < 3:
        sys.exit(f"break_chain: chain {args.chain} has {len(flops)} flops")

    # The flop in the middle of the chain takes its scan input from the net
    # ahead of its predecessor, so the chain is one flop short.
    middle = len(flops) // 2
    bypassed, target = flops[middle - 1], flops[middle]
    with open(args.netlist) as channel:
        text = channel.read()
    instances = {}
    for match in re.finditer(r"^\s*\w+\s+\\?(\S+)\s*\((.*?)\);", text, re.MULTILINE | re.DOTALL):
        instances[match.group(1)] = match
    for name in (bypassed, target):
        if name not in instances:
            sys.exit(f"break_chain: {name} is not in {args.netlist}")
    ahead = re.search(r"\.SI\(([^()]*)\)", instances[bypassed].group(2)).group(1)
    target_match = instances[target]
    pins = re.sub(r"\.SI\(([^()]*)\)", lambda _: f".SI({ahead})", target_match.group(2), count=1)
    broken_text = text[:target_match.start(2)] + pins + text[target_match.end(2):]
    if broken_text == text:
        sys.exit("break_chain: the netlist did not change")

    os.makedirs(args.work, exist_ok=True)
    broken = os.path.join(args.work, "netlist_broken.v")
    with open(broken, "w") as channel:
        channel.write(broken_text)
    print(f"chain {args.chain}: {target} now takes SI from the net ahead of {bypassed}")

    result = subprocess.run([sys.executable, RUNNER, "--netlist", broken, "--chains", args.chains, "--work", args.work],
                            capture_output=True, text=True)
    print(result.stdout, end="")
    failing = set()
    clean = set()
    for line in result.stdout.splitlines():
        match = re.match(r"chain\s+(\d+):.*\s(\d+) mismatches", line)
        if match:
            (failing if int(match.group(2)) else clean).add(int(match.group(1)))
    if result.returncode == 0:
        sys.exit("break_chain: FAIL, the simulation passed a broken chain")
    if failing != {args.chain} or not clean:
        sys.exit(f"break_chain: FAIL, the simulation stopped without blaming chain {args.chain} alone "
                 f"(mismatches on {sorted(failing)})\n{result.stderr}")
    print(f"break_chain: PASS, chain {args.chain} fails and {len(clean)} chains pass")


if __name__ == "__main__":
    main()
