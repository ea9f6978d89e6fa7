Run 2: synthesis after the size cuts
====================================

Commit b99f80f, ``make synth``, ``STACK_DEPTH`` 12.

.. code-block:: text

   standard cells                       114202
   flops to be scan flops                22446
   standard cell area                      16185.8 um2
   with flops as SDFHx1_ASAP7_75t_L        17822.1 um2

Two rounds on the window and one on the decoder back end took the design from
164,903 to 114,202 cells without a change of function. The bench passed
before and after each round.

.. list-table::
   :header-rows: 1

   * - Unit (one lane)
     - Run 1
     - Run 2
     - Change
   * - lane_window
     - 20,624
     - 12,409
     - one full head decoder on the selected head, logarithmic shifters,
       ages counted per threshold
   * - decoder back end
     - 18,473 (depth 12)
     - 12,702
     - one queue entry per window step with up to three records, no payload
       storage for unselected values, one shared count decrementer

The design is still 2.2 times the planned 52,000 cells, and under the 156,000
that sign-off allows a synthesized netlist of this level. The plan's size is
corrected to this count and the outline is derived from it: 17,822 um2 of
cells with scan flops plus 7,865 um2 of macros at 52% give a core of about
49,400 um2.

Not done: a further cut of the window below about 12,000 cells. The largest
remaining pieces are the byte shift of the window (about 2,600 cells), the
alignment of the next 16 bytes (about 1,700) and about 320 bits of step
registers.
