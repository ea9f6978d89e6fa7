Run 12: whole leaves on the scan pieces and the kit's hold cells
================================================================

Run 12 takes the frozen RTL (commit c0a786c) through the flow of commit
a05d4c2 in ``build/flow`` at 8 threads, from run 11's scan database (the same
synthesis, floorplan, placement and scan as runs 10 and 11). It adds two
changes to run 11's flow, each answering a cause that run 11's record names.

Scan pieces of whole leaves
---------------------------

A link between two clock leaves of equal arrival needs about 10 ps of hold
delay at FF for the OCV derates on the clock paths that the two leaves don't
share, so the scan-link class follows the number of leaf changes along the
chains. The clock-tree stage now pools the middle flops of all pieces of a
domain, puts their leaves in order of their centre from west to east and
cuts them again to the pieces' own lengths, so that a piece holds whole
leaves except at its two cuts, and the chains keep their lengths and ends.
Within a piece, of the leaves whose arrival lies within 6 ps of the latest
one left, the one that shares the lowest clock net with the current leaf
comes next, and of those the nearest.

A probe on one clock-tree database counted the SI pins whose hold slack lay
under the flow's 10 ps margin before repair, for each step:

.. code-block:: text

   ordering                                          leaf changes  link wire  SI pins under 10 ps
   by arrival, nearest next (run 11)                 2,905         82.0 mm    1,610
   whole leaves per piece                            1,812         70.8 mm      913
   whole leaves, shared clock net first, window 3 ps 1,812         73.8 mm      422
   the same, window 6 ps (run 12)                    1,812         71.5 mm      412

In run 12 itself:

.. code-block:: text

   scan links before ordering: 13882 links between leaves, 1614 of them into a leaf clocked more than 6 ps later, 37811 um of links
   scan links after ordering: 1812 links between leaves, 24 of them into a leaf clocked more than 6 ps later, 71360 um of links

Hold cells
----------

Hold repair may now use the kit's HB1xp67 to HB4xp67 (``HOLD_CELLS``,
``repair_hold`` in ``flow/lib/stage.tcl``), which the platform's list of
cells not to use bars with every ``*xp*`` cell to ease congestion. The
resizer takes the cell of most delay, HB4xp67 (29 to 31 ps at FF against 11
to 13 ps for BUFx2, in 1.4 times the area). Outside hold repair the list
stands.

By stage
--------

.. code-block:: text

   database          all    scan link  crossing  port   memory  functional  cells
   run 11 5_cts      5,942  1,913      0         2,851  612     566         132,192
   run 12 5_cts      2,140    418      0         1,017  296     409         126,927
   run 11 5_grt      7,503  2,047      1,077     2,970  623     786         132,439
   run 12 5_grt      2,919    458        503     1,048  296     614         127,730

.. code-block:: text

   clock tree      [INFO RSZ-0046] Found 1823 endpoints with hold violations.
                   [INFO RSZ-0032] Inserted 2140 hold buffers.
                   setup +20.4 ps at SS, hold +9.1 ps at FF, 638 s
   global route    9 clock nets split or moved, 0 overflow; setup -70.0 ps before repair, +20.3 ps after, 564 s
   shift hold      slow: worst -102.4 ps, 148 endpoints below 0, 168 cells (run 11: 361)
                   fast: worst -18.5 ps, 217 endpoints below 0, 594 cells (run 11: 1,148)
   check and gate  127,730 cells, 56.2%, 0 overflow, 1,157,053 um of global wire,
                   setup +8.9 ps before its repair, +20.5 ps after, hold +10.0 ps, 325 s

Detailed routing
----------------

.. code-block:: text

   detailed route  3,480 s at 8 threads, 0 router markers, 0 antenna nets, 127,730 cells
                   setup +16.6 ps at SS (global-route check: +20.5 ps), hold +1.2 ps at FF

Run 10 lost 26 ps of setup at SS between the global-route check (+20.4 ps)
and detailed routing (-5.7 ps), and its ECO repaired setup. Run 12 lost
3.9 ps. A probe read the core_clk endpoints within 60 ps of failing at SS on
both of run 12's databases, with global-route wires on ``5_grt.odb`` and the
route's extracted SPEF on ``6_route.odb``, one corner a session. On the 98
endpoints in both lists the slack moved by +13.1 ps on average (from -30.2 to
+34.2 ps), the data arrival by -36.6 ps and the required time by -23.5 ps:
the extracted clock tree is faster than its estimate on M5, and unevenly, so
the change at an endpoint follows the skew between its two clock paths more
than its data path. The worst paths of both lists:

