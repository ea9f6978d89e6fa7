docdec interface
================

docdec decodes four streams of CBOR (definite length) or MessagePack
documents, looks up the path of every scalar value in per-lane path tables and
writes the selected values as column records onto one 256-bit AXI4-Stream
output. It also carries a 288-bit fabric bus from its west edge to its east
edge. This document gives what is seen at the ports and registers, cycle by
cycle where a test needs it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Description
   * - ``core_clk``
     - in
     -
     - 800 MHz. Decode lanes, path tables, merge and column output
   * - ``fab_clk``
     - in
     -
     - 1.0 GHz. Lane inputs, FIFO write side, pass-through
   * - ``ring_clk``
     - in
     -
     - 100 MHz. Register ring
   * - ``core_rst_n``, ``fab_rst_n``, ``ring_rst_n``
     - in
     - async
     - Resets, asserted low, one per domain
   * - ``laneN_tdata[127:0]``, ``laneN_tkeep[15:0]``, ``laneN_tlast``, ``laneN_tvalid``
     - in
     - fab
     - Lane input N (N = 0 to 3), byte 0 in ``tdata[7:0]``
   * - ``laneN_tready``
     - out
     - fab
     - Lane input N ready
   * - ``col_tdata[255:0]``, ``col_tkeep[31:0]``, ``col_tlast``, ``col_tvalid``
     - out
     - core
     - Column record output
   * - ``col_tready``
     - in
     - core
     - Column record output ready
   * - ``pass_in[287:0]``
     - in
     - fab
     - Pass-through input, data in bits 255:0, control in bits 287:256
   * - ``pass_out[287:0]``
     - out
     - fab
     - Pass-through output
   * - ``ring_in_data[7:0]``, ``ring_in_valid``
     - in
     - ring
     - Register ring input
   * - ``ring_out_data[7:0]``, ``ring_out_valid``
     - out
     - ring
     - Register ring output
   * - ``test_mode``, ``scan_en``
     - in
     - static
     - Both held at 0 in functional operation
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - shift
     - Scan chains, joined at layout. ``scan_out`` has no meaning in
       functional operation

Lane input
----------

Each lane input is an AXI4-Stream slave. A beat is taken on a rising edge of
``fab_clk`` where ``laneN_tvalid`` and ``laneN_tready`` are both high. A
document is the sequence of beats up to and including the beat with
``laneN_tlast`` high, and every document starts at byte 0 of a beat.

``laneN_tkeep`` must be all ones on every beat except the last beat of a
document, where it must be contiguous from byte 0 and not zero (0x0001 to
0xFFFF of the form 2^k - 1). A document that breaks this rule on any of its
beats is dropped and counted as an error. Its beats are still taken.

``laneN_tready`` is low while the fab domain is in reset, while a FIFO flush
is in progress (see Resets), and while the lane FIFO has no room. The FIFO
holds 128 beats and at most 16 document ends, enough for one one-item
document a core cycle at the rated clocks. ``laneN_tready`` is a register
output, so the FIFO stops a beat early, and a lane whose FIFO is drained by the
core side holds ``laneN_tready`` high. A lane held by a full record queue
takes 136 beats of a long document whose own records fill the queue before
``laneN_tready`` falls, and 134 of a long document behind a one-beat document
whose records fill it.

Documents
---------

The lane format is set by register FORMAT: CBOR (0, the reset value) or
MessagePack (1). A change takes effect at the next document that the lane
starts to decode.

A document holds exactly one top-level item. An item is a scalar (integer,
float, simple value, byte string, text string) or the head of a map or array.
A container head is one item, and each of its entries is again an item, so a
map of n pairs contributes 1 + 2n items (plus those of nested containers). A
CBOR tag (major type 6) is a prefix of the next item. It is read as one step
of the window but counts nothing and changes no key or value phase.

Supported encodings:

