docdec plan
===========

docdec is one slice of a database offload chip. Four lanes decode CBOR
(definite length) or MessagePack documents, one item or 16 bytes per core
cycle each, look up every scalar's path in two per-lane path-table banks and
write the selected values as column records onto one 256-bit AXI4-Stream
output. A 288-bit fabric bus crosses the block from west to east through two
register stages. The block is built flat, as one level named ``docdec``, on
the ASAP7 kit with the metal stack cut at M7. The ports, registers, record
format and reset behaviour are specified in the docdec interface document.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Logic
   * - ``core_clk``
     - 1.25 ns
     - 35 ps
     - 10 ps
     - window, decode, stack, hash, tables, records, merge, column output,
       FIFO read side, lane registers
   * - ``fab_clk``
     - 1.0 ns
     - 30 ps
     - 10 ps
     - lane input registers, FIFO write side, pass-through
   * - ``ring_clk``
     - 10 ns
     - 300 ps
     - 10 ps
     - ring stops, block registers

The three clocks are asynchronous to each other. Setup is met at the slow
corner (SS, 0.63 V, 100 C) and hold at the slow and fast corners, with 5%
on-chip variation on cells and nets and 10% on the two SRAM macros, which
have a typical view only.

Each clock has its own tree from its pin, and the memory clock pins join it.
A memory's clock pin is fed from two tree stages above the nearest register
leaf (``MEMORY_CLOCK_LEAD``), so the memories are clocked ahead of the
registers. Their inputs need about 50 ps of hold and have setup to spare, and
on run 8, with the memories on the registers' latency, their paths took 3,684
of the 9,869 hold buffers.

The ``shift`` mode drives all three clock ports from one 100 MHz tester
clock with ``scan_en`` and ``test_mode`` at 1. The design has full scan in
16 chains, balanced to within one flop, ordered by domain, with a lockup latch
wherever a chain passes from one clock to another. Clock gates are the kit's
ICG cells behind the ``clock_gate`` wrapper, with ``scan_en`` on the test
enable.

Resets
------

Each domain has its own reset pin and synchronizer (``reset_sync``). The
synchronizer asserts asynchronously and releases on the third clock edge
after the pin rises. Every other register has a synchronous reset from that
output, or none, because ASAP7's scan flops have no asynchronous reset. With
``test_mode`` at 1 the synchronizer output follows its pin.

A fab or core reset flushes every lane FIFO from both sides with a two-way
handshake, and each lane then sends one lane-flushed record. A core reset
also clears both path-table banks of every lane (256 cycles) before the lane
inputs are ready again. The lane ring stops see the core reset and the table
clear through synchronizers and answer busy until both have ended.

Clock-domain crossings
----------------------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signal
     - Scheme
   * - fab
     - core
     - FIFO write pointer (8-bit Gray)
     - two-flop synchronizer
   * - core
     - fab
     - FIFO read pointer (8-bit Gray)
     - two-flop synchronizer
   * - fab
     - core
     - document-end sideband pointer (Gray) and entries
     - synchronizer, entries qualified by it
   * - fab, core
     - core, fab
     - flush request and acknowledge levels
     - two-flop synchronizer
   * - fab
     - core
     - FIFO words in the regfile macro
     - qualified by the write pointer
   * - ring
     - core
     - ring access request, held address and data
     - synchronizer, data qualified
   * - core
     - ring
     - access acknowledge, held read data and status
     - synchronizer, data qualified
   * - core
     - ring
     - core busy (reset or table clear)
     - two-flop synchronizer
   * - pins
     - each domain
     - ``core_rst_n``, ``fab_rst_n``, ``ring_rst_n``
     - reset synchronizer

Every crossing path is bounded by ``set_max_delay -ignore_clock_latency`` of
at most 1.0 ns (one ``fab_clk`` period) with its hold check removed.

