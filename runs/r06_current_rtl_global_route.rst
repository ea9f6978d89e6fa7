Run 6: the current RTL through global route
===========================================

Commit b4c0e9a, ``make grt NUM_THREADS=8`` from synthesis, after the FIFO
refactor of commit bdac5c7 and the last scan-stage change. This is the
database that detailed routing starts from.

.. code-block:: text

   standard cells                       114116
   flops to be scan flops                22446
   die: 286.848 x 179.280 um, aspect 1.600
   place  core_clk  setup slow     20.1 ps, fab_clk 191.7 ps, cells (taps aside): 119640
   cts    core_clk  hold slow    -74.3 ps, hold fast    -65.1 ps, cells (taps aside): 138808
   grt    global route: usage 23.75%, overflow 0 horizontal, 0 vertical, 0 total, 1164348 um of wire
          core_clk  setup slow     10.7 ps, fab_clk 96.1 ps, ring_clk 5148.2 ps
          core_clk  hold slow     13.7 ps, hold fast     -5.3 ps
          fab_clk   hold slow     11.3 ps, hold fast     -6.1 ps
          cells (taps aside): 146175, utilization: 59.2%

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 5 (older RTL)
     - Run 6
   * - ring_clk setup after the tree
     - -31.2 ps
     - +5,154.1 ps
   * - setup after global route, core / fab
     - +10.1 / +124.9 ps
     - +10.7 / +96.1 ps
   * - worst hold after global route
     - -4.1 ps
     - -6.1 ps
   * - cells after global route
     - 146,907
     - 146,175

The scan lockup path from fab_clk to ring_clk no longer shows as a ring_clk
miss now that it carries the crossing bound. The stage times were 102 s
(synthesis), 93 s (grid), 115 s (scan), 638 s (clock tree) and 582 s (global
route with repair).

Not done: detailed routing, the finish stage and every sign-off check on a
routed database. The hold misses of 5 to 6 ps at FF are left to the routed
database and its ECO.
