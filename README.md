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

The picture is the routed run 14 block of release 1.2 (`flow/picture.py`): the four lane
columns, each with its two FIFO register files in the north row and its two
path-table banks in the south row, the pass-through stages at the west and
east edges, and the routing dimmed behind them.

## Status

Release 1.2 (tag `v1.2`) is the block that the chip integrates. It mends four
faults of release 1.1's RTL (the release section below lists them) and is
laid out again from synthesis with release 1.1's flow, outline, pins, macro
places and grid. Run 14 built it from a clean clone of commit e88b9e0, the
RTL at which it is frozen, with an empty build folder, through the ECO to
GDS, and `make signoff NUM_THREADS=8 SIGNOFF_ARGS="--record -j 12"` gave
`SIGNOFF PASS docdec: 28 passed` (not applicable: lock, frozen, antenna,
levels, faults, record) with no pending row, and every project check passed.
It misses one requirement, the key decision latency counted from the head's
first byte in the window (see Unmet and open). The record is
`runs/r15_run14.rst`.

Release 1.1 (tag `v1.1`, run 13, `runs/r14_run13.rst`) and release 1.0 (tag
`v1.0`, run 10, `runs/r11_run10.rst`) carry the faults that release 1.2
mends. Release 1.0 stays reproducible: a clean clone of commit e897229,
with nothing beside it, was rebuilt once with
`make signoff NUM_THREADS=8 SIGNOFF_ARGS="-j 12"` in under five hours:
`SIGNOFF PASS docdec: 29 passed`, every project check passed, and every
figure of release 1.0 came out the same. It is built again by

    git checkout v1.0
    make signoff NUM_THREADS=8

## Targets and results

Every result is run 14's (release 1.2), in the sign-off run named above
unless the row names a project script.

