Run 5: scan, clock trees and global route
=========================================

Commit 55c50c1 scripts on the run 3 placement (synthesis of commit b99f80f),
stages scan, cts and grt at 8 threads. The RTL has changed since that
synthesis (the FIFO's shared flush handshake, commit bdac5c7, proved equal
side by side), so these databases are older than the RTL and the next full
run starts again from synthesis. The scan database also predates the last
scan-stage change of commit c806b17 (port nets renamed to their ports), so
the ``col_tkeep[8]`` join of run 4 is still in it.

.. code-block:: text

   cts   cells (taps aside): 139055, utilization: 58.2%
         core_clk  setup slow     20.8 ps, fab_clk 118.5 ps, ring_clk -31.2 ps
         core_clk  hold slow    -53.7 ps, hold fast    -58.9 ps
   grt   before repair: setup core_clk -42.8 ps (tns -344.4 ps), hold fast -72.4 ps
         after repair:
         global route: usage 23.89%, overflow 0 horizontal, 0 vertical, 0 total, 1171575 um of wire
         core_clk  setup slow     10.1 ps, fab_clk 124.9 ps, ring_clk 4.2 ps
         core_clk  hold slow      9.5 ps, hold fast     -4.1 ps
         cells (taps aside): 146907

Clock skew is the main cost. The tree builder put the clock gates on a tree of
their own, and core_clk latency at SS spread from 266 to 403 ps (137 ps), fab_clk
from 212 to 310 ps. After the tree, hold failed at 1,410 scan inputs, 331 memory
inputs and 61 data pins, and repair added 15,118 hold buffers at the tree and
7,847 more at global route. A tree without insertion delay made gated flops up
to 120 ps late and was dropped; the cause of the spread is still open.

Hold repair on global-route parasitics did not finish in 30 minutes, because
each buffer reran the incremental global route over the whole grid. The stage
now repairs hold on placement estimates with clock wires on M5 and then routes
once, which left -4.1 ps at FF on the routed estimate.

The ring_clk miss after the tree (-31.2 ps) was the scan chain's lockup path
from fab_clk into a ring_clk flop's scan input, which the functional
constraints timed as synchronous. It is now bounded like the other crossings.

Not checked: clock-pin slew and the port-register window that sign-off judges,
detailed routing (running at the end of the session), and every sign-off check
on a routed database.
