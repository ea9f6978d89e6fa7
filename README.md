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

The design is not signed off. The RTL is frozen at commit c0a786c: a later
RTL change needs a reason from a report, a review or a failing test. Run 8
took that RTL from synthesis to GDS and through the whole sign-off run in
both modes (`runs/r09_frozen_rtl_shift_hold.rst`): 24 checks pass; slack,
electrical and rtl stay open, each a row in `signoff/pending` with its
figure; gatesim and record failed only on pending rows that nothing failed
under, which are now removed. The block was signed off as routed, without
its ECO, whose detailed route did not finish in the session.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Sustained throughput, four lanes | 64 bytes a cycle (63.9 measured) | 63.96 | bench `workload`, commit b99f80f; sign-off goal, run 8 |
| 17-byte items, one lane | 16 bytes a cycle | 16.01 | bench `item17`, b99f80f |
| Key decision from the first valid head | 7 core cycles | 5 | bench `review` (KEY_DELAY), b99f80f |
| Key decision from the head's first byte in the window | reported | 14 | bench `review`, b99f80f |
| Setup, routed | 0 ps | sign-off func +8.2 ps SS, +201.6 ps TT, +248.2 ps FF, TNS 0; flow at SS +8.2 / +116.3 ps (`core_clk` / `fab_clk`) | run 8 sign-off |
| Hold, routed | 0 ps | func +12.0 ps SS, +7.0 ps TT, -4.8 ps FF (21 endpoints); shift -140.5 ps SS on 240 endpoints, removal -7.0 ps (misses) | run 8 sign-off |
| Clock slew, port-register skew | 60 ps at TT; as locked | 47.2 ps; at most 30 ps (core), 27 ps (fab) | run 8 sign-off |
| Router markers | 0 | 0 | run 8 |
| DRC | no class beyond a stock block's | pass (0 violations; 90,081 markers in the rules that stock blocks break) | run 8 sign-off |
| LVS | pass | pass (metal traced to cell pins, the memories as LEF black boxes) | run 8 sign-off |
| Power at the workload | reported | 154.14 mW at TT, of which 102.33 mW in the memories | run 8 sign-off |
| Static IR drop, fed along the M7 pins | at most 3% | 1.35% VDD, 0.91% VSS | run 8 sign-off |
| Static IR drop, fed at the strap ends | at most 3% | 2.79% VDD / 2.75% VSS at 51.81 mW of cell power | run 8, `scripts/ir_end_fed.py` |
| Grid share of M6 / M7 tracks | at most 35% each | 20.0% / 33.2% (M5 33.6%) | run 8 |
| SLVT share | at most 35% | 0.3% | run 8 |
| Utilization | 52% at the start | 52.0% by the plan's definition, 57.7% routed | run 8 |
| Outline | 1.6:1, long side east-west | die 286.848 x 179.280 um, core 282.528 x 174.960 um | runs 3 to 8 |
| Scan | 16 balanced chains, every chain shifts | 16 chains of 1,402 to 1,403 flops, 2 lockup latches, all shift on the routed netlist | run 8 `6_final.odb` (`scripts/scan_shift/run_scan_shift.py`) |
| No shape on M8, M9, V7, V8 | none | none (`scripts/check_gds_layers.py` on `6_final.gds`) | run 8 |
| Planned size | about 52,000 cells | 114,168 cells synthesized, 135,565 routed | run 8 |

The memories have a typical view only, so every timing figure that rests on
them is an estimate. The planned size was corrected in the plan from the
first synthesis (runs 1 and 2): the design is 2.2 times the first estimate at
the smallest allowed `STACK_DEPTH` of 12.

## Layout

![docdec after detailed route](doc/layout.png)

Run 8 after detailed routing, drawn on M2 to M7 only: the M7 straps
(yellow), the pass-through bus across the middle on M6 (cyan), and the FIFO
macros in the north row and the path-table macros in the south row (black,
since they have no layout). `make gds` draws the routed block the same way
into `build/flow/reports/layout.png` with `flow/picture.py`.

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
    make signoff ECO=0     # the same with the routed database taken to the finish stage without the ECO (run 8)
    make tcl SCRIPT=FILE   # an OpenROAD script of one's own in the flow's settings, for inspection

`tests/run.sh` runs the lock check, the model tests, `signoff run --only
lock,design,bench,coverage,mutants`, the four-state reset check, the flow
through global placement, `signoff run --early` on that database, the
floorplan and scan target check, and the negative tests of the project's own
checks. `make signoff SIGNOFF_ARGS=--record` renews `runs/signoff.csv`.