.. list-table::
   :header-rows: 1

   * - Kind
     - CBOR
     - MessagePack
   * - unsigned integer
     - major 0
     - positive fixint, uint 8/16/32/64
   * - signed integer
     - major 1 with argument below 2^63
     - negative fixint, int 8/16/32/64
   * - float
     - major 7, additional information 25, 26, 27
     - float 32, float 64
   * - simple value
     - major 7, additional information 0 to 24
     - nil (22), false (20), true (21)
   * - byte string
     - major 2
     - bin 8/16/32
   * - text string
     - major 3
     - fixstr, str 8/16/32
   * - array
     - major 4
     - fixarray, array 16/32
   * - map
     - major 5
     - fixmap, map 16/32
   * - tag
     - major 6
     - none

A document is dropped and counted as an error when any of the following
occurs:

* additional information 28 to 31 in CBOR (reserved, indefinite length, break)
* MessagePack 0xC1, ext 8/16/32 (0xC7 to 0xC9) and fixext (0xD4 to 0xD8)
* a string length or container count of 2^32 or more, or a CBOR negative
  integer whose argument is 2^63 or more
* a push beyond ``STACK_DEPTH`` open containers (the top-level container is
  level 1). A container stays open, and counts toward ``STACK_DEPTH``, until
  its last item has ended
* a map key that is a map or an array
* the document ends inside an item, inside a container, or after a tag with no
  item
* the document holds bytes after the end of its top-level item
* a ``laneN_tkeep`` pattern against the lane input rule

After an error the lane skips the rest of the document without decoding it,
sends the end-of-document record with the dropped flag, and increments
ERRORS. Value records of the dropped document that left before the error was
found are whole records, and a column writer discards them with the
document. Which of them are sent is not specified, so a test judges a
dropped document by its end-of-document record alone.

An empty container is never pushed, so an empty map or array one level past
``STACK_DEPTH`` is accepted. A CBOR simple value with additional information
24 is taken whatever its value.

Window and throughput
---------------------

The lane decodes from a window onto the document, 16 bytes wide, with 8 bytes
of lookahead so that a head of up to 9 bytes that starts at window position 15
decodes in one step. Let W be the document offset of the window start, H the
offset of the next head and E the end of the item that starts at H. In each
cycle in which the lane advances:

* If H is below W + 16, the item at H is taken (one item a cycle) and
  W becomes W + min(16, E - W, L - W), where L is the document length.
* Otherwise the window is inside a payload and W becomes W + min(16, H - W,
  L - W).

So a lane retires one item or 16 bytes a cycle, whichever is less. A 17-byte
item that starts at W = 0 leaves its last byte at window position 0 and the
next head at position 1, and that head is taken in the same cycle as the last
byte. The window stays on the beat grid at a document start, and the padding
after the document end is skipped.

Paths and column decisions
--------------------------

Every open container has a 64-bit path ID. The top-level item has the root
path ID, 0. A map key produces the child path ID

.. code-block:: text

   child(parent, key) = P(parent) xor G(key)
   P(x) = rotl(x, 1) xor (x >> 9)
   G(k[0..n-1]) = xor over j of rotl(S(k[j]), j mod 64)
   S(b) = xor over i in 0..7 where bit i of b is set of C[i]

where k is the whole encoded key item, head bytes included (so the same text
hashes differently in CBOR and MessagePack), rotl is a 64-bit left rotation
and the constants are

.. list-table::
   :header-rows: 1

   * - i
     - C[i]
   * - 0
     - 0xFBD4A203E4C409DB
   * - 1
     - 0x583956D7E450298D
   * - 2
     - 0x0AD405E1DC10C575
   * - 3
     - 0x01ABDE40C1812D79
   * - 4
     - 0x1512562CB02B570D
   * - 5
     - 0x4CC05C866CBA6E50
   * - 6
     - 0xD5A8F44C7AF1BC15
   * - 7
     - 0x91B632D6FF5D9D60

P and P xor identity are both invertible, S is injective, and no rotation of
S(x) equals S(y) for nonzero bytes x and y, so two keys of equal length up to
64 bytes that differ in one or two bytes never share a path ID.

A container that is a map value takes its key's child path ID. A container
that is an array element takes the path ID of its array. Each scalar gets a
column decision from a lookup:

* a map value from its key's lookup, done with the key's child path ID
* an array element from the lookup of its array's path ID
* a top-level scalar from the lookup of the root path ID

