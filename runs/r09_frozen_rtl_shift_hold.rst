Run 8: the frozen RTL from synthesis to sign-off, with shift-mode hold
======================================================================

Run 8 takes the RTL of commit c0a786c (the ring reset change and the RTL
checks' start, see the design review's R19) from synthesis to GDS with the
flow of commit b3c32b7 and the two-round ECO stage of the commit that carries
this record, in ``build/flow`` at 8 threads.

Grid: M5 straps for the end-fed drop
------------------------------------

M7 straps of 0.672 um took 35.9% of the M7 tracks, over the 35% share, so the
M5 straps were widened instead. The placement stage ran twice on the
synthesis before c0a786c (the netlist differs only in ABC's mapping), once
on each grid, and ``scripts/ir_end_fed.py`` read both at 51.9 mW of cell
power (the run 6 sign-off's figure):

.. code-block:: text

   M5 0.6 um:   VDD end-fed 21.77 mV, 3.11%   VSS 21.62 mV, 3.09%   M7 worst 21.24 mV   global route usage 20.44%
   M5 0.792 um: VDD end-fed 19.88 mV, 2.84%   VSS 19.74 mV, 2.82%   M7 worst 19.37 mV   global route usage 20.72%
   grid share at 0.792 um: M5 33.6%, M6 20.0%, M7 33.2%

Nearly all of the drop lies along the straps from the north and south feeds
to the middle of the core, where M5 runs beside M7. Run 8 uses 0.792 um.

Trials on the second placement (``build/flowB``)
------------------------------------------------

* A hold margin of 20 ps at the clock-tree stage (10 before) left 19,635
  endpoints in violation, most of them scan links between flops on
  neighbouring leaves; repair stopped at its 20% buffer limit with 22,051
  buffers and -53.0 ps left. The margin stays at 10 ps.
* The clock nets whose register, gate or memory pins saw more than 55 ps at SS
  on placement estimates were split, or their buffer moved to the pins'
  centre (``flow/clock_leaves.tcl``): 32 pins over 55 ps (worst 109.2 ps, the
  ``ring_out`` registers on one leaf whose buffer stood 98 um away) became 0
  (worst 52.5 ps), with the skew that ``report_clock_skew`` gives unchanged.

Run 8 by stage
--------------

.. code-block:: text

   synthesis       114,168 cells, 85 s
   placement       120,788 cells, 50.3% (52.0% by the plan's definition), setup +60.6 ps, 1,004 s
                   518 TIEHI and 19 TIELO, one for each load
   scan            16 chains of 1,402 to 1,403 flops, 2 lockup latches, 16 scan input buffers
   clock tree      134,740 cells, 9,869 hold buffers, setup +20.0 ps, hold +7.6 ps
   global route    13 clock nets split or moved; setup -59.8 ps before repair, +19.7 ps after
   shift hold      74 endpoints, worst -149.8 ps at SS before, none after, 731 buffers
   check and gate  the incremental route left 5 edges of overflow; routed again as a whole: 0
                   135,565 cells, 57.7%, SLVT 0.3%, setup +5.7 ps, hold -1.7 ps at FF
   detailed route  3,470 s, markers by pass 68469 15470 13889 1370 200 72 58 54 54 0
                   setup +8.2 ps (core) / +116.3 ps (fab), hold -4.8 ps at FF

Sign-off on the routed database
-------------------------------

``signoff run --only slack,clocks,electrical`` on ``6_route.odb`` (before
the ECO):

.. code-block:: text

   clocks      22 of 23 items passed; the one failure is the pending row, now removed
   slack       functional setup met at every corner
               hold/func/FF: -4.8 ps on 21 of 45855 endpoints
               hold/shift/SS: -140.5 ps on 240 of 46305 endpoints (234 D pins of crossings, 6 scan-in SI pins)
               removal/shift/SS: -7.0 ps, ring_rst_n to u_ring_reset.stages[1]_reg/SETN
   electrical  slew 0.53 ns at SS on 9 pins, all on the test_mode net

The clock slew of run 6 (182 ps at TT on 30 pins) is gone, and no clock pin
is over 60 ps at TT.

The flow's shift-mode repair had seen none of the 240 misses. The port budgets
take as their reference the register nearest the mean clock arrival, chosen
when the constraints are read; every stage read them before it had any wire
parasitics, so the reference was a register whose arrival, with wires, lies
far from the mean. With the reference that sign-off takes, ``scan_in``
against ``fab_clk`` arrives 140 ps before the ``core_clk`` flops that it
feeds. The same cause stands behind the crossings' D pins. The ECO stage now
reads the extracted wires before the constraints; the earlier stages still
read them first (open for the next run).

``test_mode`` is held by case analysis in the functional constraints, so port
buffering and electrical repair passed it by, and it reached the three reset
synchronizers' bypass gates across the die from its port.

ECO
---

``flow/eco.tcl`` runs twice. The functional round reads the routed wires,
repairs setup (none was needed) and hold (104 buffers for 79 endpoints) and
puts a buffer at ``test_mode``. ``flow/eco_critical.tcl`` then lists the nets
of functional paths within 30 ps of setup at SS, and the shift-mode round
repairs hold with the shift constraints while leaving those nets alone, since
its constraints give every path nanoseconds of setup.

The functional round on run 8 added its 104 hold buffers and the
``test_mode`` buffer, and 210 nets lost their wires. Its detailed route met
DRT-1231 on two pins beside new cells (a D pin and a scan-enable pin). The
router rebuilds track assignment for every net of the block on each call,
and after the failed call the second started from 213 markers and rose to
14,505 at 30% of its first pass, a run of the length of the whole route. It
was stopped, so that the whole sign-off could run in the session, and the
block went to the finish stage as routed (``make ... ECO=0``). The ECO stage
is the open item of the next run: the pins that lose access next to new
cells, and a route call that starts clean after a failed one.

Whole sign-off of the routed block
----------------------------------

``make signoff ECO=0 SIGNOFF_ARGS="--record -j 8"`` (signoff 1.6d), on the
routed run 8 database through the finish stage, GDS and timing views:

.. code-block:: text

   SIGNOFF FAIL docdec (not signed off): 24 passed; failed: gatesim, record; open: rtl, slack, electrical;
     not applicable: frozen, antenna, rebuilt, levels, faults
   gatesim    22 of 23 items passed: only the stale pending row failed (ring_reset passes at every seed)
   record     only the stale pending row failed; runs/signoff.csv written with 22 figures
   clocks     22 of 22: clock slew 47.2 ps at TT (at most 60), port skew at most 30 ps core, 27 ps fab
   slack      func setup +8.2 ps SS, +201.6 ps TT, +248.2 ps FF (TNS 0)
              func hold +12.0 ps SS, +7.0 ps TT, -4.8 ps FF (21 endpoints, 51.6 ps in all)
              shift setup +4.33 ns SS; shift hold -140.5 ps SS (240), -110.7 ps TT (259), -93.1 ps FF (302)
              shift removal -7.0 ps SS, -10.4 ps TT, -10.3 ps FF (1 of 6)
   electrical slew on the 9 test_mode pins, 0.53 ns at SS; port buffers and the tie cells now pass
   rtl        5812 of 22208 registers' next states differ (see below)
   power      154.14 mW at TT on the workload, 102.33 mW of it in the memories
   ir         1.35% VDD, 0.91% VSS, fed along the M7 pins
   drc        0 violations outside the 90,081 markers of the rules that stock blocks break
   routing    0 router markers, 0 opens, 0 shorts, 904,195 um of wire

With the gatesim and record rows removed from ``signoff/pending``,
``signoff run --only gatesim,clocks`` on the same build passed gatesim
22 of 22 (clocks as above).

The project's own checks in the same ``make signoff``, all passing:

.. code-block:: text

   scan shift: PASS, 16 chains over 2806 cycles (6_final.odb)
   reset_xcheck: PASS, 0 failed
   SLVT share 0.3% (444 of 135565 cells); grid share M6 20.0%, M7 33.2%
   check_gds_layers: PASS, no shape on V7, M8, V8 or M9
   ir_end_fed: VDD 19.53 mV, 2.79%; VSS 19.22 mV, 2.75% (limit 3%) at 51.81 mW of cell power
   check_floorplan: PASS, 16 chains of 1402 to 1403 flops, all 122,549 standard cells in the core

The ``rtl`` check fails already on the synthesized netlist, before scan
(``signoff run --only rtl`` on ``2_floorplan.odb``: 4,721 of 22,221
registers), while every output (591 of 591), clock, reset and macro input is
proved equal. The misses are the record queue's entries in three of the four
lanes, the lanes' record outputs, the merge's slot data and a few recoded
counters. The netlist names the queue's entries after the array that the
generate block's registers drive (``u_queue.entry[N]``), where the RTL
reader keeps the registers' own names (``u_queue.g_entry[k].stored``). Not
resolved.

The RTL is frozen at commit c0a786c with this run. The outline stays as the
measured 52.0% utilization by the plan's definition gives it: die
286.848 x 179.280 um, core 282.528 x 174.960 um, 1.6:1 with the long side
east-west.
