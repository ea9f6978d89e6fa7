Run 4: scan chains and the netlist structure
============================================

Commit 4047237 placement, scan stage of that commit, then
``signoff run --only structure,crossings -D stage=4_scan``.

.. code-block:: text

   fail loop: 1 combinational loops not listed under [[allow]] what = "loop": (_109772_, place9187)
   fail drivers: 2 nets with drivers that can fight not listed under [[allow]] what = "drivers": col_tkeep[8], scan_out[0]
   fail unlisted/func: 4224 crossings with no [[crossing]] entry

Both structure faults were names, not logic. Port buffering and the removal of
synthesis buffers had left a port's name on an inner net: the tie-low net that
fed ``scan_out[0]`` in the RTL was called ``scan_out[0]``, and the inner net
of ``col_tkeep[8]`` kept that name while the port moved to its buffer's
output. A netlist written from the database joins nets of equal names, so
the tie met the chain's last flop, and ``col_tkeep[8]`` fed its own port
buffer. One crossing, from a core flop into the fab reset synchronizer, came
from the same join.

The scan stage now renames such a net before the port leaves it, gives a
chain its own buffer where the port had none, and renames port nets to their
ports' names. The crossing entries (reset pins, Gray pointers and handshake
levels through synchronizers, and the held sideband and ring data as
qualified) went into the sign-off configuration, and the two lockup latches
under ``[[allow]]``.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After (commit c806b17, scanned database of the same placement)
   * - structure
     - 3 of 6 items
     - 7 of 7
   * - crossings
     - 1 of 2 items, 4,224 unlisted
     - 7 of 7

The scan stage made 16 chains of 1,402 to 1,403 flops (core 19,761, fab
2,044, ring 641), two lockup latches, and added 1,638 um2 for the scan flops
and 427 um2 of repair. The shift simulation through every chain was run on the
stage's earlier database, not on this one.
