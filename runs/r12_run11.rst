Run 11: hold buffers by class at the clock tree and global route
================================================================

Release 1.0 (run 10) carries 9,352 hold buffers on its final database. Run 11
takes the frozen RTL (commit c0a786c) from synthesis with the flow of commits
5289ab0 to 4f302d9, in ``build/flow`` at 8 threads, to the global-route check,
and attacks the three largest classes at their causes: scan links, port
paths and shift-mode crossings. Synthesis, floorplan, placement and scan came
out as run 10's (121,089 cells after placement, setup +14.4 ps at SS, 16
chains). The same stages of the run 10 flow, rebuilt this session in a
folder of their own, gave 7,455 hold buffers at the clock tree, the reference
for the first table.

Every count below comes from ``scripts/hold_buffers.py`` on the database
named.

.. code-block:: text

   database                          all    scan link  crossing  port   memory  functional
   run 10 flow, 5_cts.odb            7,455  3,362      0         2,923  604     566
   run 11, 5_cts.odb                 5,942  1,913      0         2,851  612     566
   run 11, 5_grt_shift_fast.odb      7,482  2,047      1,077     2,950  623     785
   run 11, 5_grt.odb                 7,503  2,047      1,077     2,970  623     786
   run 10, 6_final.odb (release 1.0) 9,352  3,565      1,316     3,051  618     802

The global-route check of run 11 ended with 132,439 cells (run 10: 134,094),
no overflow, setup +18.0 ps at SS and hold +7.6 ps at FF.

Scan links
----------

The clock-tree stage now puts the groups of each chain piece in order of
falling clock arrival at FF (``flow/scan_order.tcl``), which took the links
into a later leaf from 2,374 to 41:

.. code-block:: text

   scan links before ordering: 13882 links between leaves, 2374 of them into a leaf clocked more than 3 ps later, 37811 um of links
   scan links after ordering: 2905 links between leaves, 41 of them into a leaf clocked more than 3 ps later, 82277 um of links

The scan-link class fell only from 3,362 to 1,913. A probe of every link on
run 11's clock-tree database, by the difference of clock arrival at FF
between its two flops, showed why: of the 2,332 links between leaves of equal
arrival (within 2.5 ps), 1,326 took a hold buffer. Such a link has no skew to
cover, but the two leaves share only the top of the tree, and the OCV
derates (5% early and late) on the rest of the two clock paths take about
13 ps at FF, against the flop's 26 ps from clock to QN less the clock
uncertainty (10 ps), the SI hold time (5 ps) and the flow's 10 ps margin. So
a link costs a buffer wherever two leaves meet, and the count follows the
number of leaf changes, 2,905, not their direction. Run 12 answers this
(below and ``runs/r13_run12.rst``).

Crossings
---------

Shift mode times the three clocks as one. The tree builder gave ``fab_clk``
a mean register arrival 40 ps below the other two at FF and 70 ps at SS, so
every shift-mode path from a ``fab_clk`` register into the other domains was
launched early. The clock-tree stage now delays the root of a clock whose
mean arrival lies more than 5 ps below the latest one, with tree buffers in
series (``flow/clock_balance.tcl``):

.. code-block:: text

   round 0: fab_clk mean slow 274.9 ps, fast 169.0 ps, 40.5 ps below core_clk at fast
   round 2: fab_clk mean slow 335.1 ps, fast 207.2 ps, 2.4 ps below core_clk at fast
   fab_clk: 4 buffers in series at the root

The crossing class fell from 1,316 to 1,077. A probe of the shift-mode paths
at FF before their repair (``5_grt_func.odb``, the shift constraints with the
shift-mode libraries) found 253 endpoints between the domains under the
10 ps margin (core to fab 17, fab to core 80, core to ring 63, ring to core
93). With the means balanced, the rest is the OCV derates on two clock paths
that share nothing but the tester's clock, for example:

.. code-block:: text

   Startpoint: u_lane0.u_fifo.read_gray[5]_reg (core_clk)
   Endpoint: u_lane0.u_fifo.u_write.u_core_sync.stage_first[11]_reg (fab_clk)
     207.8   launch clock at the register (early)
     243.0   data arrival time
     238.8   capture clock at the register (late)
      10.0   clock uncertainty
       0.0   clock reconvergence pessimism
       5.0   library hold time
     -10.8   slack (VIOLATED)

No exception can take these paths: the capture cycle of a scan test clocks
all three domains from the tester, and sign-off checks them.

Ports
-----

Port budgets count from the register nearest the mean clock arrival, with a
minimum outside delay of 0. A probe of a lane input on the run 10 flow's
clock-tree database:

