Run 13: clock-net split by place, ECO route in one attempt, release 1.1
=======================================================================

Run 13 takes the frozen RTL (commit c0a786c) from synthesis through sign-off
at 8 threads, in a clean clone of commit 70f163c with an empty build folder.
The clone was moved forward twice before the stage that each new commit
changes had started: to c20f7c9 during detailed routing (the ECO's wire
handling) and to e357ca1 after routing (the ECO's setup margin, with the
functional ECO round, then 3 minutes in, stopped and started again). No stage
before the ECO reads the files those commits change, so the build equals one
of e357ca1 from the start. It answers the three things that run 12 left open.

Clock-net split by place
------------------------

Run 12 failed sign-off on the slew at one clock pin (68.5 ps at TT, limit
60 ps). The tree builder's leaves in the ring domain join sinks up to 170 um
apart, and the split at global route and in the ECO took the pins beyond the
median distance from the buffer, which on ``clknet_4_14_0_ring_clk_regs``
put ``ring_out_data[0]_reg`` (281.8, 143.9 um) with two pins near 220, 40 um
on one buffer between them. ``split_slow_clock_nets`` in
``flow/clock_leaves.tcl`` now first puts a net's pins into two groups by
place (two-means, Manhattan distance); where the groups' centres lie more
than twice ``CLOCK_BUFFER_REACH_UM`` (40 um) apart, the group farther from
the buffer gets a buffer of its own at its centre. The move of a buffer away
from all its pins and the split by distance stay for compact nets.

.. code-block:: text

   round 1: clknet_leaf_1_fab_clk: 97.2 ps at its farthest pin, a group of 1 of 4 pins 173.6 um from the rest to clknet_leaf_1_fab_clk_far1_buffer
   round 1: clknet_4_14_0_ring_clk_regs: 75.2 ps at its farthest pin, a group of 1 of 6 pins 163.6 um from the rest to clknet_4_14_0_ring_clk_regs_far1_buffer
   round 3: clknet_4_14_0_ring_clk_regs: 56.4 ps at its farthest pin, its buffer moved 71.0 um to the pins' centre

On placement estimates at SS the worst register or gate clock pin after the
global-route split read 52.6 ps (limit in the flow 55 ps).

ECO route in one attempt
------------------------

Runs 10 and 12 needed three route attempts in the functional ECO, each
stopped by DRT-1231 on a scan flop's SE pin. The three pins of run 12 lie on
scan-enable nets that the ECO had not touched (``net16595``, ``net16839``,
``net17248``), whose cells, pins and wires were the same as in the routed
database, and no other net's shape on M1, V1, M2 or V2 overlaps any of the
22,419 SE pins. What the three have in common: each kept wire ends inside
the pin, with no extension, on a multiple of 7 gcells from the grid origin,
the tile edge of detailed routing's first pass, with the pin's access points
all on the other side. With wires already in the block the router rebuilds a
kept net's pin in each tile that holds a wire end, with only the access
points inside that tile, which leaves none. The test of every net of the
routed run 12 block for such an end finds exactly these three (23 s), and
run 12's third attempt, which had their wires destroyed, routed clean. The
ECO (``tile_edge_nets`` in ``flow/eco.tcl``) now destroys the wires of such
nets with the changed ones, so that they are routed again from their guides.
That the router computes the same access points as those stored in the
database was assumed, not checked.

Setup margin in the ECO
-----------------------

The route lost 27.8 ps of setup at SS against the global-route check (+20.7
to -7.1 ps on one endpoint, ``record_data[670]_reg/D``); run 12 lost 3.9 ps
with the same flow up to there, run 10 26 ps. The loss follows the routed
clock arrivals (``runs/r13_run12.rst``), which the global-route estimate
doesn't give, so a margin at global route covers it only on average. The
functional ECO repaired setup to 0, which left run 12 at +16.1 ps but could
leave a run below release 1.0's +9.9 ps. It now repairs to
``ECO_SETUP_MARGIN_PS`` (12 ps).

By stage
--------

Synthesis, floorplan, placement, scan and the clock tree took the same
inputs as run 12 and gave the same databases (2,140 hold buffers at the
tree, 126,927 cells).

.. code-block:: text

   database          all    scan link  crossing  port   memory  functional  cells
   run 12 5_grt      2,919    458        503     1,048  296     614         127,730
   run 13 5_grt      2,795    458        477     1,047  297     516         127,611
   run 12 final      2,958    459        505     1,052  317     625         127,775
   run 13 final      2,819    459        493     1,053  297     517

.. code-block:: text

   synthesis       93 s; placement 987 s; scan 123 s
   clock tree      2,140 hold buffers, setup +20.4 ps at SS, hold +9.1 ps at FF, 682 s
   global route    9 clock nets split or moved, 0 overflow; setup -69.1 ps before repair, +20.4 ps after, 687 s
   shift hold      slow: worst -97.4 ps, 145 endpoints below 0, 168 cells
                   fast: worst -15.2 ps, 164 endpoints below 0, 470 cells
   check and gate  127,611 cells, 56.2%, 0 overflow, 1,156,358 um of global wire,
                   setup +8.7 ps before its repair, +20.7 ps after, hold +10.0 ps at FF, 348 s
   detailed route  4,088 s at 8 threads, 0 router markers, 0 antenna nets
                   setup -7.1 ps at SS (core_clk, TNS -7.1 ps), hold +1.6 ps at FF

ECO
---

