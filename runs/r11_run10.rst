Run 10: the three misses of run 9 at their causes
=================================================

Run 10 takes the frozen RTL (commit c0a786c) from synthesis to sign-off with
the flow of commit 849d167, in ``build/flow`` at 8 threads
(``make all NUM_THREADS=8``, ``make release-views``, then
``make signoff NUM_THREADS=8 SIGNOFF_ARGS="--record -j 12"``). It answers the
three misses that run 9 left in ``signoff/pending``, each at the cause that
run 9's record names, and met two new faults on the way.

A first start of run 10 from run 9's scan database, with the flow of commit
98949b8 and its successors, reached the ECO's functional round when its
machine stopped, and its build was lost. This run started again from
synthesis. Up to detailed routing it gave the same figures to the cell and
the tenth of a picosecond (132,192 cells after the clock tree, the same ten
clock nets split at global route, 134,094 cells at the global-route check,
setup -5.7 ps at SS after detailed routing), so the flow repeats at a fixed
thread count, and its synthesis, floorplan, placement and scan gave run 9's
figures again. The probes quoted below from routed wires were made on the
first start's routed database, which had the same cells and wires.

Clock slew: clocks propagated before the estimate
-------------------------------------------------

``open_stage`` (``flow/lib/stage.tcl``) estimated the wires while the clocks
were still ideal from the first reading of the constraints, and OpenROAD's
estimate then gives the clock nets no wire load. The step at global route that
splits clock nets with slow far pins (``flow/clock_leaves.tcl``, 55 ps at SS
on placement estimates) therefore saw none in run 9, and sign-off found 71.6 ps
at TT on 8 clock pins. ``open_stage`` now propagates the clocks before the
estimate. A probe of the new ``open_stage`` on run 9's clock-tree database
reads 107.6 ps at ``ring_out_valid_reg/CLK`` (9.9 ps before), and 105.1 ps
with the fast corner alone.

In run 10 the step split or moved 10 clock nets (run 9: 0), among them:

.. code-block:: text

   round 1: clknet_leaf_1_fab_clk: 97.2 ps at its farthest pin, 2 of 4 pins to clknet_leaf_1_fab_clk_far1_buffer
   round 1: clknet_1_1_0_ring_clk: 87.4 ps at its farthest pin, its buffer moved 60.4 um to the pins' centre
   round 1: clknet_4_15_0_ring_clk_regs: 107.6 ps at its farthest pin, its buffer moved 96.3 um to the pins' centre
   round 2: clknet_4_5_0_ring_clk_regs: 86.0 ps at its farthest pin, 3 of 6 pins to clknet_4_5_0_ring_clk_regs_far1_buffer

Extracted wires read more than the placement estimate. On the routed
database of the first start, after its functional ECO round,
``ring_out_data[0]_reg/CLK`` read 81.9 ps at SS, and 2 clock pins were over
60 ps; on run 9 the flow's SS reading (74.9 ps) stood within 5% of sign-off's
71.6 ps at TT. The ECO's functional round therefore runs the same split once
on the extracted wires, at 50 ps (``ECO_CLOCK_SLEW_PS``), before its setup
repair:

.. code-block:: text

   clknet_4_4_0_ring_clk_regs: 50.4 ps at its farthest pin, its buffer moved 51.4 um to the pins' centre
   clknet_4_5_0_ring_clk_regs: 50.4 ps at its farthest pin, its buffer moved 23.4 um to the pins' centre
   clknet_4_5_0_ring_clk_regs_far1: 60.2 ps at its farthest pin, 2 of 3 pins to clknet_4_5_0_ring_clk_regs_far1_far1_buffer
   clknet_4_14_0_ring_clk_regs_far1: 82.0 ps at its farthest pin, 2 of 3 pins to clknet_4_14_0_ring_clk_regs_far1_far1_buffer

The clock-tree stage propagates the clocks before its own estimate too. Its
figures came out as run 9's to the tenth of a picosecond (7,455 hold buffers
against 7,456, setup +20.1 ps, hold +7.4 ps at FF), so the remark in run 9's
record that the order had also touched the clock-tree stage's hold repair did
not hold: only ``open_stage`` was affected.

Slew of the test controls and of wide nets
------------------------------------------