.. code-block:: text

   Startpoint: lane1_tdata[5] (input port clocked by fab_clk)
   Endpoint: u_lane1.u_fifo.store_write_data[5]_reg
     156.2   reference register u_pass.stage_west[115]_reg (early)
     226.0   data arrival time, through 5 hold buffers (BUFx2)
     188.0   capture clock at the register (late)
     202.6   data required time
      23.3   slack (MET)

The capture register lies 10 ps after the mean, and the derates add 17 ps,
so a path needs about 29 ps of data delay with the flow's margin, three to
five BUFx2 (11 ps each at FF). Of the 1,509 port registers, 881 are
``fab_clk`` registers that capture the lane and pass-through inputs.

Three ways of clocking the capture registers ahead of the mean were tried on
the clock-tree database, and none went into the flow:

.. code-block:: text

   attempt                                             fab_clk capture registers from the mean, FF (SS)
   before                                              -20.2 / +5.0 / +19.4 ps
   taps from upper tree nets, one pass, lead 15 ps     -30.5 / -0.2 / +31.9 ps
   the same, measured and moved in 3 rounds, lead 25   -61.8 / +0.7 / +55.6 ps (-84.4 / +37.6 SS)
   taps beside the tree buffer, moves that halve       -51.0 / -15.6 / +22.5 ps (-94.0 / +42.7 SS)
   the error

A tap fed from a net above a leaf loads that net and moves every register
below it, and one level of the tree is 15 to 30 ps at FF, so the taps
swung between levels, and the spread left the port-register window that
sign-off holds (5% of the period, 50 ps for ``fab_clk``).

A tree of its own for each unit's capture registers (kept on the branch
``port-trees``) did reach the lead at FF (-22.5 / -13.1 / -1.7 ps), but
gave two new faults. With the trees' roots on the clock port, the tree
builder took them for sinks of the clock's own tree and delayed that tree to
balance them, and at the clock-tree stage of that run the hold buffers rose
to 8,535 (port 2,281, memory 2,223, functional 2,047): a capture register
clocked early moves the hold requirement onto the paths that it launches,
here the store data into the FIFO memories and the lane logic. With the
roots cut while the trees were built, the port trees' delay chains (8 to 9
buffers) scale differently from the wire-heavy trees between the corners,
and after the root balance at FF ``fab_clk`` stood 56 ps after ``core_clk``
at SS. The port class is taken instead by the hold cell (run 12).

Hold cell
---------

The platform bars every ``*xp*`` cell to ease congestion, which leaves BUFx2
as the buffer of most delay (11 to 13 ps at FF), while the kit's HB4xp67
gives 29 to 31 ps in 1.4 times the area. With HB1xp67 to HB4xp67 freed for
hold repair alone, the same clock-tree stage as run 11's inserted 3,312
buffers for the same 3,013 endpoints, all HB4xp67:

.. code-block:: text

   [INFO RSZ-0046] Found 3013 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3312 hold buffers.

   database                          all    scan link  crossing  port   memory  functional
   run 11, 5_cts.odb                 5,942  1,913      0         2,851  612     566
   HB cells, 5_cts.odb               3,312  1,606      0         1,017  297     392

The cells after the tree fell from 132,192 to 128,156 and setup stayed at
+20.2 ps at SS. The scan-link class hardly moved, because each link needs
one buffer of any kind.

Global-route check
------------------

The first run of the global-route check stopped inside FastRoute:

.. code-block:: text

   [ERROR GRT-0183] Net net21802: heap underflow during 3D maze routing.
   incremental route: GRT-0183; routed again as a whole
   [INFO GRT-0102] Start extra iteration 3/50
   [ERROR GRT-0171] Invalid index for position (104, 306).

``net21802`` is a hold buffer's two-pin net at the north band (59.3,
174.4 um), and (104, 306) is its global-route cell. A second whole route in
the same session, with the layer adjustment 0.05 lower, stopped at the same
place, while a whole route of the saved placement in a new session passed
(1,182,881 um of wire, no overflow). The stage now saves the repaired
placement and exits with status 3 when the incremental route stops, and the
``Makefile`` routes it as a whole in a new session (``GRT_CHECK_RESUME``).

Shift-mode hold at global route reads the shift-mode copies of the
sequential libraries now (``SHIFT_SLOW_LIBS``, ``SHIFT_FAST_LIBS``), so that
its port budgets' reference is sign-off's:

.. code-block:: text

   shift hold slow: worst -95.6 ps, 144 endpoints below 0    cells added: 361   (run 10: 656)
   shift hold fast: worst -23.4 ps, 222 endpoints below 0    cells added: 1148  (run 10: 1,168)

Detailed routing
----------------

Run 11 went on to detailed routing at 6 threads in a build folder of its
own, beside run 12, and routed to 0 violations (``Number of violations = 0``,
0 antenna violations). Its routed database was lost when that build was
stopped ahead of the ECO before the route stage had finished writing, so no
routed timing of run 11 was read. Run 12 follows.
