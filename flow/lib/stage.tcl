source flow/lib/corners.tcl

# database, corners, wires and constraints of a stage after the clock tree
# The port budgets take the register nearest the mean clock arrival as their
# reference when the constraints are read, so the wires must come first: read
# before them, the reference missed sign-off's by up to 140 ps (run 8). A
# first reading with ideal clocks names the clock nets for the estimate and
# sets no reference. Wires are one of placement, global_route (which leaves
# the incremental global route open), none, or a SPEF file.
proc open_stage {database sdc wires} {
  read_db $database
  read_corners
  set_dont_use $::env(DONT_USE)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)

  set ::clock_tree_built 0
  read_sdc $sdc
  switch -- $wires {
    placement {
      set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
      estimate_parasitics -placement
    }
    global_route {
      global_route -start_incremental
      estimate_parasitics -global_routing
    }
    none {}
    default {
      foreach corner {slow fast} {
        read_spef -corner $corner $wires
      }
    }
  }
  set ::clock_tree_built 1
  read_sdc $sdc
}

# Shift mode holds scan_en at 1, and OpenSTA passes no clock edge through a
# clock gate whose test enable is held at 1, so the registers behind the gates
# went untimed and the flow saw 0 of the 240 shift-mode hold misses that
# sign-off found on run 8. The stages free scan_en in shift mode: it then
# selects nothing, and both scan and functional inputs of every flop are
# checked, as sign-off checks them.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
}

# a clock buffer of the tree's cell at a point, fed from a net, driving a new net
proc add_clock_buffer {name input x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CTS_BUFFER)]
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list $buffer $net]
}

# Close the incremental global route. An edge of overflow makes it stop with
# GRT-0116 (one M2 edge after 340 hold buffers in the first run 9 check), so
# the block is then routed again as a whole, which has cleared such a residue.
proc finish_route {report} {
  if {[catch {tee -variable ::route_log [list global_route -end_incremental -verbose -congestion_report_file $report]} message]} {
    puts "incremental route: $message; routed again as a whole"
    tee -variable ::route_log [list global_route -allow_congestion -verbose -congestion_report_file $report]
  }
  return $::route_log
}