Run 9's ``scan_en`` miss came from a net of 118 SE pins under one BUFx24. On
run 9's global-route database it read 176 ps at its worst pin; extracted, the
same net read 392 ps. Its wire capacitance fell from 25.9 fF (estimate) to
12.8 fF (extracted), so the difference is the routed wires' resistance, which
no slew repair on estimates sees. A fanout limit splits such nets whatever the
estimate: the clock-tree stage now repairs the ``scan_en`` and ``test_mode``
trees alone with at most 24 loads a net (``repair_test_control_fanout``, every
other net held by dont_touch meanwhile), and the global-route repair frees
both controls as well:

.. code-block:: text

   [INFO RSZ-0035] Found 263 fanout violations.
   [INFO RSZ-0038] Inserted 1078 buffers in 263 nets.
   test control trees: 272 nets before the fanout repair at 24, 1350 after

On the routed database of the first start (``6_route.odb`` with its SPEF,
both controls free) the ``scan_en`` tree peaked at 253.8 ps
(``u_lane2.u_decoder.u_window.extended_packed[148]_reg/SE``) and the
``test_mode`` tree at 111.0 ps.

The same probe found 19 pins of one functional net over the limit:
``net11303``, 96 loads from a BUFx10 placed at placement, 332.9 ps at
``_122737_/A1``. The ECO's functional round ran ``repair_design`` for such
nets, and on the first start that stopped the round:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout16616/Y' and net 'net16587'
   at grid (271605, 137085): found route to 1 pins, expected 24

``repair_design`` rebuilds a net from the incremental global route, which on
the routed block no longer reached the pins of a ``scan_en`` net. The round
now splits slow nets itself on the extracted wires (``split_slow_nets`` in
``flow/eco.tcl``): a net that a buffer drives and whose pins see more than
280 ps (``ECO_SLEW_SPLIT_PS``) gets a second buffer of the same cell, fed from
the same net, at the centre of its loads beyond the median distance, which
move to it, so that every load keeps its number of stages. In run 10:

.. code-block:: text

   net11303: 332.9 ps at its farthest pin, 48 of 96 loads to net11303_split_buffer
   net11618: 281.7 ps at its farthest pin, 24 of 47 loads to net11618_split_buffer
   net11319: 298.8 ps at its farthest pin, 48 of 96 loads to net11319_split_buffer
   net11723: 290.9 ps at its farthest pin, 21 of 41 loads to net11723_split_buffer

Shift-mode hold one corner a session
------------------------------------

The port budgets' reference register is the one nearest the mean clock
arrival at every loaded corner, and sign-off loads one corner a run, so the
flow's two-corner shift sessions read +5.1 ps where sign-off read -7.9 ps of
removal at FF. Shift-mode hold is now repaired at global route in one session
per corner (``SHIFT_HOLD_CORNERS``, slow then fast) and the ECO's shift round
runs per corner (``ECO_SHIFT_CORNERS``), each session with that corner alone
(``SESSION_CORNERS``). A round with nothing to repair copies its input and
routes nothing.

.. code-block:: text

   shift mode at slow alone   before -145.0 ps (172 endpoints); on placement estimates -13.0 ps (1);
                              on global-route wires +10.4 ps (0); 656 cells
   shift mode at fast alone   before  -28.3 ps (174 endpoints); on placement estimates -4.7 ps (23);
                              on global-route wires +9.8 ps (0); 1,168 cells

The first attempt at the functional check after them stopped at RSZ-3009: its
hold repair wanted a buffer on ``u_pass.stage_west[84]_reg/QN``, whose loads
were all shift-mode buffers held by dont_touch against the setup repair. Hold
repair only adds buffers, so they are released before it now, and the check
has a stamp of its own, so that it restarted from the saved shift databases.

First sign-off: the removal miss stayed, and why
------------------------------------------------

The whole sign-off of the first complete pass (``build/run10.log``) gave:

