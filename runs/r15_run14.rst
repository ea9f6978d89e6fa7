Run 14: four RTL faults mended, release 1.2
===========================================

Run 14 lays out the RTL of commit e88b9e0 from synthesis through sign-off at
8 threads, in a clean clone of that commit with an empty build folder, with
the flow of release 1.1 unchanged. The RTL mends four faults of release
1.1's:

* ``lane_window`` kept the age of its window positions in 15 counts, the
  last holding every age from 15 up, and reported 15 as 255, so KEY_DELAY
  bits 15:8 read 0xFF after a wait of 15 cycles. Each of the 16 positions now
  has its own 8-bit age, held at 255.
* The document-end sideband of ``lane_fifo`` held 8 entries. An entry is free
  again only once its pointer has crossed to the core side and the read
  pointer has come back, about 13 core cycles, so one-beat documents ran at
  0.617 a core cycle. It now holds 16, with 5-bit Gray pointers.
* ``lane_decoder`` kept the owed lane-flushed record in one flag, so a second
  flush while the record waited for room gave one record. It now counts up to
  three owed records, and the core side of the flush handshake holds its
  acknowledge while three are owed.
* ``lane_registers`` reset ``access_status`` in the core edge that dropped the
  acknowledge, while the ring stop's two-flop copy of the acknowledge could
  still be high, so a bad-address answer met by a core reset went out as done
  with the previous read's data. The status now has no reset, and the reset
  leaves the register handshake waiting for the ring's request to fall, so
  the status and read data change only in an access that the ring stop has
  not yet answered.

A first layout of the four mends (commit fae38b6) was stopped in
detailed routing, because the testbench's new ``limits`` run found a fault in
the third: after four flushes with the output held, the record queue filled
with four lane-flushed records behind a value entry whose lookup had not
started. The lookup starts only when the lane's second stage advances, which
the owed records and the full queue both held, so the lane stopped for good.
Owed records and flushes now hold only the steps, the second stage runs on,
and a lane-flushed record never takes the last queue entry (commit e88b9e0).
The run was started again from synthesis.

The ``limits`` run checks each fault. On release 1.1's RTL it fails each
part (KEY_DELAY 0xFF05 for 0x1405, 0.617 documents a cycle, one lane-flushed
record for two flushes, 39 of 144 accesses to unknown or read-only registers
answered done under a core reset); on run 14's RTL it passes:

.. code-block:: text

   lane 0 KEY_DELAY 1405 after a map with a window wait of 15
   FIGURE one_item_documents_per_cycle 1.000
   FIGURE two_item_cycles_per_document 2.000
   core resets near the answer: 192 accesses, 56 busy, 102 bad address, 34 done (34 table reads with the row)
   lane 0: 2 lane-flushed records for two flushes in a stall
   lane 0: 4 lane-flushed records for five fab resets, the last two in one flush

The new RTL synthesizes to 120,751 cells (release 1.1: 114,595) with 23,195
flops to be scan flops (22,419), mostly the per-position ages (16 x 8 bits a
lane) and the 8 more sideband entries of 14 bits a lane. On the outline fixed
at 52.0% the plan's utilization is now 53.6%, inside the floorplan check's
band of 50% to 54%.

By stage
--------

.. code-block:: text

   synthesis       130 s; placement 1,020 s (setup +63.9 ps on estimates); scan 134 s
   clock tree      133,119 cells, setup +20.2 ps at SS, hold +10.0 ps at FF, 740 s
   global route    10 clock nets split or moved, 0 overflow; setup -63.0 ps before repair, +7.1 ps after, 775 s
   shift hold      slow: worst -64.8 ps, 71 endpoints below 0, 147 cells
                   fast: worst -17.1 ps, 242 endpoints below 0, 607 cells
   check and gate  133,927 cells, 57.9%, 0 overflow, 1,218,686 um of global wire,
                   setup -0.6 ps before its repair, +20.1 ps after, hold +10.0 ps at FF, 397 s
   detailed route  4,335 s at 8 threads, 0 router markers, 0 antenna nets
                   setup +15.4 ps at SS, hold +1.8 ps at FF

Detailed routing lost 4.7 ps of setup against the global-route check (run
13: 27.8 ps), so the functional ECO had no setup to repair.

ECO
---

.. code-block:: text

   func round      6 scan-enable nets split for slew, 1 clock net split (core_clk leaf, a pin
                   75.7 um from the rest); 18 cells added, 43 nets routed again, no tile-edge
                   net; one route attempt, 0 markers; setup +15.8 ps at SS, hold +4.1 ps at FF
   shift, slow     +13.3 ps before the round, nothing to repair
   shift, fast     +2.9 ps before the round; 2 cells, 4 nets, one route attempt, then +5.0 ps

Finish and sign-off
-------------------

The final database has 133,947 cells (physical-only cells aside). The
abstract came out byte for byte as release 1.1's, and only the two timing
models in ``release/`` changed (commit 3234b92). With the clone moved to that
commit, which changes no file that a flow stage reads,
``make signoff NUM_THREADS=8 SIGNOFF_ARGS="--record -j 12"`` ran on the
build:

.. code-block:: text

   SIGNOFF PASS docdec: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   PASS  bench        17 of 17 items passed, 110 s
   PASS  mutants      2 of 2 items passed, 1185 s
   PASS  routing      7 of 7 items passed, 3948 s
   clocks   slew/func/TT 39.258 ps (at most 60), u_lane3.u_decoder.u_stack.g_level[11].g_path.level_path[52]_reg/CLK
   ir       drop/VDD 1.3403 % (at most 3), 9.38 mV; drop/VSS 1.1706 % (at most 3), 8.19 mV
   drc      0 violations, 91041 markers in the rules that stock blocks break too

