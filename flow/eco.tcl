source flow/lib/stage.tcl
source flow/lib/figures.tcl
source flow/lib/shift_figures.tcl

# One ECO round on the routed block, in the mode that ECO_MODE names:
# func repairs setup and hold with the functional constraints, shift repairs
# hold with the shift constraints. This session makes the edit and leaves the
# changed nets to flow/eco_route.tcl. The stage runs func on the routed
# database, with both corners, and then shift on func's result, once for each
# corner in ECO_SHIFT_CORNERS with that corner alone (flow/lib/stage.tcl). A
# round that changes nothing copies its input and marks it ${output}_unchanged,
# and no route follows.
set build $::env(FLOW_BUILD)
file mkdir $build/reports
set mode $::env(ECO_MODE)
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set round [eco_round $mode]
file delete -force $build/${output}_unchanged
set sdc [dict get [list func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)] $mode]
open_stage $build/$input.odb $sdc $build/$input.spef
if {$mode eq "shift"} {
  free_scan_enable
}

# figures: functional setup and hold with scan_en free, or shift-mode hold
proc eco_figures {mode} {
  if {$mode eq "func"} {
    return [timing_figures]
  }
  return [shift_hold_figures]
}
set before [concat [list "$round round, before the ECO:"] [eco_figures $mode]]
puts [join $before \n]

# cells and pins as routed
set block [ord::get_db_block]
remove_fillers
set old_cells [dict create]
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
proc pin_list {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
set old_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set old_pins [$net getName] [pin_list $net]
  }
}

# repair
# Only new and resized cells may move, so that the rest keep their wires.
global_route -start_incremental
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  if {[sta::worst_slack_cmd max] < 0} {
    repair_timing -setup -setup_margin 0
  }
  unset_case_analysis [get_ports scan_en]
}

# slew on the test control nets
# scan_en and test_mode are constants under both modes' case analysis, so no
# repair after the scan stage looked at their nets, and on the routed run 9
# block 170 SE pins were over the 0.32 ns limit at SS (worst 0.366 ns). They
# are freed for an electrical repair here, ahead of the hold repair: after
# it, the global routes of the split nets no longer reached their pins
# (RSZ-0074). scan_en is free already in this round.
if {$mode eq "func"} {
  unset_case_analysis [get_ports test_mode]
  repair_design
  set_case_analysis 0 [get_ports test_mode]
}

if {$mode eq "shift"} {
  # nets of tight functional paths, listed by flow/eco_critical.tcl
  set channel [open $build/reports/eco_critical_nets.txt]
  set names [split [string trim [read $channel]] \n]
  close $channel
  set protected [get_nets -quiet $names]
  if {[llength $protected] != [llength $names]} {
    error "[llength $names] critical nets listed, [llength $protected] found"
  }
  set_dont_touch $protected
  puts "nets of tight functional paths left alone: [llength $protected]"
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS)
if {$mode eq "shift"} {
  unset_dont_touch $protected
}

# a buffer at each test control port that drives its loads directly
# Port buffering and electrical repair pass by an input under case analysis,
# and test_mode reached the three reset synchronizers' bypass gates across the
# die from its port with 0.53 ns of slew at SS (run 8 routed).
if {$mode eq "func"} {
  set buffer_master [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)]
  foreach name $::env(ECO_PORT_BUFFERS) {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
    set inner [odb::dbNet_create $block ${name}_buffered]
    foreach load $loads {
      $load disconnect
      $load connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    set core [$block getCoreArea]
    $buffer setLocation [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}] \
      [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
    $buffer setPlacementStatus PLACED
    puts "port $name: buffer [$buffer getName] for [llength $loads] loads"
  }
  global_connect
}

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_cells $name] && [dict get $old_cells $name] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
# A site of space on each side of a new cell keeps its neighbours' pins
# reachable: on run 8 a D pin and a scan-enable pin that abutted new buffers
# lost every access point (DRT-1231).
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $old_cells [$inst getName]]} {
    lappend new_cells $inst
  }
}
if {[llength $new_cells]} {
  set_placement_padding -instances [get_cells [lmap inst $new_cells {$inst getName}]] -left 1 -right 1
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# wires of every net whose pins changed or whose cells moved
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set moved [expr {![dict exists $old_pins $name] || [dict get $old_pins $name] ne [pin_list $net]}]
  if {!$moved} {
    foreach iterm [$net getITerms] {
      set inst_name [[$iterm getInst] getName]
      if {![dict exists $old_cells $inst_name]
          || [dict get $old_cells $inst_name] ne [[[$iterm getInst] getMaster] getName]} {
        set moved 1
        break
      }
    }
  }
  if {$moved} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
set added [llength $new_cells]
puts "ECO: $added cells added, $changed nets to route again"
global_route -end_incremental

write_figures $build/reports/eco_$round.txt [concat $before [list "$round round, ECO edit:" "cells added: $added" \
  "nets routed again: $changed"]]
file delete -force $build/reports/eco_${round}_access_nets.txt
if {$added == 0 && $changed == 0} {
  file copy -force $build/$input.odb $build/$output.odb
  file copy -force $build/$input.spef $build/$output.spef
  set channel [open $build/${output}_unchanged w]
  puts $channel "$round round: nothing to repair, $input copied"
  close $channel
  exit 0
}
write_db $build/${output}_edit.odb