.. code-block:: text

   func round      2 clock nets moved (ring_clk), 4 slow scan-enable nets split, setup repaired
                   by 3 Vt swaps, 1 hold buffer; 5 cells added, 27 nets and 4 tile-edge nets routed
                   again; one route attempt (9 min 51 s), 0 markers;
                   setup +20.8 ps at SS, hold +3.9 ps at FF (core_clk) after its route
   shift, slow     -1.5 ps on 2 endpoints, 1 cell, one route attempt, then +6.1 ps
   shift, fast     -6.0 ps on 2 endpoints, 22 cells, 44 nets, one route attempt, then +5.3 ps

Every round routed in its first attempt, against three in the functional
round of runs 10 and 12. The functional round's route left +3.9 ps of hold at
FF, which the shift-mode round at FF, whose constraints time the same paths
with ``scan_en`` free, took to +5.3 ps. The ECO stage took 73 minutes.

Finish and sign-off
-------------------

The final database has 127,639 cells (physical-only cells aside; release 1.0:
134,130) and 2,819 hold buffers (``scripts/hold_buffers.py``). The abstract
came out byte for byte as release 1.0's. After ``make release-views`` had
been committed (e4ccbfb) and the clone moved to it,
``make signoff NUM_THREADS=8 SIGNOFF_ARGS="--record -j 12"`` ran on the build:

.. code-block:: text

   SIGNOFF PASS docdec: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   PASS  clocks       22 of 22 items passed
         slew/func/TT: 45.701 ps (at most 60), ring_data[12]_reg/CLK; 0 of 22427 pins over
         port_skew/func/SS/fab_clk: 0.027426 ns (at most 0.05), pass_out[92]_reg/CLK
   PASS  drc          3 of 3 items passed (89511 markers in 17 rules that stock blocks break too)
   PASS  routing      7 of 7 items passed, 3119 s
   ir                 VDD 1.63 % (11.4 mV), VSS 0.79 % (5.55 mV), fed over the M7 pins

.. code-block:: text

   mode   corner  setup / recovery   hold / removal
   func   SS      +20.8 ps           +23.2 ps
   func   TT      +180.0 ps          +14.5 ps
   func   FF      +234.1 ps          +5.6 ps
   shift  SS      +4.408 ns          +12.1 ps
   shift  TT      +4.479 ns          +12.1 ps
   shift  FF      +4.519 ns          +5.3 ps

Every project check passed: scan shift through the 16 chains (1,401 to 1,402
flops), four-state reset, SLVT share 0.3% (376 cells), M6 and M7 grid shares
20.0% and 33.2%, GDS layers, abstract, end-fed IR (VDD 2.78%, 19.48 mV; VSS
2.76%, 19.31 mV, at 51.00 mW of cell power), floorplan, layer use. Power at
the workload is 153.32 mW at TT, 102.31 mW of it in the memories (typical
view only, an estimate) and 51.00 mW in the standard cells. The worst paths
are in ``runs/r14_worst_paths.txt``.

.. code-block:: text

   figure                          release 1.0 (run 10)   run 12            run 13 (release 1.1)
   hold buffers                    9,352                  2,958             2,819
   routed cells                    134,130                127,775           127,639
   power at the workload, TT       153.86 mW              153.31 mW         153.32 mW
   standard cells of it            51.55 mW               51.00 mW          51.00 mW
   setup, func, SS                 +9.9 ps                +16.1 ps          +20.8 ps
   hold, worst of both modes, FF   +5.0 ps                +5.0 ps           +5.3 ps
   clock slew at TT                43.15 ps               68.50 ps (fail)   45.70 ps

The power saved against release 1.0 is 0.54 mW, all in the standard cells:
the hold buffers that went are small cells on paths of low activity.

What limits the remaining hold buffers
--------------------------------------

``scripts/hold_limits.tcl`` takes each tree of hold buffers on the final
database and splits the worst functional-mode hold path through its head
into clock latencies, library hold, data delay and the buffers' own delay,
one corner a session (``reports/hold_limits_ff.txt``):

.. code-block:: text

   memory: 299 trees; means: capture 191.5, launch 183.4, adjust 8.3, skew 16.3, hold 50.0, data 54.6, buffers 37.0
     298 of 299 trees' paths would have less than the 10 ps hold margin here without their buffers
   functional: 572 trees; means: capture 240.5, launch 182.4, adjust 3.4, skew 61.6, hold 5.1, data 74.8, buffers 41.9
     363 of 572 trees' paths would have less than the 10 ps hold margin here without their buffers

A memory input needs its buffers for the macro's 50 ps hold time, which its
one typical view gives at every corner, against about 55 ps of register to
macro path. The functional trees face a capture clock 62 ps later on average
than the launch clock: the worst (``u_lane0.lookup_id[16]_reg/D`` and its
neighbours, launched from the stack's ``level_path`` registers) hang on a leaf
of 21 sinks whose buffer alone takes 54 ps at FF. The rest (209 trees) were
placed on estimates at the tree or at global route and are not needed at FF
on the extracted wires. Neither cause was changed in this release.

Release run
-----------

With the checkout moved to 38e585e (records and ``runs/signoff.csv``),
``signoff run signoff/docdec.toml -D flow=build/flow --release -j 12`` with
an output folder of its own ran on the same build:

.. code-block:: text

   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS docdec: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Not done
--------

- The clone was moved forward twice during the run (above) instead of being
  laid out from e357ca1 at the start.
- No clean checkout of the release commit was built from an empty folder;
  its flow inputs equal those of e357ca1, from which the build above came.