.. code-block:: text

   SIGNOFF FAIL docdec (not signed off): 26 passed; failed: clocks, electrical; open: slack
   FAIL  electrical   fail pending/*: nothing fails under the pending row docdec:electrical:*: remove the row
   FAIL  clocks       fail pending/*: nothing fails under the pending row docdec:clocks:*: remove the row
   OPEN  slack        fail removal/shift/FF: -0.006319 ns (at least 0), core_rst_n to
                      u_core_reset.stages[0]_reg/SETN; 2 of 6 endpoints miss, by 0.01249 ns in all

So the slew and clock-slew misses were closed (clock slew 43.15 ps at TT
against 71.6 ps in run 9; no pin over any slew limit), and the two checks
failed only because their pending rows had nothing left to hold. The
shift-mode removal miss at FF stayed at -6.3 ps, although the ECO's shift
round, now with the fast corner alone, had read +5.0 ps after its repair.

Loading the final database with the fast corner alone, the SPEF of the views
and the shift-mode constraints in the flow's own ``open_stage`` read
+6.34 ps on the same path, with the same cell and wire delays as sign-off's
report to the hundredth of a picosecond. Only the launch differed: the port
budget's reference register was
``u_lane3.u_decoder.u_window.head_bytes[60]_reg`` (early arrival 200.3 ps) in
the flow and ``u_merge.slot_data[138]_reg`` (187.6 ps) at sign-off. The
reference is the register nearest the mean clock arrival of all registers.
Sign-off reads the kit's sequential libraries with the condition
``(ENA) + (!ENA * SE)`` removed from the clock gates' CLK to GCLK arcs (its
run-time copy of the LVT FF sequential library, compared line by line,
differs from the kit's in those ten lines alone), so that the registers behind clock gates are timed when shift mode
holds ``scan_en`` at 1. The flow read the kit's libraries, where that
condition blocks the arc under case analysis: the gated registers had no
clock arrival when the constraints chose the reference, the mean was that of
the other registers, and the reference came out 12.7 ps later. The flow's
shift sessions free ``scan_en`` after reading the constraints, so their
repairs saw the gated registers, but the reference had already been chosen.

The same probe with the fast sequential libraries transformed in the same
way (``flow/tech/shift_liberty.py``) read -6.32 ps, sign-off's figure. The
ECO's shift rounds now read those copies (``SHIFT_SLOW_LIBS``,
``SHIFT_FAST_LIBS`` in the ``Makefile``), and only they: the stamp of the
functional round did not change, and its routed database was kept. The
shift-mode repair at global route still reads the kit's libraries, so it
repairs against the later reference; it would take a run from that stage to
move it, and the ECO round repairs the difference.

By stage
--------

.. code-block:: text

   synthesis       114,595 cells, 77 s
   floorplan       52.0% utilization in the fixed core, 6 s
   placement       121,089 cells, 50.3% by placed cells, setup +14.4 ps at SS, 779 s
   scan            16 chains, 2 lockup latches, 101 s
   clock tree      132,192 cells, 1,078 fanout buffers on the test controls, 7,455 hold buffers,
                   setup +20.1 ps, hold +7.4 ps, 439 s
   global route    10 clock nets split or moved; 0 overflow; setup -46.6 ps before repair,
                   +20.1 ps after; 518 s
   shift hold      slow 656 cells, fast 1,168 cells (above)
   check and gate  134,094 cells, 0 overflow, setup +4.1 ps before its repair, +20.4 ps after,
                   hold +10.0 ps, 306 s
   detailed route  3,393 s, 0 markers; setup -5.7 ps at SS (core_clk, TNS -7.1 ps), hold +2.2 ps at FF
   ECO, func       4 slow nets and 4 clock nets split or moved, 25 cells, 66 nets routed again;
                   three route attempts (DRT-1231 on one SE pin, then on another, then 0 markers);
                   setup +9.9 ps at SS, hold +0.3 ps at FF (ring_clk)
   ECO, shift      first pass (kit's libraries): slow nothing to repair; fast +0.3 ps, 7 cells, +5.0 ps after
                   second pass (shift-mode copies): slow nothing to repair; fast -6.3 ps on 3 endpoints,
                   11 cells, 22 nets routed again in one attempt, 0 markers, +5.0 ps after
   finish          134,130 cells, 57.0%, 99 s

The second pass of the shift rounds started from the functional round's
routed database, which its stamp kept (``make eco``, ``build/run10_eco2.log``
in the build), and the finish, views and sign-off ran again after it.

Whole sign-off
--------------

``make signoff NUM_THREADS=8 SIGNOFF_ARGS="--record -j 12"`` (signoff 1.6d)
on the build of the second pass, after ``make release-views``, with no
pending row:

.. code-block:: text

   SIGNOFF PASS docdec: 29 passed; not applicable: frozen, antenna, levels, faults, record
   PASS  electrical   13 of 13 items passed; worst slew record_data[541]_reg/SI 0.2792 ns at SS (at most 0.32)
   PASS  slack        45 of 45 items passed
   PASS  clocks       22 of 22 items passed; slew 43.15 ps at TT (at most 60),
                      u_lane3.u_decoder.u_stack.g_level[3].g_path.level_path[51]_reg/CLK; 0 of 22427 pins over
   PASS  rtl          7 of 7 items passed (4 of 69806 compare points rest on 20000 random cycles)
   PASS  gatesim 22 of 22, lvs 7 of 7, drc 3 of 3 (0 violations, 90,445 stock-rule markers),
         routing 7 of 7 (0 router violations, 906,042 um of wire), rebuilt 3 of 3
   power      153.86 mW at TT on the workload, 102.31 mW of it in the memories
   ir         VDD 11.6 mV (1.66%), VSS 5.64 mV (0.81%), fed along the M7 pins
   clocks     tree skew 76.9 ps, port-register skew 37.3 ps

.. code-block:: text

   mode   corner  setup / recovery   hold / removal
   func   SS      +9.9 ps            +18.3 ps
   func   TT      +164.1 ps          +12.9 ps
   func   FF      +209.7 ps          +5.0 ps
   shift  SS      +4.38 ns           +13.8 ps
   shift  TT      +4.46 ns           +10.8 ps
   shift  FF      +4.51 ns           +5.0 ps (removal +9.4 ps, fab_rst_n)

TNS is 0 in every mode and corner. The core_rst_n removal path that missed
by 6.3 ps in the first pass is no longer the worst removal path at FF.

The worst path of every path group in both modes at SS is in
``runs/r11_worst_paths.txt`` (``scripts/worst_paths.py``). Functional setup
at SS is limited by the record queue's read pointer in lane 3 to the merge's
``record_data[667]`` (+9.9 ps), functional hold by the record queue's entry
writes from ``step_bytes`` (+18.3 ps at SS), and hold at FF in both modes by a
scan link in lane 3's stack (+5.0 ps). Setup at SS is below run 9's
+30.9 ps: detailed routing ended at -5.7 ps (run 9: +30.9 ps after routing,
with the same setup figure of +20.1 ps at the global-route check), and the
functional ECO's setup repair, which repairs to 0 on the extracted wires,
brought it to +9.9 ps. Why the routed setup came out lower than run 9's was
not traced.

Hold buffers on the final database (``scripts/hold_buffers.py``): 9,352 in
all, of which 3,565 on scan links, 1,316 on crossings, 3,051 on ports, 618 at
memory inputs and 802 on functional paths.

``signoff run signoff/docdec.toml --release -j 12`` on the same build, in a
folder of its own, gave ``SIGNOFF PASS docdec: 30 passed`` (not applicable:
frozen, antenna, levels, faults), its record check among the passes.

Own checks
----------

``make signoff`` runs the project's own checks after the sign-off run; every
one passed on the run 10 build:

.. code-block:: text

   scan shift         16 chains (1,401 to 1,402 flops, 2 lockup latches), 0 mismatches over 2,804 cycles
                      on the routed netlist (scripts/scan_shift/run_scan_shift.py)
   reset_xcheck       PASS, every output known after reset (scripts/reset_xcheck/run.py)
   check_share        SLVT 0.3% (385 of 134,130 cells), M6 grid 20.0%, M7 grid 33.2% (limit 35%)
   check_gds_layers   PASS, no shape on M8, M9, V7, V8
   check_abstract     abstract matches the database: 61 M7 straps a rail, 0 routed shapes on
                      M1 to M7 outside the obstructions and pins
   ir_end_fed         VDD 19.57 mV (2.80%), VSS 19.42 mV (2.77%) fed at the M7 strap ends, at 51.55 mW
                      of standard-cell power (limit 3% of 0.70 V)
   check_floorplan    PASS, 52.0% utilization by the plan's definition, 16 chains within one flop
   layer_use          runs/r11_layer_use.txt

``make clock-insertion`` on the final database gave the insertion delays of
the integration notes (registers' mean 288.7 ps for ``core_clk``, 218.8 ps for
``fab_clk`` and 290.7 ps for ``ring_clk`` at SS).
