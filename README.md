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

The picture is the routed run 10 block (`flow/picture.py`): the four lane
columns, each with its two FIFO register files in the north row and its two
path-table banks in the south row, the pass-through stages at the west and
east edges, and the routing dimmed behind them.

## Status

Release 1.0 (tag `v1.0`) is signed off and is what the chip integrates. The
RTL is frozen at commit c0a786c. Run 10 took it from synthesis through the
ECO to GDS with the flow of commit 172c5c5, and
`make signoff NUM_THREADS=8 SIGNOFF_ARGS="--record -j 12"` gave
`SIGNOFF PASS docdec: 29 passed` (not applicable: frozen, antenna, levels,
faults, record) with no pending row, and every project check passed. The
record is `runs/r11_run10.rst`. A clean clone of commit e897229, with nothing
beside it, was rebuilt once with `make signoff NUM_THREADS=8 SIGNOFF_ARGS="-j 12"`
in under five hours: `SIGNOFF PASS docdec: 29 passed`, every project check
passed, and every figure of the table below came out the same. Release 1.0 is
built again by

    git checkout v1.0
    make signoff NUM_THREADS=8

Release 1.1 takes hold buffers, cells and power away from the same RTL,
outline, pins, macro places and grid, and is under way. Its targets are at
most 4,000 hold buffers on the final database, at most 129,000 routed cells,
less power at the workload than 1.0's 153.86 mW, and no margin given away.
The flow on `main` now differs from 1.0's at the clock tree and at global
route (`runs/r12_run11.rst`, `runs/r13_run12.rst`):

- the `fab_clk` root is delayed to the other clocks' mean arrival, for the
  shift-mode paths between the domains;
- each scan piece takes whole clock leaves, in order of falling arrival,
  and of the leaves in the window the one that shares the lowest clock net
  comes next;
- hold repair may use the kit's HB1xp67 to HB4xp67;
- the shift-mode hold repair at global route reads the shift-mode copies of
  the sequential libraries, and the global-route check routes a placement
  whose incremental route stopped as a whole in a new session.

Hold buffers by class (`scripts/hold_buffers.py`):

| Database | All | Scan link | Crossing | Port | Memory | Functional | Cells |
|---|---|---|---|---|---|---|---|
| Release 1.0, final (run 10) | 9,352 | 3,565 | 1,316 | 3,051 | 618 | 802 | 134,130 |
| Run 11, global-route check | 7,503 | 2,047 | 1,077 | 2,970 | 623 | 786 | 132,439 |
| Run 12, global-route check | 2,919 | 458 | 503 | 1,048 | 296 | 614 | 127,730 |

Run 12 routed to 0 router markers with setup +16.6 ps at SS (4 ps below its
global-route check; run 10 lost 26 ps there), and its functional ECO repaired
no setup. Its final database has 2,958 hold buffers (scan link 459, crossing
505, port 1,052, memory 317, functional 625) and 127,775 cells, and the
workload takes 153.31 mW at TT (51.00 mW in the standard cells; release 1.0:
153.86 and 51.55 mW), with 2.78% (VDD) and 2.76% (VSS) of drop fed at the
strap ends. Its sign-off, `make signoff NUM_THREADS=8 SIGNOFF_ARGS="--record -j 12"`,
gave `SIGNOFF FAIL docdec (not signed off): 28 passed; failed: clocks`:
`ring_out_data[0]_reg/CLK` reads 68.5 ps of slew at TT (at most 60), because
the ECO's clock-net split put two far pins on opposite sides of the old
buffer onto one new buffer. Every project check passed. So release 1.1 is
not made, `release/` still holds release 1.0's views, and release 1.0 stays
the signed-off block; `runs/signoff.csv` holds run 12's figures.

## Targets and results

Every result is run 10's, from the flow of commit 172c5c5, in the sign-off
run named above unless the row names a project script.

