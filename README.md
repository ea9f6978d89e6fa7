# docdec

docdec is one slice of a database offload chip: a four-lane decoder of CBOR
(definite length) and MessagePack documents. Each lane takes a document
stream on a 128-bit AXI4-Stream input on the fabric clock, decodes one item or
16 bytes a core cycle, looks up the path of every scalar in two path-table
banks, and the selected values leave as column records on one 256-bit
AXI4-Stream output. A 288-bit fabric bus crosses the block from west to east
through two register stages, and an 8-bit register ring reaches the lane
formats, path tables and counters. The block is built flat on the ASAP7 kit
with the metal stack cut at M7, at 800 MHz (`core_clk`), 1.0 GHz (`fab_clk`)
and 100 MHz (`ring_clk`), with 16 SRAM macros.

The design is not signed off. It is placed at full size with its scan
chains and clock trees and is globally routed; detailed routing, GDS and the
whole sign-off run are not done yet.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Sustained throughput, four lanes | 64 bytes a cycle (63.9 measured) | 63.96 | bench `workload`, commit b99f80f |
| 17-byte items, one lane | 16 bytes a cycle | 16.01 | bench `item17`, b99f80f |
| Key decision from the first valid head | 7 core cycles | 5 | bench `review` (KEY_DELAY), b99f80f |
| Key decision from the head's first byte in the window | reported | 14 | bench `review`, b99f80f |
| Setup at SS, placed, `core_clk` | within 5% of 1.25 ns (-62 ps) | +19.7 ps | run 3, 4047237 |
| Setup at SS, placed, `fab_clk` | within 5% of 1.0 ns (-50 ps) | +166.4 ps | run 3, 4047237 |
| Setup at SS after clock trees and global route | 0 ps | +10.7 / +96.1 / +5,148 ps (core / fab / ring) | run 6, b4c0e9a |
| Hold at SS and FF | 0 ps | +11.3 ps at SS, -6.1 ps at FF after global route | run 6 |
| SLVT share | at most 35% | 0.0% | run 3 |
| Starting utilization | 52% | 52.0% (58.2% after the clock tree, 59.2% after hold repair) | runs 3 and 6 |
| Scan | 16 balanced chains, every chain shifts | 16 chains of 1,402 to 1,403 flops, 2 lockup latches, all shift | run 5 (`scripts/scan_shift/run_scan_shift.py`) |
| Outline | 1.6:1, long side east-west | die 286.8 x 179.3 um | run 3 |
| Grid share of M6 / M7 tracks | at most 35% each | 20.0% / 30.4% | run 3 (`pdn` stage) |
| Static IR drop, fed along the M7 pins | at most 3% | not run | |
| Static IR drop, fed at the strap ends | at most 3% | 3.9% on VDD at an assumed 25 mW of cell power (estimate) | `scripts/ir_end_fed.py` on an earlier placement |
| No shape on M8, M9, V7, V8 | none | no GDS yet | |
| Planned size | about 52,000 cells | 114,202 cells synthesized, 119,972 placed | runs 2 and 3 |

The memories have a typical view only, so every timing figure that rests on
them is an estimate. The planned size was corrected in the plan from the
first synthesis (runs 1 and 2): the design is 2.2 times the first estimate at
the smallest allowed `STACK_DEPTH` of 12.

## Layout

![docdec after global route](doc/layout.png)

Run 6 after global route, drawn on M2 to M7 only: four lane columns with the
FIFO macros in the north row and the path-table macros in the south row, the
M5 to M7 power straps, and the pins on all four edges. The picture was made
by `flow/gds.py` and `flow/picture.py` from a DEF of `5_grt.odb`; `make`
draws the routed block the same way into `build/flow/reports/layout.png`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the SRAM simulation models |
| `tb/` | the top-level testbench |
| `model/` | the Python reference model |
| `tests/` | model tests, generated test cases (`tests/cases/generate.py`), negative tests of the project's own checks, and `run.sh`, the test command |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the reduced-stack set-up |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | the plan, the interface specification and the design review |
| `runs/` | the table of runs and a record of each that decided something |

## Building and testing

The project needs the installed `signoff` command (the sign-off tool of this
design; only its SIGNOFF PASS signs the block off), Yosys with `read_slang`,
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and the ASAP7 platform
of OpenROAD-flow-scripts under `$FLOW_HOME`. Python tests use pytest.

    bash tests/run.sh      # the test command: what every landing must pass
    make                   # the flow to GDS, the hand-off views and the layer-use report
    make place NUM_THREADS=8
    make signoff           # the flow, signoff run signoff/docdec.toml and the project's own checks

`tests/run.sh` runs the lock check, the model tests, `signoff run --only
lock,design,bench,mutants`, the four-state reset check, the flow through global
placement, `signoff run --early` on that database, the floorplan and scan
target check, and the negative tests of the project's own checks.
