docdec integration notes
========================

docdec is a hard block of 286.848 x 179.280 um on the ASAP7 kit with the
metal stack cut at M7. It decodes four CBOR or MessagePack document streams
that enter on its north edge on ``fab_clk``, and writes the selected fields as
column records onto one 256-bit AXI4-Stream output at the centre of its south
edge on ``core_clk`` (800 MHz). A 288-bit fabric bus crosses it from the west
edge to the east edge through two ``fab_clk`` register stages, and an 8-bit
register ring on ``ring_clk`` enters and leaves on the east edge. Its 16 SRAM
macros are placed inside it. The function, ports and registers are specified
in the docdec interface specification, and the floorplan, clocking and grid in
the docdec plan.

Views
-----

``make`` builds every view from a clean checkout under ``build/flow/``. The
views handed off are those of release 1.2 (tag ``v1.2``), built by run 14
from the RTL of commit e88b9e0 with release 1.1's flow, which the whole
sign-off passed. Changes from release 1.1 are listed at the end of these
notes.

.. list-table::
   :header-rows: 1

   * - View
     - File under ``build/flow/``
     - Made by
   * - reduced technology LEF, M8, M9, V7 and V8 removed from the installed kit
     - ``tech/asap7_tech_m7.lef``
     - ``flow/tech/reduce_stack.py``
   * - layout of the routed block on the seven-layer stack
     - ``6_final.gds``
     - ``flow/gds.py``
   * - final netlist with scan
     - ``6_final.v``
     - ``flow/finish.tcl``
   * - parasitics at SS and FF
     - ``views/docdec_ss.spef``, ``views/docdec_ff.spef``
     - ``flow/finish.tcl``
   * - timing models at SS and FF
     - ``views/docdec_ss.lib``, ``views/docdec_ff.lib``
     - ``flow/model.tcl``
   * - abstract
     - ``views/docdec.lef``
     - ``flow/finish.tcl``
   * - constraints of the functional and shift modes
     - ``views/docdec_func.sdc``, ``views/docdec_shift.sdc``
     - ``flow/sdc_view.tcl``
   * - layer use of the final block
     - ``reports/layer_use_final.txt``
     - ``flow/tech/layer_use.py``

The GDS holds the standard cells and every wire and via of the block. The
memories ship without layout, so they appear in it as black boxes of their LEF
outline, and their layout must be merged at the chip level. No shape lies on
M8, M9, V7 or V8.

The netlist is written from the final database, with fill and tap cells left
out. It contains the 16 scan chains and their lockup latches.

Both parasitic files come from one extraction, because the kit has a single
set of extraction rules. The SS and FF files therefore hold the same
resistance and capacitance.

Each timing model is written in a session that loads only its own corner. It
models the functional mode, with each port's arcs against its own clock, and
is written from the functional constraints with their driving cell removed, so
that no arc includes the driver. The clock pins carry the tree's insertion
delay. The models also carry arcs at the reset and scan pins, which come from
the 1 ns bounds that the block puts on its own paths from those pins. They are
not port budgets, because the reset pins are asynchronous and the scan pins
have no function in this mode.

The abstract gives the outline, the signal pins, ``VDD`` and ``VSS`` on the M7
straps, and obstructions over M1 to M7 (see Pins and Power below).
``make signoff`` compares it with the routed database that it was written from
(``scripts/check_abstract.py``) and fails on any pin, strap or obstruction
that differs.

The two constraint files are written by ``flow/sdc_view.tcl`` after the
extracted wires have been read. Each port budget is set against the clock pin
of a reference register, the one whose arrival lies nearest the clock's mean,
and reading the wires first makes that register the one that sign-off takes.

The abstract and the two timing models are also committed in ``release/``
(``make release-views``), and the sign-off's rebuilt check holds the committed
files to the build. The GDS, the netlist and the parasitics are never
committed.

Every figure that rests on the memories is an estimate (see Estimates and
limits).