A tag between a key and its value changes nothing, and a tag before a key is
not part of the hashed key bytes. Keys themselves produce no record.

Path tables
-----------

Each lane has two banks of 256 entries. Bank 0 is indexed by path ID bits
7:0, bank 1 by bits 15:8. An entry is 64 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - valid
   * - 62:56
     - column ID. 0 is an ordinary column, since records are told apart by
       their kind
   * - 55:0
     - fingerprint: ID[63:8] in bank 0, {ID[63:16], ID[7:0]} in bank 1

A lookup matches an entry that is valid and whose fingerprint equals the
path ID's, so every match compares all 64 bits of the path ID. If both banks
match, bank 0 wins. A host loads a path into either bank and can move an
entry to the other bank when both rows are taken.

A key that lies in one window with its head has its column decision within 7
core cycles of the cycle in which its head becomes the window's first valid
head, in every stretch of cycles in which the lane is not held. A lane is
held by a ring table access, by a full record queue and while a lane-flushed
record waits for room in the queue. The decision cycle is the cycle in which
the lane registers the match result. Register KEY_DELAY reports the largest
delay seen, under this definition and from the cycle in which the head's
first byte entered the 16-byte window. The count from the first byte leaves
out the cycles in which the lane is held. KEY_DELAY takes only keys that lie
in one window with their head, and no decision that met a held cycle.

The window takes its heads one a cycle, so a head waits in the window for
the items ahead of it. Behind 15 one-byte items it waits 15 cycles, and its
decision then comes 20 cycles after its first byte entered the window. A head
waits longer when the window waits for input bytes. The window reads 24
bytes of a document, the 16 whose heads it takes and 8 that follow. It takes
a document's first 24 bytes, or all of a shorter one, once they have reached
the core side and the window has finished the previous document, unless the
lane is held. It steps only while the lane holds at least the 16 bytes of the
document that follow the 24, or the document's last byte.

Column records
--------------

Each selected scalar produces a record. A record is a 64-bit header unit
followed by ceil(count / 8) value units of 8 bytes.

.. list-table:: Header unit
   :header-rows: 1

   * - Bits
     - Field
   * - 6:0
     - column ID (0 for end-of-document and flush records)
   * - 11:8
     - kind
   * - 12
     - last: set on the last segment of a string and on every other kind
   * - 13
     - dropped: set on an end-of-document record of a dropped document
   * - 15:14
     - lane
   * - 20:16
     - count: value bytes that follow, 0 to 16
   * - 63:32
     - document sequence number
   * - 7, 31:21
     - zero

.. list-table:: Kinds
   :header-rows: 1

   * - Kind
     - Name
     - Value
   * - 1
     - unsigned
     - 64-bit integer, count 8
   * - 2
     - signed
     - 64-bit two's complement, count 8 (a CBOR negative argument n gives -1 - n)
   * - 3
     - float
     - the IEEE bits as an unsigned integer, count 2, 4 or 8 by width
   * - 4
     - simple
     - the simple value, count 1
   * - 5
     - bytes
     - one segment of a byte string
   * - 6
     - text
     - one segment of a text string
   * - 8
     - end of document
     - no value, count 0
   * - 9
     - lane flushed
     - no value, count 0

Value units are little-endian: the first value byte is in bits 7:0 of the
first value unit, and unused bytes of the last unit are zero. An integer's
byte order and width are normalized, and a float's bits are taken as an
integer of its width.

A string is sent as segments. Each cycle in which the string's payload has at
least one byte in window positions 0 to 15 sends one segment with those bytes
(1 to 16). The last segment has the last flag. An empty string sends one
segment with count 0 and the last flag. A merge only takes a segment that is
whole in its lane's queue, so a document that ends inside a string leaves no
partial segment.

Every document that the lane starts ends with one end-of-document record,
complete or dropped, after all of its value records, unless a flush of the
lane comes first. Documents are numbered
per lane from 0, and the number restarts at 0 after every flush.

