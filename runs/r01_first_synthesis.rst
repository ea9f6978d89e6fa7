Run 1: first full-size synthesis
================================

Commit 7c6b0a6, ``make synth`` (Yosys with read_slang, flat, LVT at the slow
corner, ``abc`` at 1250 ps), ``STACK_DEPTH`` 16.

.. code-block:: text

   standard cells                       164903
   flops to be scan flops                25906
   macros                                   16
   standard cell area                      22065.0 um2
   with flops as SDFHx1_ASAP7_75t_L        23953.5 um2

The design came to 3.2 times the planned 52,000 cells and twice the planned
12,500 flops, and over the 156,000 cells that sign-off allows a synthesized
netlist of this level. Synthesis of the units alone gave the split per lane:

.. list-table::
   :header-rows: 1

   * - Unit (one lane)
     - Cells
     - Flops
   * - lane_window
     - 20,624
     - 1,145
   * - item_stack (16 levels)
     - 6,573
     - 1,617
   * - record_queue
     - 6,140
     - 1,466
   * - path_hash
     - 3,948
     - 137
   * - value_format
     - 2,960
     - 280
   * - lane_fifo
     - 2,342
     - 736

The window decoded every window position in full (class, 64-bit argument and
errors for positions 0 to 15, and again for positions 16 to 31 to register
their spans ahead of the advance loop), although only the selected head's
argument is ever used. The record queue held eight whole records of 192 bits
for items that only wait for their decision.

Decision: ``STACK_DEPTH`` goes to 12, the smallest that the architecture
allows, because the count is over the plan at any depth. The window keeps
registered spans for the loop but decodes only the selected head in full,
and the record queue keeps payload storage only for selected values. The
planned size is corrected in the plan from the next synthesis.
