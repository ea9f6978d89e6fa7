Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each row gives the failing case, its severity, the fix now in the
plan and the interface specification, and the test or run that covers it.
Bench runs are named as in ``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 32-bit path ID with an 8-bit index and a 24-bit fingerprint matches
       a key that was never loaded with probability N/2^32, which gives about
       24 wrong records a second when keys carry data.
     - high
     - 64-bit path ID. Each entry holds the 56 bits that its bank does not
       index, so every match compares all 64 bits.
     - bench ``review``: two keys with equal low 32 bits of path ID under one
       parent, one loaded, the other sent, no record
   * - R2
     - Both banks at one index leave about 43% of random 64-path selections
       unloadable.
     - medium
     - Bank 0 indexed by path ID bits 7:0, bank 1 by bits 15:8. The host can
       move an entry to its other bank.
     - bench ``review``: 128 paths loaded, all extracted
   * - R3
     - The 7-cycle key decision counted from a head's first byte in the
       window cannot be met when a window holds many heads.
     - high
     - The bound counts from the cycle in which the head becomes the window's
       first valid head. An RTL assertion checks it, and register KEY_DELAY
       reports both figures.
     - RTL assertion in every bench run, ``FIGURE key_delay_head`` and
       ``key_delay_byte`` in bench ``review``
   * - R4
     - Null bytes of a sparse tkeep on a beat that is not the last are
       decoded as documents.
     - medium
     - tkeep is all ones except on a last beat, where it is contiguous from
       byte 0. Any other pattern drops and counts the document.
     - bench ``errors``
   * - R5
     - Elements of a selected array get no column decision.
     - high
     - Every scalar gets a decision, a map value from its key and an array
       element from its array's path ID.
     - bench ``review``: arrays of scalars, nested arrays, arrays of maps, a
       sustained array of 1,000 integers
   * - R6
     - A one-way flush lets the core read stale words after a core reset.
     - high
     - Two-way flush handshake. Each side holds its pointers at zero until it
       has seen the other side's flush done.
     - bench ``fab_reset`` and ``core_reset``
   * - R7
     - Ring writes are lost to the table clear, and a ring read hangs while
       the core is in reset.
     - high
     - Lane stops see core reset and the clear through synchronizers and
       answer busy. A write is answered done only once it is in the table.
     - bench ``core_reset``, ``ring_reset`` and ``ring``
   * - R8
     - The window advance ignores the document end, so a truncated item
       swallows the next documents.
     - high
     - The document end is a term of the advance, and every error skips to
       the document end.
     - bench ``errors``
   * - R9
     - Records of a dropped document have already left the block.
     - high
     - Every document ends with an end-of-document record, complete or
       dropped, or is cut by a lane-flushed record.
     - bench ``errors``, ``fab_reset`` and ``core_reset``
   * - R10
     - CBOR tags are counted as items, so maps close early.
     - high
     - A tag is a prefix that counts nothing and changes no phase.
     - bench ``mixes`` and ``review``
   * - R11
     - 128-bit records throttle the lanes below 64 bytes a cycle.
     - high
     - Records are a 64-bit header and the value in 8-byte units, packed
       across beats, and the merge takes two records a cycle.
     - bench ``workload``
   * - R12
     - The IR limit is judged with feeds along the whole M7 strap, which the
       chip may not provide.
     - medium
     - Full-height M5 straps share the vertical current. The project's IR
       script also computes the drop fed at the strap ends and holds it to
       3%.
     - ``scripts/ir_end_fed.py`` and ``scripts/check_share.py`` in the run 8
       sign-off (2.79% on VDD and 2.75% on VSS end-fed, M7 share 33.2%)
   * - R13
     - The planned cell count is low for the function.
     - medium
     - ``STACK_DEPTH`` is set from the first full-size synthesis, and the
       planned size is corrected in the plan if still off. The first
       synthesis gave 164,903 cells, so the depth is 12 and the plan
       carries the measured size.
     - runs 1 and 2, ``scripts/check_floorplan.py`` in CI
   * - R14
     - After a core reset, the DMA (not reset) sends the rest of an
       interrupted document, and the lane decodes it as a new document.
     - high
     - The fab side discards the rest of a document begun before a
       core-initiated flush, through its tlast beat.
     - bench ``core_reset``
   * - R15
     - A string truncated by its document end leaves a header whose count
       was sent before the lane saw the end, breaking the framing of every
       lane.
     - high
     - Strings are sent as segments of at most 16 bytes, each with its own
       header, count and last flag. The merge takes whole segments only.
     - bench ``errors``
   * - R16
     - Items that cross a window either halve the rate or push a container
       with a partial path ID.
     - high
     - A head that shares a step with the previous item's tail is taken in
       that step, and the finished hash reaches the pushed level.
     - bench ``item17`` (a run of 17-byte items at 16 bytes a cycle) and
       ``mixes`` (a 17-byte key followed by a map)
   * - R17
     - A reset cannot produce an end-of-document record for each document it
       drops, because neither side knows how many there were.
     - high
     - After each flush a lane sends one lane-flushed record, on which the
       column writer discards the lane's open documents. FLUSHES counts
       flushes.
     - bench ``fab_reset`` and ``core_reset``
   * - R18
     - A block with more than 3% of drop in its real, end-fed connection
       passes sign-off.
     - medium
     - The project's IR script fails above 3% with the feeds at the strap
       ends, and the M5 straps are sized for it before the outline is
       frozen.
     - ``scripts/ir_end_fed.py``. The M5 straps were widened to 0.6 um and
       the M7 straps to 0.64 um (run 7), which gave 2.00% at 25 mW of cell
       power but 3.02% at the 51.9 mW that sign-off measured. M7 cannot
       widen further within the 35% share, so the M5 straps went to 0.792 um
       (run 8): 2.84% against 3.11% on the same placement at 51.9 mW, and
       2.79% on the routed run 8 block
   * - R19
     - When the ring domain leaves reset in the middle of a frame, the stops
       take the frame's remaining bytes for a new frame, and a lane stop
       forwards them to ``ring_out`` as a short frame.
     - medium
     - The specification (Resets) says that bytes still arriving when the
       domain leaves reset are dropped by every stop up to the next gap in
       valid; a stop takes ``in_run`` from ``in_valid`` during reset, so
       such a run never starts a frame.
     - bench ``ring_reset``, and the gate-level simulation of the run 8
       sign-off, which passes it at every seed of random power-up values (it
       failed from seeds 2 and 3 in the run 6 sign-off)