After every flush of a lane (see Resets) the lane sends one lane-flushed
record before any record of a later document. Its sequence number is 0. A
column writer discards all open documents of that lane when it sees it. A
lane-flushed record waits for room in the lane's record queue, which takes one
while it holds fewer than four of its five entries. At most three records wait
for room. While three wait, a further flush does not end, and
``laneN_tready`` stays low, until the merge takes records of that lane from
the queue, as ``col`` takes beats.

Column output
-------------

``col_tdata`` carries up to four units a beat, unit i in bits 64i+63:64i.
The units of a beat are contiguous from unit 0, and ``col_tkeep`` has 8 bits
set for each. A record's units are contiguous in the stream and may continue
into the next beat. ``col_tlast`` is set on a beat whose last unit ends a
record. The block follows AXI4-Stream: once ``col_tvalid`` is high, the beat
is held until ``col_tready`` is high.

Records of one lane leave in the order in which the lane made them. The order
between lanes is free: the merge takes whole records from the four lane
queues in round-robin order, so a record waits for at most three records of
other lanes. A full record queue holds its lane, and the lane input fills and
drops ``laneN_tready``.

Register ring
-------------

The ring is a chain of stops on ``ring_clk``, entered at ``ring_in_*`` and
left at ``ring_out_*``: lane 3, lane 2, lane 1, lane 0, then the block stop.
A frame is 11 bytes on consecutive ``ring_clk`` cycles with valid high. A gap
in valid ends a frame, and a stop discards a frame shorter than 11 bytes.

.. list-table:: Frame
   :header-rows: 1

   * - Byte
     - Bits
     - Field
   * - 0
     - 2:0
     - stop: 0 to 3 for lanes, 4 for the block
   * - 0
     - 3
     - write
   * - 0
     - 4
     - response
   * - 0
     - 6:5
     - status: 0 done, 1 busy, 2 bad address
   * - 0
     - 7
     - zero
   * - 1, 2
     -
     - register address, low byte first
   * - 3 to 10
     -
     - data, low byte first

A stop passes on every byte of a frame that is a response or is for another
stop, one cycle later. The addressed stop takes the request, makes the access,
and then sends the response frame: the request with the response bit set,
the status, and for a read the data. A write is answered done only once the
value is in the register or table. A response answered busy or bad address
carries the request's data bytes. The host sends a frame only after the
response to the previous one has left ``ring_out``, so a ring carries one
frame at a time. The last byte of the response leaves ``ring_out`` within 64
``ring_clk`` cycles of the request's last byte.

.. list-table:: Lane registers (stops 0 to 3)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x000
     - FORMAT
     - RW
     - bit 0: 0 CBOR, 1 MessagePack. Reset 0. Bits 63:1 read 0 and are
       ignored on write
   * - 0x001
     - DOCS
     - RO
     - documents ended complete, 32 bits, wraps
   * - 0x002
     - ERRORS
     - RO
     - documents dropped for malformed input, 32 bits, wraps
   * - 0x003
     - FLUSHES
     - RO
     - lane-flushed records sent (1 after a core reset, whose flush is
       counted after the clear), 32 bits, wraps
   * - 0x004
     - KEY_DELAY
     - RW
     - bits 7:0 largest delay from first valid head, bits 15:8 from first
       byte in the window, each held at 255 once it reaches 255. A write
       clears both
   * - 0x100 to 0x1FF
     - BANK0
     - RW
     - path table bank 0, entry at address bits 7:0
   * - 0x200 to 0x2FF
     - BANK1
     - RW
     - path table bank 1

.. list-table:: Block registers (stop 4)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x000
     - ID
     - RO
     - bits 31:0 0x646F6364, bits 39:32 ``STACK_DEPTH``
   * - 0x001
     - STATUS
     - RO
     - bit 0: the core domain is in reset or clearing its tables
   * - 0x002
     - SCRATCH
     - RW
     - 64 bits, reset 0

Lane registers live in the core domain and are reached over a request and
acknowledge handshake with held data. Block registers live in the ring domain.
Any other address answers bad address, as does a write to a read-only
register. While the core domain is in reset or clearing, a lane stop answers
busy whatever the address. Counters and KEY_DELAY are cleared by a core
reset.

Pass-through
------------

