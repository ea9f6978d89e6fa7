Run 3: first placement of the full design
=========================================

Commit 4047237, ``make place`` with 8 threads: synthesis, floorplan, grid
and placement with repair at the slow and fast corners, ideal clocks, 5% OCV
and the locked uncertainty, ``STACK_DEPTH`` 12.

.. code-block:: text

   die: 286.848 x 179.280 um, aspect 1.600
   core: 282.528 x 174.960 um, 49431.1 um2
   north band 7.58, fifo row 33.60, lane band 82.75, table row 42.00, south strip 9.02 um
   utilization: 52.0%
   cells (taps aside): 119972
   slvt share: 0.0%
   core_clk  setup slow     19.7 ps, hold slow     37.3 ps, hold fast     -8.3 ps
   fab_clk   setup slow    166.4 ps, hold slow      3.2 ps, hold fast    -20.2 ps
   global route: usage 19.64%, overflow 0 horizontal, 0 vertical, 0 total, 956592 um of wire

Timing meets the placement gate of the plan (within 5% of each period) with
margin on both clocks, in LVT alone. The worst ``core_clk`` path is the
window's next-head span, the second single-cycle loop of the window:

.. code-block:: text

   Startpoint: u_lane1.u_decoder.u_window.follow_offset[0]_reg
   Endpoint: u_lane1.u_decoder.u_window.head_end[4]_reg
      83   60.1   72.3   54.6  149.3 v place14043/Y (BUFx10_ASAP7_75t_L)
                            1187.4   data arrival time
                              19.7   slack (MET)

About 30 cells deep after a fan-out of 83 on the shift select. The worst
``fab_clk`` path is a pass-through input into the west stage (787 ps of the
953 ps allowed), so the 500 ps budget leaves 166 ps.

A first run of the same flow without a setup margin ended at -3.7 ps, because
detailed placement gave back part of what repair had won. The flow now repairs
to a margin of 20 ps.

Hold is not repaired here, because with ideal clocks the repair would answer
skew that the clock tree has not made yet. The fast-corner misses (-20.2 ps
on ``fab_clk``) are left to the clock-tree stage.

Not checked in this run: clock trees, routing, and every sign-off check beyond
what the stage itself reports. Utilization is 52.0% by the plan's definition
(synthesized cells with scan flops plus macros) and 50.2% by the placed cells,
which do not have their scan flops yet.