Data flow of one lane
---------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``lane_fifo``
     - fab, core
     - input register, tkeep check, two ``fakeregfile_128x64`` (128 x 128
       bits), Gray pointers, document-end sideband of 16 entries, two-way flush
   * - ``lane_window``
     - core
     - 48-byte stream buffer, 24-byte window, 16 head decoders, single-cycle
       advance
   * - ``item_stack``
     - core
     - nesting stack of ``STACK_DEPTH`` levels in flops, single-cycle item step
   * - ``path_hash``
     - core
     - incremental child path ID of a key, in window coordinates
   * - ``path_table``
     - core
     - two ``fakeram_256x64`` banks, fingerprint compare, bank select, clear
   * - ``value_format``
     - core
     - integer and float normalization, string segments, end-of-document and
       lane-flushed records
   * - ``record_queue``
     - core
     - records into the merge
   * - ``lane_registers``, ``ring_stop``
     - core, ring
     - lane registers and the ring stop

Throughput and latency
----------------------

A lane takes one item or 16 bytes a core cycle, whichever is less, so four
lanes take 64 bytes a cycle on items of 16 bytes or more (51.2 GB/s at
800 MHz). The lane input runs at 16 bytes a ``fab_clk`` cycle (16 GB/s a lane
against the 12.8 GB/s that a lane decodes), so the FIFO fills and the lane
input follows the decode rate. The column output carries 32 bytes a cycle.
A selected 64-bit integer costs two units (16 bytes) and a 15-byte string
three, so the output limits the selection, not the lanes, while the selected
records fit in 32 bytes a cycle.

The window advance and the item step are single-cycle loops and are kept in
one cycle each. The key decision path from the cycle in which a key's head is
taken is: item step and hash of the window's key bytes, child path ID
registered, table read (address into both macros), fingerprint compare and
bank select registered, decision taken. It takes 5 cycles against the bound
of 7. An RTL assertion checks the bound, and KEY_DELAY reports the largest
delay seen.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Budget outside
     - Left inside
   * - lane inputs and ``laneN_tready``
     - north
     - 450 ps
     - 550 ps of the 1.0 ns ``fab_clk`` period, to an input register beside
       the pins
   * - column output and ``col_tready``
     - south
     - 500 ps
     - 750 ps of the 1.25 ns ``core_clk`` period, from output registers under
       the pins
   * - pass-through
     - west, east
     - 500 ps in and out
     - 500 ps to the first stage at the west edge and from the second at the
       east edge
   * - register ring
     - east
     - 4 ns
     - 6 ns of the 10 ns ``ring_clk`` period

The two pass-through stages sit in placement regions at the west and east
edges at mid-height, so the full 1.0 ns between them covers about 280 um of
wire, mainly on M6, and neither stage lands among the lane macros.

Size
----

The planned 52,000 cells did not hold. The first full-size synthesis gave
164,903 cells at ``STACK_DEPTH`` 16, so the depth is set to 12, the smallest
that the architecture allows, and the window and record queue were cut down
without changing their function. The planned size is corrected to the
synthesized count below, about 2.2 times the first plan. The per-unit counts
come from synthesis of each unit alone, which maps a little larger than the
flat netlist.

.. list-table::
   :header-rows: 1

   * - Unit (one lane unless marked)
     - Cells
     - Flops
   * - ``lane_window`` with ``head_decode``
     - 12,409
     - 1,106
   * - decoder back end (stack of 12 levels, hash, queue, records)
     - 12,702
     - 2,879
   * - ``lane_fifo``
     - 2,342
     - 736
   * - ``path_table``, ``lane_registers``, ``ring_stop``
     - 2,407
     - about 500
   * - ``merge`` (block)
     - 6,748
     - 1,053
   * - whole block, flat synthesis
     - 114,595
     - 22,419

The window and the back end hold most of the cells: a 48-byte stream buffer
with a byte-granular shift, the head decode and the advance loop, and a
record queue that keeps the window bytes of each step until its decision
returns. The stack holds about 100 bits a level, so each level of
``STACK_DEPTH`` costs about 1,100 cells over four lanes.