``pass_out`` equals ``pass_in`` two ``fab_clk`` cycles earlier. The control
bits 287:256 of both stages are cleared while the fab domain is in reset, so
``pass_out[287:256]`` is zero from the first ``fab_clk`` edge of a reset until
``pass_in`` taken after the reset has passed both stages. The data bits have
no reset.

Resets
------

Each reset pin is synchronized in its own domain. A domain enters reset at its
first clock edge after its pin falls and leaves it on the third rising edge of
its clock after the pin rises. Its registers take their reset values in
between. The third rising edge is the first on which the domain takes input.
All three clocks must run during a reset.

Each lane FIFO is flushed from both sides whenever the fab or the core domain
is reset, with a two-way handshake: the side that was reset requests the
flush, the other side empties its half and acknowledges, and each side holds
its pointers at zero and neither reads nor writes until the handshake has
ended on its side. ``laneN_tready`` is low throughout. After the flush, each
lane sends one lane-flushed record.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What is seen
   * - fab
     - ``laneN_tready`` and ``pass_out[287:256]`` are low from the first
       ``fab_clk`` edge. A beat offered on the edge at which the domain
       enters reset is not taken. The lanes drop every document in their FIFOs and the
       one they are decoding, send one lane-flushed record each, and restart
       their numbering. Records already in the queues leave as usual. Path
       tables, FORMAT and counters keep their values. The host must restart
       each lane at a document's first beat. ``laneN_tready`` rises once the
       handshake ends, within 40 ``core_clk`` and 40 ``fab_clk`` cycles of the
       end of the reset, unless three lane-flushed records of the lane wait
       for room (see Column records).
   * - core
     - ``col_tvalid`` is low from the first ``core_clk`` edge and every record
       in the block is lost. A record cut by the reset is not completed, so
       the column writer takes ``core_rst_n`` as the reset of its port and
       drops a cut record. After the reset ends, both path-table banks of
       every lane are cleared (256 cycles). The FIFOs are flushed.
       ``laneN_tready`` is low from the fourth ``fab_clk`` edge after the core
       domain enters reset, and rises within 40 ``core_clk`` and 40
       ``fab_clk`` cycles of the end of the clear. The fab side then
       discards the rest of a document that it had begun to take, up to and
       including its ``tlast`` beat, so a DMA that was not reset finishes the
       document and the lane starts again at the next one. Each lane sends one
       lane-flushed record. FORMAT returns to CBOR and the counters to 0. Lane
       stops answer busy while the core domain is in reset or clearing.
   * - ring
     - A frame in the ring is lost and ``ring_out_valid`` is low. Bytes that
       are still arriving at ``ring_in_*`` when the domain leaves reset are the
       rest of a lost frame: every stop drops them up to the next gap in valid,
       and none reaches ``ring_out``. Both sides of the core handshake return
       to idle, so a lane stop answers the next frame normally. A write that was in flight may or may not have happened, and
       the host repeats it. Core registers and tables keep their values.

A lane stop sees the core reset and the table clear through synchronizers. An
access that meets either of them, or a core reset that falls during an
access, is answered busy and has no effect. A core reset whose domain enters reset
less than three ``ring_clk`` cycles before the lane stop sends its response
leaves the response as the core gave it, and a write so answered done is undone by the
reset with the tables, FORMAT and the counters. A write answered busy must be
repeated by the host once STATUS bit 0 is clear.

Requests on one resource
------------------------

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - A ring table write and a lookup of the same row
     - The table port takes one access a cycle. The ring access holds the
       lane's lookup for that cycle. A lookup sees the entry either before or
       after the write, never a mix, and a lookup that starts after the write
       was answered done sees the new entry.
   * - A ring access during core reset or the table clear
     - Answered busy, no effect.
   * - A ring reset during a core access
     - The access may or may not happen. No response is sent.
   * - Records of four lanes at the merge
     - Round robin over lanes with a whole record ready. Order between lanes is
       free, and within a lane it is kept.
   * - ``col_tready`` low
     - The beat is held. Queues fill, the lanes stop, and the lane inputs drop
       ``laneN_tready`` once their FIFOs are full.
   * - A write to KEY_DELAY and an update in the same cycle
     - The write wins.
