Run 9: closure of the frozen RTL
================================

Run 9 takes the frozen RTL (commit c0a786c) from synthesis to sign-off with
the flow of commits c78240e and c2385c3, in ``build/flow`` at 8 threads. It
answers the misses of run 8 by class, each at its cause.

Register pairing in the rtl check
---------------------------------

Run 8's netlist left 4,721 of 22,221 registers unpaired with the RTL already
after synthesis. Two synthesis passes caused it, not the names of the queue
entries. Yosys's FSM pass took the merge's 2-bit ``u_merge.pointer`` for a
state machine and recoded it one-hot (``Found FSM state register
docdec.u_merge.pointer``, ``mapping auto encoding to 'one-hot'``). Every record
queue's retire is ranked against that pointer, so the queues' pointers, their
1,100 entries per lane, the record outputs and the merge's slots could not be
paired behind it. The memory passes widened the window's ``age_reach`` array
by a factor of 8 in three lanes (``Widening base width of memory
u_lane2.u_decoder.u_window.age_reach ... by factor 8``), so that the
netlist's ``age_reach[0][0..39]`` collided with the RTL's ``age_reach[k][b]``,
and folded ``decision_read`` into a memory read port that came back as
unnamed flops.

Synthesis now reads arrays as flops (``read_slang --no-implicit-memories``)
and keeps state encodings (``synth -nofsm``). On the synthesized netlist
(``signoff run --only rtl`` on its floorplan database) the register
comparison then passes; 4 of 69,806 compare points
(``u_lane*.u_decoder.step_float_bytes[0]``) rest on the random runs:

.. code-block:: text

   variant                       cells     area (um2)  rtl on the synthesized netlist
   run 8 synthesis               114,168   16,186.0    fail registers: 4721 of 22221
   -nofsm -nordff                114,079   16,165.5    fail registers: 61 of 22176
   arrays as flops only          114,364   16,189.4    fail registers: 4533 of 22280
   arrays as flops and -nofsm    114,595   16,203.1    registers pass (594 s)

On the routed run 9 netlist (``signoff run --only rtl`` on ``6_route.odb``
and in the whole sign-off) the check passes 7 of 7, with the same 4 points on
random runs.

Outline
-------

The die and core are fixed settings from this run on (``DIE_AREA``,
``CORE_AREA``), the ones that 52% starting utilization gave at RTL freeze.
The floorplan measures utilization against them and stops if the cells no
longer fit under the placement density; ``scripts/check_floorplan.py`` holds
the settings and the database to the frozen outline. Run 9's synthesis gives
52.0% (17,837.4 um2 of cells with scan flops and 7,865.1 um2 of memories in
49,431.1 um2).

Shift-mode hold: a clock gate that OpenSTA closes
-------------------------------------------------

Sign-off found 240 shift-mode hold misses on run 8 (234 D pins of crossings
and 6 first scan flops) that the flow's shift repair had not seen at all. The
shift constraints hold ``scan_en`` at 1, and OpenSTA passes no clock edge
through a clock gate whose test enable is held at 1, so every register behind
a gate was untimed in the flow's sessions, while sign-off times them. On run
8's global-route database with the shift constraints:

.. code-block:: text

   scan_en held at 1 (as the flow read it)   slow: 0 endpoints below 0, fast: 1
   scan_en free                              slow: 240 endpoints below 0, fast: 277

With ``scan_en`` free, the worst path ends at
``u_lane3.u_fifo.u_read.read_count[0]_reg/D`` from
``u_lane3.u_fifo.sideband_entries[29]_reg`` (``fab_clk`` to ``core_clk``),
-89.0 ps at SS, the path that sign-off reported at -93.0 ps. Every shift-mode
session of the flow now frees ``scan_en`` after reading the constraints
(``free_scan_enable`` in ``flow/lib/stage.tcl``): the enable then selects
neither input, and both the scan and the functional input of every flop are
checked, as sign-off checks them.