Pins
----

Every signal pin is a rectangle 0.024 um wide that reaches 0.084 um into the
die from its edge. Neighbouring pins are at least 0.096 um apart, centre to
centre, which is two routing tracks of M4 or M5. Positions are given from the
die's south-west corner, as x on the north and south edges and as y on the
west and east edges. The table is read from the abstract of the routed run 14
block, whose pins and straps are the same as runs 8 to 13's (the abstract is
unchanged from release 1.0's, byte for byte).

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Span (um)
     - Pins
   * - north
     - ``lane0_*`` (inputs and ``lane0_tready``)
     - M5
     - 56.736 to 70.776
     - 147
   * - north
     - ``lane1_*``
     - M5
     - 126.336 to 140.376
     - 147
   * - north
     - ``fab_rst_n``, ``fab_clk``
     - M5
     - 143.424 to 145.368
     - 2
   * - north
     - ``lane2_*``
     - M5
     - 146.496 to 160.536
     - 147
   * - north
     - ``lane3_*``
     - M5
     - 216.096 to 230.136
     - 147
   * - south
     - ``core_clk``, ``core_rst_n``
     - M5
     - 111.552 to 114.456
     - 2
   * - south
     - ``col_tdata``, ``col_tkeep``, ``col_tlast``, ``col_tvalid``, ``col_tready``
     - M5
     - 125.952 to 153.816
     - 291
   * - west
     - ``scan_in[15:0]``, ``scan_en``, ``test_mode``
     - M4
     - 9.504 to 11.160
     - 18
   * - west
     - ``pass_in[287:0]``
     - M4
     - 71.136 to 98.712
     - 288
   * - east
     - ``scan_out[15:0]``
     - M4
     - 9.696 to 11.160
     - 16
   * - east
     - ``pass_out[287:0]``
     - M4
     - 80.544 to 108.120
     - 288
   * - east
     - ``ring_in_data``, ``ring_in_valid``, ``ring_out_data``,
       ``ring_out_valid``, ``ring_clk``, ``ring_rst_n``
     - M4
     - 160.128 to 161.976
     - 20

The north edge holds 590 pins and the south edge 293, all on M5. The west edge
holds 306 pins and the east edge 324, all on M4. Each lane's pins lie over
that lane's own column, lane 0 at the west.

Power
-----

The block's supply pins are ``VDD`` and ``VSS`` on its M7 straps, which run the
full height of the die. The abstract gives each strap as one rectangle over
the height, with a pin shape 0.032 um deep at each end.

.. list-table::
   :header-rows: 1

   * - Net
     - Straps
     - Width (um)
     - Pitch (um)
     - First strap from the west edge (um)
     - Last strap from the west edge (um)
   * - ``VSS``
     - 61
     - 0.640
     - 4.608
     - 3.432
     - 279.912
   * - ``VDD``
     - 61
     - 0.640
     - 4.608
     - 4.216
     - 280.696

Strap positions are the west edges of the straps. Each ``VDD`` strap lies
0.144 um east of its ``VSS`` strap. No layer lies above M7, so the chip's grid
can reach the straps only at the block's north and south edges. The chip's M7
straps must meet the block's straps there at the same pitch, offset and width,
and the chip feeds each strap at its north and south ends.

The static IR drop from the block's own M7 pins to its cells is given below
for both ways of feeding the straps. Sign-off feeds the pins along their whole
length. ``scripts/ir_end_fed.py`` feeds them only at the straps' ends, which is
how the chip connects. The figures are run 14's, at TT (0.70 V) on the
workload.

.. list-table::
   :header-rows: 1

   * - Feed
     - ``VDD``
     - ``VSS``
   * - fed along the M7 pins (sign-off)
     - 1.34% (9.4 mV)
     - 1.17% (8.2 mV)
   * - fed only at the M7 straps' north and south ends (``scripts/ir_end_fed.py``)
     - 2.78% (19.46 mV)
     - 2.76% (19.30 mV)

