source flow/lib/corners.tcl

# The corners of a session: both unless SESSION_CORNERS names one. The port
# budgets' reference register is the one nearest the mean clock arrival at
# every loaded corner, and sign-off loads one corner a run, so a session that
# repairs shift-mode hold loads one corner: with both loaded, the flow read
# +5.1 ps at FF where sign-off read -7.9 ps on the reset pins' removal (run 9).
proc session_corners {} {
  if {[info exists ::env(SESSION_CORNERS)] && $::env(SESSION_CORNERS) ne ""} {
    return $::env(SESSION_CORNERS)
  }
  return {slow fast}
}

proc read_session_corners {} {
  set corners [session_corners]
  if {$corners eq {slow fast}} {
    read_corners
    return
  }
  suppress_message STA 1212
  suppress_message STA 1140
  define_corners {*}$corners
  foreach corner $corners {
    set libs [dict get [list slow $::env(SLOW_LIBS) fast $::env(FAST_LIBS)] $corner]
    foreach lib [concat $libs $::env(MACRO_LIBS)] {
      read_liberty -corner $corner $lib
    }
  }
  source $::env(RC_TCL)
}

# database, corners, wires and constraints of a stage after the clock tree
# The port budgets take the register nearest the mean clock arrival as their
# reference when the constraints are read, so the wires must come first: read
# before them, the reference missed sign-off's by up to 140 ps (run 8). A
# first reading with ideal clocks names the clock nets for the estimate and
# sets no reference. The estimate needs the clocks propagated: with ideal
# clocks it gives the clock nets no wire load, and the far pins of a run 9
# leaf read 9.9 ps of slew against 107.6 ps, so no clock net was split at
# global route and sign-off found 71.6 ps at TT. Wires are one of placement,
# global_route (which leaves the incremental global route open), none, or a
# SPEF file.
proc open_stage {database sdc wires} {
  read_db $database
  read_session_corners
  set_dont_use $::env(DONT_USE)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)

  set ::clock_tree_built 0
  read_sdc $sdc
  set_propagated_clock [all_clocks]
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
      foreach corner [session_corners] {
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

# Hold repair with the kit's hold buffers (HOLD_CELLS) freed. The platform
# bars every *xp* cell to ease congestion, which leaves BUFx2 as the buffer of
# most delay (11 ps at FF), and a lane input took five of them in run 11's
# tree stage; HB4xp67 gives 29 ps in 1.4 times BUFx2's area.
proc repair_hold {margin} {
  set cells [get_lib_cells [lmap cell $::env(HOLD_CELLS) {string cat */ $cell}]]
  unset_dont_use $cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $cells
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

# name of an ECO round in its reports: func, or shift and its corner
proc eco_round {mode} {
  if {$mode eq "func"} {
    return func
  }
  return "shift_[join [session_corners] _]"
}

# Nets of the buffer tree that a port drives: its own net and every net below
# a buffer or inverter on it.
proc buffer_tree_nets {port} {
  set queue [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set nets {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $nets
}

# Fanout repair of the test control trees alone
# The scan_en tree reached 118 SE pins from one buffer, and the routed net's
# resistance gave 392 ps of slew at its far pin where the global-route
# estimate gave 176 ps (run 9, u_lane3 stack), so a slew repair on estimates
# never split it. A fanout limit splits such nets whatever the estimate. Every
# other net is held for the repair, so the limit touches the test controls
# only; they are freed from case analysis meanwhile.
proc repair_test_control_fanout {max_fanout} {
  set ports {test_mode scan_en}
  set tree {}
  foreach port $ports {
    lappend tree {*}[lmap net [buffer_tree_nets $port] {$net getName}]
  }
  set all [get_nets *]
  set_dont_touch $all
  unset_dont_touch [get_nets $tree]
  unset_case_analysis [get_ports $ports]
  set_max_fanout $max_fanout [current_design]
  repair_design
  set_max_fanout 100000 [current_design]
  set_case_analysis 0 [get_ports $ports]
  unset_dont_touch $all
  set after 0
  foreach port $ports {
    incr after [llength [buffer_tree_nets $port]]
  }
  puts [format "test control trees: %d nets before the fanout repair at %d, %d after" [llength $tree] $max_fanout $after]
}