.. list-table::
   :header-rows: 1

   * - Part
     - Area
   * - ``fakeregfile_128x64``, 8 of 8.36 x 33.6 um
     - 2,247 um2
   * - ``fakeram_256x64``, 8 of 16.72 x 42.0 um
     - 5,618 um2
   * - standard cells, flops counted as ``SDFHx1``
     - 17,837 um2
   * - core at 52% utilization
     - 49,431 um2, 282.528 x 174.960 um

Utilization is the standard-cell area of the synthesized netlist with its
flops counted as scan flops, plus the macro area, over the core area. The
outline was derived from the synthesized netlist at 52% and 1.6:1 and fixed
at RTL freeze. The flow's settings now hold it as a die of 286.848 x 179.280 um
with the core at 2.16 um from each edge (``DIE_AREA``, ``CORE_AREA``). The
floorplan script measures the utilization against that core and stops if the
cells and macros would exceed the placement density.

Floorplan
---------

The core is divided into four lane columns of equal width, lane 0 at the
west. Each column holds, from north to south: the input registers and FIFO
write logic under the lane's pins, the two FIFO macros mirrored (R0 and MY)
with their pin edges facing a shared channel of about 10 um, the lane logic
band of about 45 um, the two path-table macros mirrored with their pins
facing a channel of about 12 um that holds the compare and bank select, and a
strip along the south edge for the record queues and the merge, whose output
registers sit under the column output pins at the centre of the south edge.
Macro channels get soft placement blockages at their mouths, and each macro
input has room for about five hold buffers.

Lane inputs (588 pins) are on M5 along the north edge over each lane's own
column. ``pass_in`` is on the west edge and ``pass_out`` on the east edge, at
mid-height beside the two pass-through stages. The ring and ``ring_clk`` are
on the east edge, ``core_clk`` and the column output on the south edge,
``fab_clk`` on the north edge, each reset beside its clock, and the scan ports
west and east.

Power grid
----------

Rails are M1 and M2 follow-pins. Full-height M5 straps cross every macro to
reach its M4 supply pins and share the vertical current with M7, and M6
straps join them. The block's power pins are the M7 straps over the full
height. The grid takes at most 35% of the M6 tracks and 35% of the M7 tracks,
so that the lane and pass-through buses keep the rest.

Static IR drop is at most 3% on each rail at the workload's power, with
3 mW added for each ``fakeram_256x64`` and 2.5 mW for each
``fakeregfile_128x64``. Sign-off feeds the M7 pins over their length. With
no layer above M7 the chip grid may reach the straps only at their north and
south ends, so the project's IR script also computes the drop with the feeds
at the strap ends and holds it to the same 3% limit. The M5 straps, which
have no track cap, are sized for that case before the outline is frozen.

Each pitch holds one VDD and one VSS strap.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Spacing (um)
     - Pitch (um)
     - Tracks taken
   * - M5
     - vertical
     - 0.792
     - 0.072
     - 5.400
     - 33.6%
   * - M6
     - horizontal
     - 0.288
     - 0.096
     - 4.320
     - 20.0%
   * - M7
     - vertical
     - 0.640
     - 0.144
     - 4.608
     - 33.2%

Almost all of the end-fed drop lies along the vertical straps, since the
memories draw two thirds of the current and the feed is up to 90 um away. On
the run 6 placement at 25 mW of cell power, the first grid (M5 at 0.120 um,
M7 at 0.544 um) gave 3.15% end-fed, and M5 at 0.600 um with M7 at 0.640 um
gave 1.98%. At the 51.9 mW of cell power that sign-off later measured on the
workload, M5 at 0.600 um gave 3.11% and M5 at 0.792 um gave 2.84% on one
placement (run 8). A wider M7 strap is capped by the 35% share (0.672 um took
35.9%), and M5 carries little signal wiring (8% of its tracks at global
route), so M5 takes the added width.

Technology
----------

A Python set-up script writes the reduced technology LEF from the installed
kit at build time by removing M8, M9, V7 and V8 and every via and rule that
uses them. Signals route on M2 to M7. A script checks that the GDS has no
shape on M8, M9, V7 or V8, and a layer-use report gives the wire length and
track use of each layer.