The chip's own drop from its supply to the block's pins adds to the block's
figure. The specification's limit of 3% per rail applies to that sum, so the
chip must hold its share to 3% less the block's end-fed figure. The end-fed
figure takes the standard-cell power that sign-off measures on the workload
and the specification's stated power for each macro.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Edge
     - Pin at (um)
     - Domain
   * - ``core_clk``
     - 800 MHz
     - south
     - x = 111.552
     - decode lanes, path tables, merge, column output
   * - ``fab_clk``
     - 1.0 GHz
     - north
     - x = 145.344
     - lane inputs, FIFO write side, pass-through
   * - ``ring_clk``
     - 100 MHz
     - east
     - y = 161.952
     - register ring

The three clocks are asynchronous to each other, and the chip need not relate
them. Each clock has its own tree from its pin. The memories are clocked two
tree stages ahead of the registers (``MEMORY_CLOCK_LEAD`` in
``flow/cts.tcl``), because their inputs need more hold than the registers'
and have setup to spare, so the memory clock pins show a lower insertion delay
than the registers. ``ring_clk`` clocks no memory.

The insertion delays below run from the clock pin to the register and memory
clock pins. They come from ``scripts/clock_insertion.tcl``
(``make clock-insertion``) on the final run 14 database with the extracted
wires and without derates, so that they add to the chip's tree as plain delays. The
skew is the spread over every sink of the clock.

.. list-table:: Insertion delay (ps)
   :header-rows: 1

   * - Clock
     - Corner
     - Registers min
     - Registers mean
     - Registers max
     - Memories min
     - Memories mean
     - Memories max
     - Skew
   * - ``core_clk``
     - SS
     - 242.0
     - 290.4
     - 320.4
     - 229.6
     - 241.0
     - 253.1
     - 90.8
   * - ``core_clk``
     - FF
     - 156.5
     - 190.8
     - 218.6
     - 154.9
     - 165.0
     - 175.6
     - 63.7
   * - ``fab_clk``
     - SS
     - 265.7
     - 304.7
     - 378.7
     - 233.1
     - 248.8
     - 259.7
     - 145.6
   * - ``fab_clk``
     - FF
     - 168.6
     - 195.6
     - 261.5
     - 151.8
     - 163.4
     - 172.7
     - 109.8
   * - ``ring_clk``
     - SS
     - 288.6
     - 313.2
     - 333.2
     - \-
     - \-
     - \-
     - 44.6
   * - ``ring_clk``
     - FF
     - 190.4
     - 213.7
     - 235.0
     - \-
     - \-
     - \-
     - 44.6

The latest ``fab_clk`` registers (357 to 379 ps at SS) are the first stages
of the flush-acknowledge synchronizers of lanes 0, 1 and 3. They stand beside
their ``core_clk`` source, about 80 um from the other ``fab_clk`` registers.
The next latest is at 334 ps.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Budget outside the block, in and out
   * - lane inputs and ``laneN_tready``
     - north
     - ``fab_clk``
     - 450 ps
   * - column output and ``col_tready``
     - south
     - ``core_clk``
     - 500 ps
   * - ``pass_in``, ``pass_out``
     - west, east
     - ``fab_clk``
     - 500 ps
   * - register ring
     - east
     - ``ring_clk``
     - 4 ns

The budget is the largest delay that the chip may take outside the block. The
block meets hold with no delay outside, so the chip has no minimum to keep.
Budgets count from the clock arrival at the reference register of each clock,
whose arrival lies nearest the block's mean insertion delay and which is named
in the hand-off constraints. The chip's register on the other side of each port must therefore be clocked at
the block's mean insertion delay. Every port with a budget has a buffer beside
it, and the block was timed with a ``BUFx2_ASAP7_75t_L`` driving each input and
5 fF on each output.

Key decision latency
--------------------