.. code-block:: text

   mode   corner  setup / recovery   hold / removal
   func   SS      +15.8 ps           +24.3 ps
   func   TT      +195.1 ps          +14.8 ps
   func   FF      +245.8 ps          +5.0 ps
   shift  SS      +4.383 ns          +13.3 ps
   shift  TT      +4.455 ns          +13.5 ps
   shift  FF      +4.497 ns          +5.0 ps

Every project check passed: scan shift through the 16 chains (1,449 to 1,450
flops, 0 mismatches), four-state reset, SLVT share 0.3% (406 cells), M6 and
M7 grid shares 20.0% and 33.2%, GDS layers, abstract, end-fed IR (VDD 2.78%,
19.46 mV; VSS 2.76%, 19.30 mV, at 51.67 mW of cell power), floorplan, layer
use (``runs/r15_layer_use.txt``). The final block has 2,999 hold buffers
(``scripts/hold_buffers.py``: scan link 495, crossing 532, port 1,066, memory
343, functional 563; run 13: 2,819).

Power at the workload is 153.97 mW at TT, 102.30 mW of it in the memories
(typical view only, an estimate) and 51.67 mW in the standard cells. The
worst paths are in ``runs/r15_worst_paths.txt``.

.. code-block:: text

   figure                          release 1.1 (run 13)   run 14 (release 1.2)
   cells synthesized / routed      114,595 / 127,639      120,751 / 133,947
   cell area                       19,686 um2             20,540 um2
   power at the workload, TT       153.32 mW              153.97 mW
   standard cells of it            51.00 mW               51.67 mW
   setup, func, SS                 +20.8 ps               +15.8 ps
   hold, worst of both modes, FF   +5.3 ps                +5.0 ps
   clock slew at TT                45.70 ps               39.26 ps

Release run
-----------

With the clone moved to 674a174 (documents only since 3234b92),
``signoff run signoff/docdec.toml -D flow=build/flow --release -j 12`` with
an output folder of its own ran on the same build:

.. code-block:: text

   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS docdec: 29 passed; not applicable: lock, frozen, antenna, levels, faults

What limits the remaining hold buffers
--------------------------------------

``scripts/hold_limits.tcl`` at FF on the final database
(``reports/hold_limits_ff.txt``):

.. code-block:: text

   memory: 345 trees; means: capture 187.4, launch 174.0, adjust 8.5, skew 21.9, hold 50.0, data 60.5, buffers 41.4
     307 of 345 trees' paths would have less than the 10 ps hold margin here without their buffers
   functional: 634 trees; means: capture 233.7, launch 179.1, adjust 4.1, skew 58.8, hold 5.0, data 76.3, buffers 40.0
     323 of 634 trees' paths would have less than the 10 ps hold margin here without their buffers

The causes are those of run 13: the macros' 50 ps hold time against about
60 ps of register to macro path, and a capture clock 59 ps later on average
than the launch clock on the functional trees.

``fab_clk`` insertion spread
----------------------------

The ``fab_clk`` registers' insertion delay at SS spreads over 113 ps (run 13:
63 ps). Three registers make the tail, 22 to 44 ps beyond the next
(334.4 ps):

.. code-block:: text

   378.7 u_lane3.u_fifo.u_write.u_core_sync.stage_first[0]_reg/CLK
   359.5 u_lane0.u_fifo.u_write.u_core_sync.stage_first[0]_reg/CLK
   356.9 u_lane1.u_fifo.u_write.u_core_sync.stage_first[0]_reg/CLK

They are the first stages of the flush-acknowledge synchronizers. The placer
put each beside its ``core_clk`` source (``u_laneN.u_fifo.core_acknowledge_reg``,
y = 71 to 75 um), about 80 um south of its second stage and of the other
``fab_clk`` registers (y = 150 to 165 um). The tree builder gave them a sparse
leaf, and the flow's slow-net split at global route moved lane 3's to a buffer
of its own fed from a third-level net about 190 um away (70.8 ps of wire at
SS, 227 ps of slew at that buffer's input). Lane 2's first stage stands beside
its second stage. The paths from the first to the second stages keep
589.4 ps (lane 3), 672.5 ps (lane 1) and 705.1 ps (lane 0) of slack at SS,
against 866.1 ps in lane 2, and every check passed. The flow does not keep a
synchronizer's stages together, so the figures of a later layout may differ.

When a held flush ends
----------------------

The documents of commit 674a174 said that while three lane-flushed records
wait, a further flush holds ``laneN_tready`` low "until records of that lane
leave on ``col``". That is false at the ports. The hold ends when the lane's
record queue takes one of the waiting records, and the queue empties into the
merge, which holds up to eight units in its slots besides its output and skid
beats and takes records of every lane as ``col`` takes beats. So a flush can
end while the lane's records are still inside the merge and no record of that
lane has left on ``col``. This was read in the RTL, not seen in a new
simulation: in ``rtl/lane_decoder.sv`` ``flush_hold`` is set while three
records are owed, and one is written whenever the queue ``has_room``, which
``rtl/record_queue.sv`` sets while the queue holds fewer than four of its five
entries; the slots are in ``rtl/merge.sv``.

The interface specification (Column records) and the integration notes
(Resets) now say that the flush ends when the merge takes records of that
lane from the queue, as ``col`` takes beats. No RTL, layout or test behaviour
changed, only a comment in the testbench's ``flushes`` part. That part checks
that ``lane0_tready`` stays low for 300 and then 100 ``core_clk`` cycles with
``col_tready`` low while three records are owed, and that it rises within
2,000 cycles once ``col_tready`` is high; it does not check which lane's
records ``col`` took first.
