#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a docdec netlist with Verilator.

Usage: python3 scripts/scan_shift/run_scan_shift.py [--db DB | --netlist NETLIST] [--chains FILE] [--work DIR]
"""

import argparse
import collections
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
LIBRARY_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
VTS = ["LVT", "SLVT"]
MACRO_MODELS = ["rtl/macros/fakeregfile_128x64.sv", "rtl/macros/fakeram_256x64.sv"]

WRITE_NETLIST = """\
read_db {db}
set block [ord::get_db_block]
# taps and fill have no signal pins and no model
foreach inst [$block getInsts] {{
  set signal 0
  foreach iterm [$inst getITerms] {{
    if {{[$iterm getSigType] ni {{POWER GROUND}}}} {{
      set signal 1
      break
    }}
  }}
  if {{!$signal}} {{
    odb::dbInst_destroy $inst
  }}
}}
write_verilog {netlist}
"""


def run(command, log, **kwargs):
    start = time.monotonic()
    with open(log, "w") as channel:
        result = subprocess.run(command, stdout=channel, stderr=subprocess.STDOUT, **kwargs)
    if result.returncode != 0:
        with open(log) as channel:
            tail = channel.read().splitlines()[-20:]
        sys.exit(f"scan shift: {os.path.basename(command[0])} failed (log {log}):\n" + "\n".join(tail))
    return time.monotonic() - start


def read_chains(path):
    flops = collections.Counter()
    lockups = collections.Counter()
    with open(path) as channel:
        header = channel.readline().split()
        if header != ["chain", "position", "domain", "kind", "instance"]:
            sys.exit(f"scan shift: {path} does not start with the chain list header")
        for line in channel:
            chain, _, _, kind, _ = line.split()
            if kind == "flop":
                flops[int(chain)] += 1
            elif kind == "lockup":
                lockups[int(chain)] += 1
            else:
                sys.exit(f"scan shift: unknown element kind {kind} in {path}")
    if not flops:
        sys.exit(f"scan shift: {path} lists no flops")
    count = max(flops) + 1
    if sorted(flops) != list(range(count)):
        sys.exit(f"scan shift: {path} skips a chain")
    return [flops[k] for k in range(count)], [lockups[k] for k in range(count)]


def library_files(platform):
    folder = os.path.join(platform, "lib", "NLDM")
    names = os.listdir(folder)
    files = []
    for group in LIBRARY_GROUPS:
        for vt in VTS:
            pattern = re.compile(rf"asap7sc7p5t_{group}_{vt}_TT_nldm_\d+\.lib(\.gz)?$")
            found = sorted(name for name in names if pattern.match(name))
            if not found:
                sys.exit(f"scan shift: no {group} {vt} TT Liberty in {folder}")
            files.append(os.path.join(folder, found[-1]))
    return files


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of a docdec netlist")
    parser.add_argument("--db", default="build/flow/4_scan.odb", help="scanned database to write the netlist from")
    parser.add_argument("--netlist", help="use this netlist instead of writing one from --db")
    parser.add_argument("--chains", default="build/flow/reports/scan_chains.txt")
    parser.add_argument("--work", default="build/scan/shift")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    if not os.path.isdir(platform):
        sys.exit("scan shift: FLOW_HOME must point at the flow installation that holds platforms/asap7")
    for tool in ("yosys", "verilator") + (() if args.netlist else ("openroad",)):
        if shutil.which(tool) is None:
            sys.exit(f"scan shift: {tool} is not on the path")
    os.makedirs(args.work, exist_ok=True)
    work = os.path.abspath(args.work)

    lengths, lockups = read_chains(args.chains)
    # twice the longest chain, so that every chain is filled and then emptied of known bits
    cycles = 2 * max(lengths)
    with open(os.path.join(work, "scan_chains.svh"), "w") as channel:
        channel.write(f"localparam int CHAINS = {len(lengths)};\n")
        channel.write(f"localparam int CYCLES = {cycles};\n")
        channel.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};\n")
        channel.write("localparam bit INVERT [CHAINS] = '{" + ", ".join(str(n % 2) for n in lengths) + "};\n")

    # netlist
    if args.netlist:
        netlist = os.path.abspath(args.netlist)
    else:
        netlist = os.path.join(work, "netlist.v")
        script = os.path.join(work, "write_netlist.tcl")
        with open(script, "w") as channel:
            channel.write(WRITE_NETLIST.format(db=os.path.abspath(args.db), netlist=netlist))
        seconds = run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", script],
                      os.path.join(work, "write_netlist.log"))
        print(f"netlist written in {seconds:.0f} s")

    # cell models
    # Models come from the kit's Liberty functions, which Verilator reads
    # where the kit's own Verilog models, built on UDPs, would not compile.
    models = os.path.join(work, "cells.v")
    reads = "; ".join(f"read_liberty -ignore_miss_func {path}" for path in library_files(platform))
    seconds = run(["yosys", "-q", "-p", f"{reads}; write_verilog -noattr {models}"], os.path.join(work, "cells.log"))
    print(f"cell models written in {seconds:.0f} s")

    with open(netlist) as channel:
        used = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", channel.read(), re.MULTILINE))
    with open(models) as channel:
        modelled = set(re.findall(r"^module (\w+)", channel.read(), re.MULTILINE))
    with open(os.path.join(HERE, "icg_model.v")) as channel:
        modelled |= set(re.findall(r"^module (\w+)", channel.read(), re.MULTILINE))
    missing = sorted(used - modelled)
    if missing:
        sys.exit("scan shift: no model for " + ", ".join(missing))

    # build and run
    build = os.path.join(work, "obj")
    shutil.rmtree(build, ignore_errors=True)
    sources = [os.path.join(HERE, "scan_shift_bench.sv"), netlist, models, os.path.join(HERE, "icg_model.v")]
    sources += [os.path.join(ROOT, path) for path in MACRO_MODELS]
    command = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "--top-module", "scan_shift_bench",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-PINMISSING", "-Wno-LATCH", "-Wno-MULTIDRIVEN",
               "--x-assign", "unique", "--x-initial", "unique",
               "-I" + work, "--Mdir", build, "-o", "scan_shift"] + sources
    seconds = run(command, os.path.join(work, "verilator.log"))
    print(f"verilator build in {seconds:.0f} s")

    log = os.path.join(work, "shift.log")
    start = time.monotonic()
    with open(log, "w") as channel:
        result = subprocess.run([os.path.join(build, "scan_shift"), "+verilator+rand+reset+2", "+verilator+seed+7"],
                                stdout=channel, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - start
    with open(log) as channel:
        text = channel.read()
    for line in text.splitlines():
        if line.startswith("chain") or "scan shift" in line:
            print(line)
    print(f"{len(lengths)} chains, {sum(lockups)} lockup latches, {cycles} cycles simulated in {seconds:.1f} s")
    if result.returncode != 0 or "scan shift: PASS" not in text:
        sys.exit(f"scan shift: failed (log {log})")


if __name__ == "__main__":
    main()
