Runs
====

One row per run that decided something. WNS and TNS are setup figures at the
slow corner (SS, 0.63 V, 100 C) with 5% OCV, hold is the worst hold slack of
the slow and fast corners, and area is the standard-cell area. A dash marks a
figure that the stage does not give.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Cells
     - Area (um2)
     - WNS core / fab (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Record
   * - 1
     - 7c6b0a6
     - synthesis
     - 164,903
     - 22,065
     - \-
     - \-
     - \-
     - \-
     - \-
     - r01_first_synthesis.rst
   * - 2
     - b99f80f
     - synthesis
     - 114,202
     - 16,186
     - \-
     - \-
     - \-
     - \-
     - \-
     - r02_size_cuts.rst
   * - 3
     - 4047237
     - placement
     - 119,972
     - 16,962
     - 19.7 / 166.4
     - 0.0
     - -20.2 (ideal clocks)
     - 0
     - \-
     - r03_first_placement.rst
   * - 4
     - c806b17
     - scan
     - 121,920
     - 19,027
     - \-
     - \-
     - \-
     - \-
     - \-
     - r04_scan_structure.rst
   * - 5
     - 55c50c1
     - global route
     - 146,907
     - \-
     - 10.1 / 124.9
     - 0.0
     - -4.1 (FF)
     - 0
     - \-
     - r05_clock_tree_global_route.rst
   * - 6
     - b4c0e9a
     - global route
     - 146,175
     - \-
     - 10.7 / 96.1
     - 0.0
     - -6.1 (FF)
     - 0
     - \-
     - r06_current_rtl_global_route.rst
   * - 6 (routed)
     - 82bd815
     - detailed route, trial sign-off
     - 146,175
     - \-
     - -7.4 / 77.9
     - -0.007
     - -7.0 (FF)
     - 0
     - 0
     - r07_first_routed_signoff.rst
   * - 7
     - 19a94dc
     - detailed route
     - 133,420
     - \-
     - 7.0 / 108.1
     - 0.0
     - -2.1 (FF)
     - 0
     - 0
     - r08_grid_scan_order.rst
   * - 8
     - c0a786c RTL, flow of the commit that carries r09
     - detailed route, whole sign-off (no ECO)
     - 135,565
     - \-
     - 8.2 / 116.3
     - 0.0
     - -4.8 (FF)
     - 0
     - 0
     - r09_frozen_rtl_shift_hold.rst
   * - 9
     - c0a786c RTL, flow c2385c3, ECO of the commit that carries r10
     - ECO, whole sign-off
     - 133,056
     - \-
     - 30.9 / 97.7
     - 0.0
     - -7.9 (shift removal, FF)
     - 0
     - 0
     - r10_closure.rst
   * - 10
     - c0a786c RTL, flow 172c5c5
     - ECO, whole sign-off (SIGNOFF PASS)
     - 134,130
     - 20,073
     - 9.9 / 84.6
     - 0.0
     - +5.0 (FF)
     - 0
     - 0
     - r11_run10.rst
   * - 11
     - c0a786c RTL, flow 4f302d9
     - global-route check (detailed route to 0 router violations, database lost before the ECO)
     - 132,439
     - 19,961
     - 18.0 / 90.2
     - 0.0
     - +7.6 (FF)
     - 0
     - 0
     - r12_run11.rst
   * - 12
     - c0a786c RTL, flow a05d4c2
     - whole sign-off (FAIL: clock slew 68.5 ps at TT on one pin)
     - 127,775
     - 19,700
     - 16.1 / 93.7
     - 0.0
     - +5.0 (FF)
     - 0
     - 0
     - r13_run12.rst
   * - 13
     - c0a786c RTL, flow e357ca1
     - whole sign-off (SIGNOFF PASS), release 1.1
     - 127,639
     - 19,686
     - 20.8 / 78.6
     - 0.0
     - +5.3 (FF, shift)
     - 0
     - 0
     - r14_run13.rst
   * - 14
     - e88b9e0 RTL, flow e357ca1
     - whole sign-off (SIGNOFF PASS), release 1.2
     - 133,947
     - 20,540
     - 15.8 / 90.9
     - 0.0
     - +5.0 (FF)
     - 0
     - 0
     - r15_run14.rst
