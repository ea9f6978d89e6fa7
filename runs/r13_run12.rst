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
