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

![docdec floorplan on the routed block](doc/layout.png)

The picture is the routed run 9 block (`flow/picture.py`): the four lane
columns, each with its two FIFO register files in the north row and its two
path-table banks in the south row, the pass-through stages at the west and
east edges, and the routing dimmed behind them.

## Status

The design is not signed off. The RTL is frozen at commit c0a786c. Run 9
took it from synthesis through the ECO to GDS with the flow of commit c2385c3
and the ECO stage of the commit that carries its record
(`runs/r10_closure.rst`), and the whole sign-off run gave SIGNOFF FAIL: 26 checks passed, and
clocks, electrical and slack missed. Each miss is now a row in
`signoff/pending` with its figure and cause (the clocks and electrical rows
were written after that run, so it failed rather than stayed open on them):

- slack: shift-mode removal at FF, -7.9 ps on the two stages of the
  `core_clk` reset synchronizer from `core_rst_n`. Every setup and hold item
  of both modes passes at SS, TT and FF. The flow's shift sessions load both
  corners, where the port budgets' reference register is not the one that
  sign-off takes with one corner loaded, and the flow read +5.1 ps.
- clocks: clock slew 71.6 ps at TT on 8 of 22,427 clock pins (limit 60 ps),
  worst `ring_out_valid_reg/CLK`. The step at global route that splits clock
  nets with slow far pins split 13 nets in run 8 and none in run 9, because
  the stages now estimate the wires while the clocks are still ideal, which
  leaves the clock nets without wire load (9.9 ps against 107.6 ps on the
  worst pin).
- electrical: slew on the `scan_en` tree, 163 SE pins over 0.32 ns at SS
  (worst 0.366 ns). The ECO's repair of that net judged it on global-route
  wires, where the extracted wires give 392 ps at FF on the worst pin.

Closed by run 9: the 240 shift-mode hold misses of run 8 (the flow had timed
no register behind a clock gate in shift mode), functional hold at FF, the
`test_mode` slew, and the `rtl` check (synthesis now keeps arrays as flops and
state encodings, and every register pairs with the RTL).

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Sustained throughput, four lanes | 64 bytes a cycle (63.9 measured) | 63.96 | bench `workload`; sign-off goal, run 9 |
| 17-byte items, one lane | 16 bytes a cycle | 16.01 | bench `item17`, run 9 sign-off |
| Key decision from the first valid head | 7 core cycles | 5 | bench `review` (KEY_DELAY), run 9 sign-off |
| Setup, routed, `func` | 0 ps | +30.9 ps SS, +193.9 ps TT, +238.4 ps FF, TNS 0 | run 9 sign-off |
| Hold, routed, `func` | 0 ps | +18.2 ps SS, +12.7 ps TT, +5.2 ps FF | run 9 sign-off |
| Setup and recovery, routed, `shift` | 0 ps | +4.39 ns SS, +4.47 ns TT, +4.52 ns FF, TNS 0 | run 9 sign-off |
| Hold and removal, routed, `shift` | 0 ps | +17.0 ps SS, +2.6 ps TT, -7.9 ps FF (removal on 2 endpoints, TNS -15.7 ps; miss) | run 9 sign-off |
| Slew, capacitance | 0.32 ns | 163 SE pins of the `scan_en` tree over at SS, worst 0.366 ns (miss); every other pin within | run 9 sign-off |
| Clock slew, port-register skew | 60 ps at TT; as locked | 71.6 ps at TT on 8 pins (miss); tree skew 75.2 ps, port-register skew 37.2 ps | run 9 sign-off |
| Router markers | 0 | 0 (route and both ECO rounds) | run 9 |
| DRC | no class beyond a stock block's | pass (0 violations; 89,812 markers in the rules that stock blocks break) | run 9 sign-off |
| LVS | pass | pass (metal traced to cell pins, the memories as LEF black boxes) | run 9 sign-off |
| RTL against the netlist | every register equal | pass; 4 of 69,806 compare points rest on random runs | run 9 sign-off |
| Power at the workload | reported | 153.81 mW at TT, of which 102.31 mW in the memories | run 9 sign-off |
| Static IR drop, fed along the M7 pins | at most 3% | 1.64% VDD (11.5 mV), 0.90% VSS (6.3 mV) | run 9 sign-off |
| Static IR drop, fed at the strap ends | at most 3% | 2.79% VDD (19.56 mV), 2.77% VSS (19.41 mV) at 51.49 mW of cell power | run 9, `scripts/ir_end_fed.py` |
| Grid share of M6 / M7 tracks | at most 35% each | 20.0% / 33.2% (M5 33.6%) | run 9 |
| SLVT share | at most 35% | 0.3% | run 9 |
| Utilization | 52% at the start | 52.0% by the plan's definition, 56.9% routed | run 9 |
| Outline | 1.6:1, long side east-west, at most 51,427 um2 | die 286.848 x 179.280 um (51,426 um2), core 282.528 x 174.960 um | fixed since run 8 |
| Scan | 16 balanced chains, every chain shifts | 16 chains of 1,401 to 1,402 flops, 2 lockup latches, all shift on the routed netlist | run 9 (`scripts/scan_shift/run_scan_shift.py`) |
| No shape on M8, M9, V7, V8 | none | none | run 9 (`scripts/check_gds_layers.py`, `runs/r10_layer_use.txt`) |
| Abstract matches the routed block | every pin, strap and obstruction | match: outline, every signal pin, 61 M7 straps a rail, every M1 to M7 shape covered | run 9 (`scripts/check_abstract.py`) |
| Planned size | about 52,000 cells | 114,595 cells synthesized, 133,056 routed | run 9 |

The memories have a typical view only, so every timing, power and IR figure
that rests on them is an estimate. The planned size was corrected in the plan
from the first synthesis: the design is 2.2 times the first estimate at the
smallest allowed `STACK_DEPTH` of 12.

## Release 1.0

Release 1.0 is the commit that carries this section, tagged `v1.0`. Its
figures are run 9's, built from commit c2385c3's flow with this commit's ECO
stage, and its views are those of the integration notes (`doc/integration.rst`):
the GDS, the netlist with scan, SPEF at SS and FF, Liberty models at SS and
FF, the LEF abstract and the constraints of both modes, all built by `make`.
The abstract and the two Liberty models are committed in `release/` and held
to the build by the sign-off's rebuilt check. The block is not signed off: the
release goes out from the best routed database with the three misses above.
`signoff run --release` was not passed, since it needs SIGNOFF PASS.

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
| `doc/` | the plan, the interface specification, the integration notes and the design review |
| `release/` | the abstract and the SS and FF timing models of the release, as `make release-views` copies them from the build |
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
    make release-views     # copies the abstract and timing models into release/
    make clock-insertion   # clock insertion delays and skew at SS and FF on the final database
    make tcl SCRIPT=FILE   # an OpenROAD script of one's own in the flow's settings, for inspection

`tests/run.sh` runs the lock check, the model tests, `signoff run --only
lock,design,bench,coverage,mutants`, the four-state reset check, the flow
through global placement, `signoff run --early` on that database, the
floorplan and scan target check, and the negative tests of the project's own
checks (abstract, floorplan, GDS layers, four-state reset). `make signoff SIGNOFF_ARGS=--record` renews `runs/signoff.csv`.
