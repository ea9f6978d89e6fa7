source flow/lib/stage.tcl
source flow/lib/figures.tcl
source flow/clock_leaves.tcl
source flow/clock_balance.tcl

set build $::env(FLOW_BUILD)
file mkdir $build/reports

read_db $build/4_scan.odb
read_corners
read_sdc $::env(SDC_FILE)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# memory clock pins
# The tree builder would give the memories a tree of their own, clocked well
# ahead of the flops. Their clock pins are taken off before the tree is built
# and hung on the nearest leaf of the register tree afterwards.
set memory_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin $::env(MACRO_CLOCK_PINS) {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend memory_pins [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "memory clock pins off the tree: [llength $memory_pins]"

# clock trees in the primary Vt
# Dummy loads stop the tree builder with CTS-0118 on this kit, so none are used.
set_dont_use [get_lib_cells *_ASAP7_75t_$::env(VT_REPAIR)]
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
clock_tree_synthesis -buf_list $::env(CTS_BUFFER) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# leaves of the register tree
proc leaf_drivers {net} {
  set leaves {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match $::env(CTS_BUFFER) $master] || [string match $::env(CTS_ROOT_BUFFER) $master]} {
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend leaves {*}[leaf_drivers [$output getNet]]
        }
      }
    } elseif {[string match *DF* $master]} {
      incr sinks
    }
  }
  if {$sinks} {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set inst [$iterm getInst]
        set input ""
        if {[string match $::env(CTS_BUFFER) [[$inst getMaster] getName]]} {
          set input [[$inst findITerm A] getNet]
        }
        lappend leaves [list $net $input {*}[$inst getLocation]]
      }
    }
  }
  return $leaves
}

set leaves [dict create]
foreach entry $memory_pins {
  set root [lindex $entry 1]
  if {![dict exists $leaves $root]} {
    dict set leaves $root [leaf_drivers [$block findNet $root]]
    if {![llength [dict get $leaves $root]]} {
      error "clock $root has no buffered leaf to take the memory clock pins"
    }
  }
}

# A memory's clock pin lies on its edge, up to tens of microns from the leaf
# buffer, and hung on the leaf's own net it was clocked about 50 ps after the
# flops. Each pin gets a buffer of its own beside it. The memories' inputs
# need about 50 ps of hold, and on run 8 their paths took 3,684 of the 9,869
# hold buffers, while the same inputs had 550 ps of setup to spare at SS. So
# the buffer is fed from MEMORY_CLOCK_LEAD levels above the nearest leaf
# buffer, which clocks the memory that many tree stages early.
set buffer_master [[ord::get_db] findMaster $::env(CTS_BUFFER)]
foreach entry $memory_pins {
  lassign $entry iterm root
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach leaf [dict get $leaves $root] {
    lassign $leaf net input leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_input $input
      set best_distance $distance
    }
  }
  set inst_name [[$iterm getInst] getName]
  if {$best_input eq ""} {
    $iterm connect $best
    set how "on [$best getName]"
  } else {
    set levels 0
    while {$levels < $::env(MEMORY_CLOCK_LEAD)} {
      set upper [tree_input $best_input]
      if {$upper eq "" || $upper eq "NULL"} {
        break
      }
      set best_input $upper
      incr levels
    }
    set name "[string map {. _} $inst_name]_[[$iterm getMTerm] getName]_clock"
    lassign [add_clock_buffer $name $best_input \
      [expr {max($x - [$buffer_master getWidth], [[$block getCoreArea] xMin])}] $y] buffer net
    $iterm connect $net
    set how "buffered from [$best_input getName], $levels levels above the leaf"
  }
  puts [format "%s/%s %s, %.1f um from the leaf driver" $inst_name [[$iterm getMTerm] getName] \
    $how [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
global_connect
repair_clock_nets

# clock roots balanced for shift mode
set_propagated_clock [all_clocks]
set balance_lines [balance_clock_roots $::env(CLOCK_BALANCE_CORNER)]

# port registers about the mean arrival
lappend balance_lines "port registers:" {*}[port_register_spread]
set channel [open $build/reports/cts_balance.txt w]
puts $channel [join $balance_lines \n]
close $channel
puts [join $balance_lines \n]

# scan links in order of clock arrival
source flow/scan_order.tcl
estimate_parasitics -placement
repair_test_control_fanout $::env(TEST_CONTROL_FANOUT)
repair_design

set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
detailed_placement

# constraints with the tree
# Port budgets count from the mean clock arrival once the tree is built, so the
# constraints are read again, after the wires (flow/lib/stage.tcl). The clocks
# are propagated before the estimate, as in the later stages' open_stage; the
# clock-tree figures came out the same with and without this step, so it keeps
# the stages alike rather than changing the repair here.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast

# timing repair
# Setup is repaired in functional operation. scan_en is then left free to give
# the shift paths their hold repair.
unset_dont_use [get_lib_cells *_ASAP7_75t_$::env(VT_REPAIR)]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_hold $::env(HOLD_MARGIN_PS)
detailed_placement
check_placement -verbose -report_file_name $build/reports/cts_check_placement.txt
estimate_parasitics -placement

# figures
tee -file $build/reports/cts_clocks.txt {report_clock_skew -setup -scenes slow}
tee -append -file $build/reports/cts_clocks.txt {report_clock_skew -hold -scenes fast}
tee -append -file $build/reports/cts_clocks.txt {report_clock_latency -scenes slow}
tee -append -file $build/reports/cts_clocks.txt {report_clock_latency -scenes fast}
write_figures $build/reports/cts.txt [concat [cell_figures] [timing_figures]]

write_db $build/5_cts.odb