| Target | Limit | Result | Run |
|---|---|---|---|
| Sustained throughput, four lanes | 64 bytes a cycle (63.9 measured) | 63.96 | bench `workload`; sign-off goal, run 10 |
| 17-byte items, one lane | 16 bytes a cycle | 16.01 | bench `item17`, run 10 sign-off |
| Key decision from the first valid head | 7 core cycles | 5 | bench `review` (KEY_DELAY), run 10 sign-off |
| Setup, routed, `func` | 0 ps | +9.9 ps SS, +164.1 ps TT, +209.7 ps FF, TNS 0 | run 10 sign-off |
| Hold, routed, `func` | 0 ps | +18.3 ps SS, +12.9 ps TT, +5.0 ps FF | run 10 sign-off |
| Setup and recovery, routed, `shift` | 0 ps | +4.38 ns SS, +4.46 ns TT, +4.51 ns FF, TNS 0 | run 10 sign-off |
| Hold and removal, routed, `shift` | 0 ps | +13.8 ps SS, +10.8 ps TT, +5.0 ps FF | run 10 sign-off |
| Slew, capacitance | 0.32 ns, the cells' limits | 0 pins over; worst slew 0.279 ns SS, worst load 18.74 of 23.04 fF | run 10 sign-off |
| Clock slew, port-register skew | 60 ps at TT; as locked | 43.15 ps at TT; tree skew 76.9 ps, port-register skew 37.3 ps | run 10 sign-off |
| Router markers | 0 | 0 (route and every ECO round) | run 10 |
| DRC | no class beyond a stock block's | pass (0 violations; 90,445 markers in the rules that stock blocks break) | run 10 sign-off |
| LVS | pass | pass (metal traced to cell pins, the memories as LEF black boxes) | run 10 sign-off |
| RTL against the netlist | every register equal | pass; 4 of 69,806 compare points rest on random runs | run 10 sign-off |
| Power at the workload | reported | 153.86 mW at TT, of which 102.31 mW in the memories | run 10 sign-off |
| Static IR drop, fed along the M7 pins | at most 3% | 1.66% VDD (11.6 mV), 0.81% VSS (5.6 mV) | run 10 sign-off |
| Static IR drop, fed at the strap ends | at most 3% | 2.80% VDD (19.57 mV), 2.77% VSS (19.42 mV) at 51.55 mW of cell power | run 10, `scripts/ir_end_fed.py` |
| Grid share of M6 / M7 tracks | at most 35% each | 20.0% / 33.2% (M5 33.6%) | run 10 (`runs/r11_layer_use.txt`) |
| SLVT share | at most 35% | 0.3% (385 of 134,130 cells) | run 10 (`scripts/check_share.py`) |
| Utilization | 52% at the start | 52.0% by the plan's definition, 57.0% routed | run 10 |
| Outline | 1.6:1, long side east-west, at most 51,427 um2 | die 286.848 x 179.280 um (51,426 um2), core 282.528 x 174.960 um | fixed since run 8 |
| Scan | 16 balanced chains, every chain shifts | 16 chains of 1,401 to 1,402 flops, 2 lockup latches, all shift on the routed netlist | run 10 (`scripts/scan_shift/run_scan_shift.py`) |
| No shape on M8, M9, V7, V8 | none | none | run 10 (`scripts/check_gds_layers.py`, `runs/r11_layer_use.txt`) |
| Abstract matches the routed block | every pin, strap and obstruction | match: outline, every signal pin, 61 M7 straps a rail, every M1 to M7 shape covered | run 10 (`scripts/check_abstract.py`) |
| Planned size | about 52,000 cells | 114,595 cells synthesized, 134,130 routed | run 10 |

The memories have a typical view only, so every timing, power and IR figure
that rests on them is an estimate. The planned size was corrected in the plan
from the first synthesis: the design is 2.2 times the first estimate at the
smallest allowed `STACK_DEPTH` of 12.

## Release 1.0

Release 1.0 is the commit that carries this section, tagged `v1.0`. Its
figures are run 10's, built from commit 172c5c5's flow; this commit adds the
run's records, its views in `release/` and the documents. The views are those
of the integration notes (`doc/integration.rst`): the GDS, the netlist with
scan, SPEF at SS and FF, Liberty models at SS and FF, the LEF abstract and the
constraints of both modes, all built by `make`. The abstract and the two
Liberty models are committed in `release/` and held to the build by the
sign-off's rebuilt check. The block is signed off (SIGNOFF PASS, run 10), and
`signoff run signoff/docdec.toml --release` on the same build gave
`SIGNOFF PASS docdec: 30 passed` (the release bars, the record check among
them, with nothing open; not applicable: frozen, antenna, levels, faults).

## Unmet and open

The mutant check passes (26 of 30 and 14 of 20 caught are needed), and the
run of the release 1.0 rebuild left three survivors that no test catches:

| Mutant | Place | Why no test catches it |
|---|---|---|
| 9 | `rtl/flush_handshake.sv:59`, lane 1's `flushing` stuck at 0 | The flag only gates FIFO writes. With it stuck, a beat taken in the cycle before a core-requested flush is written to FIFO address 0 (and a last beat to document-end entry 0) while both write pointers are held at zero, and the first beat and document end after the flush overwrite them before the read side can see them, so no output changes. The `core_reset` run meets this case four times. |
| 17 | `rtl/clock_gate.sv:8`, `fab_clk` inverted at the gate of lane 2's document-end entry 1 | The entry then captures on the falling edge, half a cycle early. Its data and enable come only from `fab_clk` registers, so it captures the same value, and the core side reads it only after its pointer has crossed the domains several cycles later. |
| 105 | `rtl/record_queue.sv:305`, `sequence_next[25]` stuck at 0 | The fault shows first in the end record of document 2^25 after a flush, and no register presets the number. The fastest legal stream of one-beat documents closes about 0.62 documents a core cycle, so a run would need about 54 million core cycles (about 16 minutes of simulation), against 40 s for all runs together. |

For 9 and 17, a copy of the testbench that hashes every output at every clock
edge gave the same hashes with and without the mutant in the `core_reset`,
`fab_reset` and `stalls` runs, at several core clock periods and with
irregular `fab_clk` phases, and caught two other mutants. The copy is not
committed.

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
checks (abstract, floorplan, GDS layers, four-state reset), and the test of
the shift-mode library copy (`flow/tech/shift_liberty.py`). `make signoff
SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. On a clean checkout of
commit 52e3276 at 3 threads, beside run 12's detailed routing, `.ci/run`
passed 12 of 12 steps, whose times add to 1,624 s.