A key's column decision comes 5 core cycles after its head becomes the
window's first valid head, which KEY_DELAY bits 7:0 report. The requirements
bound it at 7 core cycles from the head's first byte entering the window, and
by that measure, which KEY_DELAY bits 15:8 report without the cycles in which
the lane is held, the block misses the bound. The window takes its heads one a
cycle, so a head waits behind the items ahead of it, up to 15 one-byte items,
and its decision then comes 20 cycles after its first byte entered the window
(the testbench's limits run reads KEY_DELAY 0x1405 there). The keyed documents
of the review run read 14 at most. A head waits longer while the window waits
for input bytes.

Resets
------

``core_rst_n``, ``fab_rst_n`` and ``ring_rst_n`` are asserted low and are
asynchronous. Each is synchronized in its own domain and may be asserted
alone, at any time and for any length. A domain enters reset at its first
clock edge after its pin falls and leaves it on the third rising edge of its
clock after the pin rises, and the third rising edge is the first on which
it takes input. All three clocks must run while any reset is
asserted, because a fab or core reset is completed by a handshake between the
two domains. No port accepts a transfer while the logic behind it is in reset.
The chip need not time the reset pins, since the block bounds its own path
from each pin to its synchronizer.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Data in flight
     - Kept
   * - ``fab_rst_n``
     - Every document in the lane FIFOs and the one each lane is decoding are
       dropped, and each lane sends one lane-flushed record. The host must
       restart each lane at a document's first beat.
     - path tables, FORMAT, counters, records already queued
   * - ``core_rst_n``
     - Every record in the block is lost, the FIFOs are flushed, and both
       path-table banks of every lane are cleared (256 cycles) after the
       reset. A record cut on ``col`` by the reset is not completed, so the
       column writer takes ``core_rst_n`` as the reset of its port and drops
       a cut record. The fab side discards the rest of a document that it had begun,
       up to its ``tlast`` beat. Each lane sends one lane-flushed record.
       FORMAT returns to CBOR and the counters to 0.
     - block registers, pass-through
   * - ``ring_rst_n``
     - A frame in the ring is lost. Bytes still arriving at ``ring_in_*`` when
       the domain leaves reset are the rest of that frame, and every stop
       drops them up to the next gap in ``ring_in_valid``. A write in flight
       may or may not have happened, and no response is sent.
     - path tables and core registers

``laneN_tready`` stays low from the first ``fab_clk`` edge of a fab reset, and
from the fourth ``fab_clk`` edge of a core reset until the table clear has
ended. A lane-flushed record waits for room in its lane's record queue. While
three wait, a further flush keeps ``laneN_tready`` low until the merge takes
records of that lane from the queue, as ``col`` takes beats. The column writer
must discard a lane's open documents when it sees that lane's lane-flushed
record. The cycle-level behaviour is specified in the docdec interface
specification (Resets).

Scan
----

The block has 16 scan chains, from ``scan_in[k]`` on the west edge to
``scan_out[k]`` on the east edge. A chain that passes from one clock domain to
the next has a lockup latch at that point. The chains are rebuilt on every run
and listed by the clock tree stage in ``reports/scan_chains_cts.txt``, with
each element's position, domain and kind. Their lengths and polarity must be
taken from the list of the run that the views come from. On run 14 they were:

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
     - Lockup latches
     - Domains, in shift order
     - ``scan_out`` against ``scan_in``
   * - 0 to 10
     - 1,450 each
     - 0
     - ``core_clk``
     - not inverted
   * - 11 and 12
     - 1,449 each
     - 0
     - ``core_clk``
     - inverted
   * - 13
     - 1,449
     - 1
     - ``core_clk``, then ``fab_clk``
     - inverted
   * - 14
     - 1,449
     - 0
     - ``fab_clk``
     - inverted
   * - 15
     - 1,449
     - 1
     - ``fab_clk``, then ``ring_clk``
     - inverted

Run 14 has 23,195 scan flops and 2 lockup latches in all.

In test, ``test_mode`` is held high throughout. It makes each synchronized
reset follow its own pin and has no other effect. ``scan_en`` is high to
shift, which selects every flop's scan input and opens every clock gate. The
tester drives all three clock pins from one 100 MHz clock and drives the reset
pins, which the shift simulation holds high. The shift-mode constraints give
every data, scan and reset port 4 ns of the 10 ns period outside the block, in
and out.

ASAP7's scan flop has only an inverted output, so each flop inverts the bit
that it passes on. A bit driven on ``scan_in[k]`` appears on ``scan_out[k]``
after as many shift cycles as the chain has flops, inverted when that count is
odd. The lockup latches add no cycle and do not invert. The project's shift
simulation (``scripts/scan_shift/run_scan_shift.py``) drives every chain with
a pseudo-random pattern from the falling edge of the tester clock, samples
``scan_out`` on the falling edge, and expects exactly this delay and polarity
on every chain of the routed netlist.

Register ring
-------------

The chip's ring master must follow the access rules of the docdec interface
specification (Register ring). In short:

* A frame is 11 bytes on consecutive ``ring_clk`` cycles with
  ``ring_in_valid`` high. A gap in valid ends a frame, and a shorter frame is
  discarded.
* The master sends a frame only after the response to the previous one has
  left ``ring_out``, so that the ring carries one frame at a time. The last
  byte of a response leaves within 64 ``ring_clk`` cycles of the request's
  last byte.
* A request answered busy has had no effect. The master repeats it once
  STATUS bit 0 of the block stop (stop 4, address 0x001) is clear.
* An unknown address, or a write to a read-only register, is answered bad
  address. While the core domain is in reset or clearing, every lane address
  is answered busy.
* A core reset whose domain enters reset less than three ``ring_clk`` cycles
  before a lane stop sends its response leaves that response as the core gave
  it. A write so answered done has been undone by the reset.
* After a core reset the path tables are empty, FORMAT is CBOR and the
  counters are 0, so the master must load the tables and formats again.
* After a ring reset in mid-frame, the master repeats a write whose response
  it has not seen.

Estimates and limits
--------------------

The memories have a typical Liberty view only, and the constraints derate
their delays by 10% each way at every corner. Every timing figure that rests
on them is therefore an estimate. This covers every arc of the timing models
that passes through a memory and every slack of a path to or from one.

The abstract's obstructions cover the whole die on every layer from M1 to M7,
the M7 straps included. The chip therefore routes nothing over the block, and
a signal that must cross the slice uses the pass-through bus.

The shift-mode constraints time the shift only, with ``scan_en`` high.
Capture cycles (``scan_en`` low with ``test_mode`` high) have no constraints
of their own. Their data paths are the functional ones, which the functional
mode times at the functional clock rates.

Changes from release 1.1
------------------------

Release 1.2 mends four faults of release 1.1's RTL and is laid out again from
synthesis on the same outline, pins, macro places and power grid. Its
abstract is the same file as release 1.1's, byte for byte, so the chip's
floorplan and routing need no change. The following differ:

* A lane takes one one-item document a core cycle, and its FIFO holds 16
  document ends (8 before).
* KEY_DELAY bits 15:8 count the cycles exactly up to 255, where a wait of 15
  cycles in the window read 255 before.
* Every flush gives its own lane-flushed record, and FLUSHES counts each
  (see Resets).
* A core reset near the end of a ring access no longer turns a lane stop's
  bad-address answer into done.
* The timing models (``release/docdec_ss.lib``, ``release/docdec_ff.lib``),
  the GDS, netlist and parasitics are new, and the chip's timing must read
  the new models. The insertion delays under Clocks changed, ``fab_clk``'s
  registers most (mean 304.7 ps at SS against 289.3 ps, skew 145.6 ps
  against 99.1 ps).
* The scan chains hold 23,195 flops (22,419 before) in chains of 1,449 to
  1,450. Test patterns must be generated from the chain list of release
  1.2's build.