| Target | Limit | Result | Run |
|---|---|---|---|
| Sustained throughput, four lanes | 64 bytes a cycle (63.9 measured) | 63.96 | bench `workload`, run 14 sign-off |
| 17-byte items, one lane | 16 bytes a cycle | 16.01, counted as 16-byte input beats taken over the core cycles of a long run of such items, so the FIFO's fill can lift it above the 16 bytes a cycle that the window rule retires (16 items in 17 cycles) | bench `item17`, run 14 sign-off |
| One-item documents, one lane | one item a cycle | 1.000 documents a core cycle (two-item documents 2.000 cycles each) | bench `limits`, run 14 sign-off |
| Key decision from the head's first byte in the window (requirements, Risks) | 7 core cycles | **missed**: 14 at most in the review run's keyed documents, 20 behind 15 one-byte items (KEY_DELAY 0x1405), the worst case of the window rule while the window is fed | bench `review` and `limits`, run 14 sign-off |
| Key decision from the first valid head (the design's own bound) | 7 core cycles | 5 | bench `review` (KEY_DELAY), run 14 sign-off |
| Setup, routed, `func` | 0 ps | +15.8 ps SS, +195.1 ps TT, +245.8 ps FF, TNS 0 | run 14 sign-off |
| Hold, routed, `func` | 0 ps | +24.3 ps SS, +14.8 ps TT, +5.0 ps FF | run 14 sign-off |
| Setup and recovery, routed, `shift` | 0 ps | +4.38 ns SS, +4.45 ns TT, +4.50 ns FF, TNS 0 | run 14 sign-off |
| Hold and removal, routed, `shift` | 0 ps | +13.3 ps SS, +13.5 ps TT, +5.0 ps FF | run 14 sign-off |
| Slew, capacitance | 0.32 ns, the cells' limits | 0 pins over; worst slew 0.274 ns SS, worst load 18.96 of 23.04 fF | run 14 sign-off |
| Clock slew, port-register skew | 60 ps at TT; as locked | 39.26 ps at TT (`u_lane3.u_decoder.u_stack.g_level[11].g_path.level_path[52]_reg/CLK`); functional port-register skew at most 13.7 ps `core_clk`, 31.4 ps `fab_clk`, 21.4 ps `ring_clk` | run 14 sign-off |
| Router markers | 0 | 0 (route and every ECO round, each in one attempt) | run 14 |
| DRC | no class beyond a stock block's | pass (0 violations; 91,041 markers in the rules that stock blocks break) | run 14 sign-off |
| LVS | pass | pass (metal traced to cell pins, the memories as LEF black boxes) | run 14 sign-off |
| RTL against the netlist | every register equal | pass; 4 of 71,963 compare points rest on random runs | run 14 sign-off |
| Power at the workload | reported | 153.97 mW at TT, of which 102.30 mW in the memories and 51.67 mW in the standard cells | run 14 sign-off |
| Static IR drop, fed along the M7 pins | at most 3% | 1.34% VDD (9.38 mV), 1.17% VSS (8.19 mV) | run 14 sign-off |
| Static IR drop, fed at the strap ends | at most 3% | 2.78% VDD (19.46 mV), 2.76% VSS (19.30 mV) at 51.67 mW of cell power | run 14, `scripts/ir_end_fed.py` |
| Grid share of M6 / M7 tracks | at most 35% each | 20.0% / 33.2% (M5 33.6%) | run 14 (`runs/r15_layer_use.txt`) |
| SLVT share | at most 35% | 0.3% (406 of 133,947 cells) | run 14 (`scripts/check_share.py`) |
| Utilization | 52% at the start | 53.6% by the plan's definition on the outline fixed at 52.0% (the mends added 6,156 cells), 57.9% routed | run 14 |
| Outline | 1.6:1, long side east-west, at most 51,427 um2 | die 286.848 x 179.280 um (51,426 um2), core 282.528 x 174.960 um | fixed since run 8 |
| Scan | 16 balanced chains, every chain shifts | 16 chains of 1,449 to 1,450 flops, 2 lockup latches, all shift on the routed netlist | run 14 (`scripts/scan_shift/run_scan_shift.py`) |
| No shape on M8, M9, V7, V8 | none | none | run 14 (`scripts/check_gds_layers.py`, `runs/r15_layer_use.txt`) |
| Abstract matches the routed block | every pin, strap and obstruction | match: outline, every signal pin, 61 M7 straps a rail, every M1 to M7 shape covered | run 14 (`scripts/check_abstract.py`) |
| Planned size | about 52,000 cells | 120,751 cells synthesized, 133,947 routed | run 14 |

The memories have a typical view only, so every timing, power and IR figure
that rests on them is an estimate. The planned size was corrected in the plan
from the first synthesis: the design is 2.2 times the first estimate at the
smallest allowed `STACK_DEPTH` of 12.

## Release 1.2

Release 1.2 is the commit that carries this section, tagged `v1.2`. Its
figures are run 14's, built from the RTL of commit e88b9e0 with release 1.1's
flow; the release commit adds the run's records, its timing models in
`release/` and the documents. The abstract came out byte for byte as release
1.1's. The RTL mends four faults, each at its cause, and the testbench's
`limits` run fails on release 1.1's RTL and passes on release 1.2's:

- The window kept the age of its positions in 15 counts, so KEY_DELAY bits
  15:8 read 255 after a 15-cycle wait. Each position now counts its own age
  up to 255, and the `limits` run reads 0xFF05 after a key has waited for
  input.
- The document-end sideband held 8 entries, which carried one-beat documents
  at 0.617 a core cycle. It now holds 16 and carries one a cycle.
- A second flush while the lane-flushed record of the first waited for room
  gave one record. Up to three records now wait for room in the record queue,
  a further flush waits while three do, and the waiting records hold the steps
  but not the lookups of steps taken before the flush.
- A core reset near the end of a ring access could turn a bad-address answer
  into done with stale data. The lane's answer now has no reset, and after a
  reset the lane waits for the ring's request to fall before it takes an
  access.

| Figure | Release 1.0 (run 10) | Release 1.1 (run 13) | Release 1.2 (run 14) |
|---|---|---|---|
| Hold buffers, final (`scripts/hold_buffers.py`) | 9,352 | 2,819 | 2,999 |
| Cells synthesized / routed | 114,595 / 134,130 | 114,595 / 127,639 | 120,751 / 133,947 |
| Cell area, utilization routed | 20,073 um2, 57.0% | 19,686 um2, 56.2% | 20,540 um2, 57.9% |
| Power at the workload, TT | 153.86 mW | 153.32 mW | 153.97 mW |
| of it in the standard cells | 51.55 mW | 51.00 mW | 51.67 mW |
| IR fed along the M7 pins, VDD / VSS | 1.66% / 0.81% | 1.63% / 0.79% | 1.34% / 1.17% |
| IR fed at the strap ends, VDD / VSS | 2.80% / 2.77% | 2.78% / 2.76% | 2.78% / 2.76% |
| Setup `func`, SS / TT / FF | +9.9 / +164.1 / +209.7 ps | +20.8 / +180.0 / +234.1 ps | +15.8 / +195.1 / +245.8 ps |
| Hold `func`, SS / TT / FF | +18.3 / +12.9 / +5.0 ps | +23.2 / +14.5 / +5.6 ps | +24.3 / +14.8 / +5.0 ps |
| Setup `shift`, SS / TT / FF | +4.38 / +4.46 / +4.51 ns | +4.41 / +4.48 / +4.52 ns | +4.38 / +4.45 / +4.50 ns |
| Hold `shift`, SS / TT / FF | +13.8 / +10.8 / +5.0 ps | +12.1 / +12.1 / +5.3 ps | +13.3 / +13.5 / +5.0 ps |
| TNS, both modes | 0 | 0 | 0 |
| Router markers; ECO route attempts | 0; 3 in the functional round | 0; 1 in every round | 0; 1 in every round |

The block is signed off (SIGNOFF PASS, run 14), and `runs/signoff.csv` holds
the run's figures. `signoff run signoff/docdec.toml -D flow=build/flow
--release -j 12` on the same build, with the checkout at commit 674a174
(documents changed since the tag), gave `SIGNOFF PASS docdec: 29 passed`
(the release bars, the record check among them, with nothing open; not
applicable: lock, frozen, antenna, levels, faults).

Release 1.1 (run 13) changed the flow against release 1.0, and release 1.2
keeps those changes. The flow

- delays the `fab_clk` root to the other clocks' mean arrival, for the
  shift-mode paths between the domains;
- gives each scan piece whole clock leaves, in order of falling arrival,
  with the leaf that shares the lowest clock net next;
- lets hold repair use the kit's HB1xp67 to HB4xp67;
- repairs shift-mode hold at global route against the shift-mode copies of
  the sequential libraries;
- splits a slow clock net by the place of its pins, so that a far group of
  sinks gets its own buffer;
- routes again, in the ECO, kept nets whose wire ends inside a pin on a tile
  edge of the router's first pass, so that every ECO round routes in one
  attempt;
- repairs setup in the ECO to 12 ps rather than 0.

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

Release 1.2 misses one requirement. A key that fits in the window with its
head must get its column decision within 7 core cycles of its head entering
the window (requirements, Risks). The item step takes the heads of a window
in turn, so a key behind up to 15 one-byte items waits that long before its
lookup starts, and its decision comes up to 20 cycles after its head entered
the window. The design's own bound, 7 cycles from the cycle in which the head
becomes the window's first valid head, is met with 5.

What stays open:

- The functional and memory hold buffers are limited by clock skew between
  leaves of unequal load and by the macros' 50 ps hold time
  (`scripts/hold_limits.tcl` at FF on run 14's block, in
  `runs/r15_run14.rst`).
- Detailed routing lost 4.7 ps of setup at SS against the global-route check
  in run 14 (27.8 ps in run 13), because the routed clock arrivals differ
  from their estimate. The functional ECO repairs setup to 12 ps; run 14
  routed at +15.4 ps and needed no setup repair.
- The `fab_clk` registers' insertion delay spreads over 113 ps at SS in run
  14 (63 ps in run 13). The three latest registers are the first stages of
  the flush-acknowledge synchronizers of lanes 0, 1 and 3, which the placer
  put beside their `core_clk` source, about 80 um from their second stages.
  Their paths to the second stages have at least 589 ps of slack at SS
  (866 ps in lane 2, whose stages stand together), and every check passed,
  but the flow does not keep a synchronizer's stages together.
- The test that lets every ECO round route in one attempt assumes that the
  router computes the access points stored in the database.

The mutant check passes (26 of 30 and 14 of 20 caught are needed), and it
leaves three survivors that no test catches, the same three as in release
1.1 under new numbers:

| Mutant | Place | Why no test catches it |
|---|---|---|
| 8 | `rtl/flush_handshake.sv:60`, lane 1's `flushing` stuck at 0 on the fab side | The flag only gates FIFO writes. With it stuck, a beat taken in the cycle before a core-requested flush is written to FIFO address 0 (and a last beat to document-end entry 0) while both write pointers are held at zero, and the first beat and document end after the flush overwrite them before the read side can see them, so no output changes. The `core_reset` run meets this case four times. |
| 17 | `rtl/clock_gate.sv:8`, `fab_clk` inverted at the gate of lane 2's document-end entry 1 | The entry then captures on the falling edge, half a cycle early. Its data and enable come only from `fab_clk` registers, so it captures the same value, and the core side reads it only after its pointer has crossed the domains several cycles later. |
| 104 | `rtl/record_queue.sv:308`, lane 0's `sequence_next[25]` stuck at 0 | The fault shows first in the end record of document 2^25 after a flush, and no register presets the number. The fastest legal stream of one-beat documents closes one document a core cycle, so a run would need about 34 million core cycles, about 17 minutes at the bench's speed in the `limits` run (168,045 core cycles in 5.0 s), against 40 s for all runs together. |

For 8 and 17, a copy of the testbench that hashes every output at every clock
edge gave the same hashes with and without the mutant in the `core_reset`,
`fab_reset` and `stalls` runs, at several core clock periods and with
irregular `fab_clk` phases, and caught two other mutants. That was done on
release 1.1's RTL and not repeated on release 1.2's. The copy is not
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
commit def713f at 4 threads, with the machine otherwise idle, `.ci/run`
passed 12 of 12 steps, whose times add to 1,813 s.