Every stage that times now also reads its wires before the constraints
(``open_stage``): placement estimates, the global route, or the extracted
SPEF. The port budgets take as their reference the register nearest the
clock's mean arrival when the constraints are read, and without wires that
choice put ``scan_in`` 140 ps early against the ``core_clk`` flops in run 8.

The shift repair at global route (``flow/grt_shift.tcl``) first repairs on
placement estimates and routes the block again as a whole, then takes what the
route's wires leave with the incremental route. On run 9:

.. code-block:: text

   before repair                        slow -148.8 ps (174 endpoints), fast -111.6 ps (264)
   on placement estimates, 1,392 bufs   slow  -18.1 ps (1),             fast  -16.9 ps (27)
   on global-route wires, 450 bufs      slow  +13.5 ps,                 fast  +10.0 ps

A first attempt with the incremental route open throughout stopped at
GRT-0183 (heap underflow on a new net) after 1,930 buffers, and raising the
margin for a second round on placement estimates added 2,195 buffers for 8
endpoints a few ps short (trial on run 8's database). In the first run 9
attempt, the functional check stopped at GRT-0116 on one M2 edge of overflow
left by its incremental route; such a route is now closed by a whole global
route (``finish_route``). The crossings' first stages have a 1 ns bound in
functional operation, so their buffers cost no functional slack: functional
setup after the shift buffers was +12.4 ps at SS, and +20.1 ps after the
setup repair that follows, with the shift buffers dont_touch.

Test controls at placement
--------------------------

``test_mode`` reached the three reset synchronizers' bypass gates across the
die from its port with 0.53 ns of slew at SS in run 8, because the functional
constraints hold it by case analysis, and port buffering and electrical repair
pass by such a net. Placement now frees ``test_mode`` and ``scan_en`` for
those two steps, and each now drives its loads through a port buffer.

Hold buffers by class
---------------------

``scripts/hold_buffers.py`` follows each tree of ``hold<n>`` buffers to its
loads and classes it by the path it delays: scan link (an SI pin fed from a
flop), crossing (a data pin fed from another clock domain), port (from an
input port or to an output port), memory (a memory input) and functional.

.. code-block:: text

                      clock tree           global route
                      run 8    run 9       run 8    run 9
   scan link          3,612    3,363       3,658    3,548
   memory             3,684      604       3,697      606
   port               2,299    2,923       2,361    3,047
   crossing               1        0         643    1,332
   functional           273      566         279      776
   all                9,869    7,456      10,638    9,309

The largest class in run 8 was the memories' inputs, which need about 50 ps
of hold at every corner while the tree clocked the memories with the flops'
own leaves. The same inputs had 550 ps of setup to spare at SS (worst
``u_lane3.u_table.u_bank1.u_macro/wd_in[11]``), and the read paths from the
memories 518 ps. The clock-tree stage now feeds each memory's clock buffer from
two tree stages above the nearest leaf (``MEMORY_CLOCK_LEAD``), which clocks
the memories that much earlier: 3,684 buffers became 604, and the cells after
the tree fell from 134,740 to 131,115.

The scan links are now the largest class. The reorder by clock leaf leaves
2,899 links from one leaf to another (13,882 before it), and they carry nearly
all of the class: run 8's links within one leaf needed 3 buffers in all. The
cause is the skew between neighbouring leaves, and the next step is to order
the leaf groups of each chain piece by clock arrival, latest first, so that a
link from one leaf to the next never goes from an early leaf to a late one.
Not done in this run. The port class follows from the port budgets, whose
minimum outside delay is 0 against the register nearest the mean arrival, so
every first flop clocked later than that register needs delay. The crossing
class is the shift-mode repair above.

By stage
--------

.. code-block:: text

   synthesis       114,595 cells, 16,203.1 um2, 86 s
   floorplan       52.0% utilization in the fixed core, 8 s
   placement       121,089 cells, 50.3% by placed cells, setup +14.4 ps at SS, 860 s
   scan            16 chains, 2 lockup latches, 16 scan input buffers, 122 s
   clock tree      131,115 cells, 7,456 hold buffers, setup +20.1 ps, hold +7.4 ps, 462 s
   global route    0 overflow; setup -40.3 ps before repair, +20.2 ps after, 551 s
   shift hold      174 endpoints at SS and 264 at FF before, none after, 1,842 buffers, 470 s
   check and gate  133,034 cells, 0 overflow, setup +20.1 ps, hold +10.0 ps, 302 s
   detailed route  3,643 s, markers by pass 52992 14945 13517 1285 258 115 70 52 52 0
                   setup +30.9 ps (core) / +97.7 ps (fab), hold +0.5 ps at FF
   ECO, func       22 cells (17 hold buffers, 5 on the test control nets), 44 nets routed again;
                   three route attempts: DRT-1231 on 1 pin, then on 3, then 0 markers; hold +5.2 ps at FF
   ECO, shift      no endpoint below 0 on the extracted wires (+5.1 ps at FF), nothing added
   finish          133,056 cells, 56.9%, 85 s

The ECO now edits in one session and routes in sessions of its own
(``flow/eco_route.tcl``). A route attempt that stops at a pin without access
(DRT-1231) ends with the pins' nets listed, and the next attempt starts again
from the edited database with those nets' wires removed too, so that no call
follows a failed one in the same session. Each attempt took about 10 minutes
at 8 threads, most of it in pin access. New cells are padded by a site. The
same stage on run 8's routed database (a trial, 105 cells) routed clean on
its third attempt as well.

Whole sign-off
--------------

``make signoff NUM_THREADS=8 SIGNOFF_ARGS="--record -j 12"`` (signoff 1.6d)
on the run 9 build, after ``make release-views``:

.. code-block:: text

   SIGNOFF FAIL docdec (not signed off): 26 passed; failed: clocks, electrical; open: slack;
     not applicable: frozen, antenna, levels, faults, record
   FAIL  electrical   slew/func/SS: 163 pins over; worst
                      u_lane3.u_decoder.u_stack.g_level[5].g_path.level_path[11]_reg/SE 0.3663 ns (at most 0.32)
   OPEN  slack        removal/shift/FF: -0.007946 ns, core_rst_n to u_core_reset.stages[0]_reg/SETN;
                      2 of 6 endpoints miss, by 0.01574 ns in all
   FAIL  clocks       slew/func/TT: 71.57 ps (at most 60), ring_out_valid_reg/CLK; 8 of 22427 pins over
   PASS  rtl          7 of 7 items passed (4 of 69806 compare points rest on 20000 random cycles)
   PASS  gatesim 22 of 22, lvs 7 of 7, drc 3 of 3 (0 violations, 89,812 stock-rule markers),
         routing 7 of 7 (0 router violations, 896,567 um of wire), rebuilt 3 of 3
   power      153.81 mW at TT on the workload, 102.31 mW of it in the memories
   ir         VDD 11.5 mV (1.64%), VSS 6.3 mV (0.90%), fed along the M7 pins
   clocks     tree skew 75.2 ps, port-register skew 37.2 ps

.. code-block:: text

   mode   corner  setup / recovery   hold / removal
   func   SS      +30.9 ps           +18.2 ps
   func   TT      +193.9 ps          +12.7 ps
   func   FF      +238.4 ps          +5.2 ps
   shift  SS      +4.39 ns           +17.0 ps
   shift  TT      +4.47 ns           +2.6 ps
   shift  FF      +4.52 ns           -7.9 ps (removal, 2 endpoints, -15.7 ps in all)

The worst path of every path group in both modes at SS is in
``runs/r10_worst_paths.txt``. Functional setup is limited by the window's
head-end logic in ``core_clk`` (``u_lane3.u_decoder.u_window.follow_offset[1]``
to ``head_end[4]``, +30.9 ps). Functional hold at SS is limited by the record
queue's entry writes from ``step_bytes`` on one leaf (+18.2 ps), and
shift-mode hold and removal at SS by ``core_rst_n`` at the ``core_clk`` reset
synchronizer (+17.0 ps), the path that misses at FF.

What is left
------------

The shift-mode removal miss lies on ``core_rst_n`` to the two stages of the
``core_clk`` reset synchronizer: -7.9 ps at FF, met at SS (+17.0 ps on the
same path). The flow's shift sessions read +5.1 ps for the worst shift
hold at FF on the same wires. They load both corners, and the port budgets'
reference register is the one nearest the mean arrival at every loaded
corner, which is not the register that sign-off takes with one corner loaded.
The next step is to repair shift-mode hold and removal one corner a session.

The ``scan_en`` tree has 163 SE pins over the 0.32 ns slew limit at SS
(worst 0.366 ns at ``u_lane3.u_decoder.u_stack.g_level[5].g_path.level_path[11]_reg/SE``).
The net is a constant under both modes' case analysis, so the repair at
global route passed it by, and the ECO's functional round, which frees it,
ran ``repair_design`` with the incremental global route open: it judged the
nets on global-route wires and stopped after 5 buffers in 19 nets, while the
flow's own STA on the extracted wires reads 392 ps at FF on the worst pin.
A first attempt to run that repair after the hold repair stopped at RSZ-0074
(a global route that no longer reached a split net's pins). The next step is
to free the test controls for the repair at global route, with its slew
margin.

The scan links are the largest class of hold buffers (see above), and the
next step there is the order of leaf groups by clock arrival.

Own checks
----------

All of the project's checks in the same ``make signoff`` passed:

.. code-block:: text

   scan shift: PASS, 16 chains over 2804 cycles (6_final.odb)
   reset_xcheck: PASS, 0 failed
   SLVT share 0.3% (376 of 133,056 cells); M6 grid 20.0%, M7 grid 33.2%
   check_gds_layers: PASS, 0 layers of V7, M8, V8 and M9 hold shapes
   check_abstract: abstract matches the database (61 M7 straps a rail, every M1 to M7 shape covered)
   ir_end_fed: VDD 19.56 mV, 2.79%; VSS 19.41 mV, 2.77% at 51.49 mW of cell power (limit 3%)
   check_floorplan: PASS, outline as frozen, 52.0%, 16 chains of 1,401 to 1,402 flops

The electrical and clocks rows were added to ``signoff/pending`` after this
run, so the run failed on them instead of leaving them open; the whole
sign-off was not run again with the new rows. ``make clock-insertion`` gave
the insertion delays of the integration notes (memories 232.9 to 248.4 ps and
registers 247.8 to 323.4 ps on ``core_clk`` at SS).

The clock slew miss is new. The step at global route that splits clock nets
whose far pins see more than 55 ps at SS on placement estimates
(``flow/clock_leaves.tcl``) split 13 nets in run 8 and none in run 9, whose
stages now read the wires between two readings of the constraints. The
cause is that order: ``open_stage`` estimates the wires while the clocks are
still ideal from the first reading, and the clock nets then carry no wire
load. On run 9's clock-tree database, ``ring_out_valid_reg/CLK`` reads 9.9 ps
of slew at SS that way and 107.6 ps with the clocks propagated before the
estimate. The same order touched the clock-tree stage's hold repair, whose
clock nets had no wire load either until the estimate after it; the global
route stages time on the route's wires and are not affected. The fix is to
propagate the clocks before the estimate, and it needs a run from the clock
tree on.

Hold buffers in the routed block: 9,326 (run 8: 10,638), by class scan link
3,553, port 3,047, crossing 1,332, functional 780, memory 614. Cells at
synthesis 114,595 (run 8: 114,168), routed 133,056 (135,565); power 153.81 mW
(154.14 mW).

Run 9 by the runs table: 133,056 cells routed, setup +30.9 ps at SS
(``core_clk``) and +97.7 ps (``fab_clk``), TNS 0, worst hold -7.9 ps
(shift-mode removal at FF), 0 overflow, 0 router markers.