.. code-block:: text

   endpoint                                        routed   required  arrival  | global route  required  arrival
   u_lane3.u_decoder.u_window.head_end[4]_reg/D     +16.6   1553.3    1536.8   |  +21.1        1570.7    1549.6
   record_data[670]_reg/D                           +22.2   1446.7    1424.4   |  +50.1        1472.8    1422.7
   u_lane3.u_decoder.u_queue.u_output_gate.u_cell/ENA +24.0 1350.5    1326.5   |  +31.7        1369.6    1337.9
   u_lane0.u_decoder.u_window.head_end[3]_reg/D     +45.4   1552.8    1507.3   |  +20.5        1581.7    1561.2

``record_data[670]`` lost 28 ps with its data arrival unchanged: its capture
clock came out 26 ps earlier than estimated, more than its launch clock. Run
10's larger loss was of the same kind on other paths; a margin at global
route covers it only on average, so the routed ECO keeps its setup repair.

ECO
---

.. code-block:: text

   func round      3 slow nets and 3 clock nets split, 37 cells, 80 nets routed again;
                   three route attempts (DRT-1231 on u_lane3...window.slot_data[65]_reg/SE,
                   then on two SE pins in lane 2's queue, then 0 markers)
                   setup +16.1 ps at SS, hold -2.0 ps at FF (ring_clk) after its route
   shift, slow     nothing to repair
   shift, fast     -3.4 ps on 2 endpoints, 8 cells, 16 nets routed again

The functional round repaired no setup: the routed block met the 20 ps
margin less the 3.9 ps that routing took. Its clock-net splits moved the
``ring_clk`` arrivals, and its route left 2.0 ps of hold open at FF, which
the shift-mode round at FF, whose constraints time the same paths with
``scan_en`` free, repaired. The route attempts are as run 10's: new cells
still take a scan flop's SE access in the dense queue rows, although every
new cell has a site of padding on each side. That stays open.

Finish and sign-off
-------------------

On the final database (``6_final.odb``) ``scripts/hold_buffers.py`` counts
2,958 hold buffers: 459 on scan links, 505 on crossings, 1,052 on ports, 317
at memory inputs and 625 on functional paths (release 1.0: 9,352). The routed
block has 127,775 cells (release 1.0: 134,130).

``make signoff NUM_THREADS=8 SIGNOFF_ARGS="--record -j 12"`` ran on this
build after ``make release-views``:

.. code-block:: text

   SIGNOFF FAIL docdec (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, levels, faults, record
   FAIL  clocks       20 of 22 items passed
         fail slew/func/TT: 68.499 ps (at most 60), ring_out_data[0]_reg/CLK; 1 of 22427 pins over
         fail slew/shift/TT: 68.499 ps (at most 60), ring_out_data[0]_reg/CLK; 1 of 22427 pins over
   PASS  slack 45 of 45, electrical, drc (89,459 stock-rule markers), lvs, routing 7 of 7, rtl, gatesim,
         mutants (survivor 105 in the control draw), power, ir, and the rest

.. code-block:: text

   figure                              release 1.0 (run 10)   run 12
   setup, func, SS (worst)             +9.9 ps                +16.1 ps (core_clk)
   hold, worst, FF                     +5.0 ps                +5.0 ps
   hold, shift, FF (first hold path)   +5.0 ps                +7.2 ps
   power at the workload, TT           153.86 mW              153.31 mW
   standard cells of it                51.55 mW               51.00 mW
   IR fed along the M7 pins, VDD/VSS   1.66% / 0.81%          1.64% / 0.79%
   IR fed at the strap ends, VDD/VSS   2.80% / 2.77%          2.78% / 2.76% (scripts/ir_end_fed.py)
   routed cells                        134,130                127,775
   cell area                           20,073 um2             19,700 um2
   wire                                906,042 um             906,730 um
   SLVT share                          0.3%                   0.3% (378 cells)

Every project check passed (scan shift through the 16 chains, four-state
reset, shares, GDS layers, abstract, end-fed IR, floorplan, layer use).
``runs/signoff.csv`` holds this run's figures.

The clock slew miss is the ECO's own: its functional round split
``clknet_4_14_0_ring_clk_regs_far1`` at 62.1 ps and put its two far pins on
one new buffer at their centre, but the two pins lie on opposite sides of the
old buffer (``ring_out_data[0]_reg`` at 281.8, 143.9 um and
``ring_data[24]_reg`` at 219.9, 40.0 um), so the new buffer at 250.9, 91.3 um
drives 100 um of wire each way. The far half of a net's pins should be split
by direction, not by distance alone.
