source flow/lib/corners.tcl
source flow/lib/figures.tcl

set build $::env(FLOW_BUILD)
file mkdir $build/reports

read_db $build/6_route.odb
read_corners
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_route.spef
}
set before [concat [list "before the ECO:"] [timing_figures]]
puts [join $before \n]

# misses on the extracted wires
set_case_analysis 0 [get_ports scan_en]
set worst_setup [expr {[sta::worst_slack_cmd max] * 1e12}]
unset_case_analysis [get_ports scan_en]
set worst_hold [expr {[sta::worst_slack_cmd min] * 1e12}]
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
set_dont_use $::env(DONT_USE)
global_route -start_incremental
set_case_analysis 0 [get_ports scan_en]
if {$worst_setup < 0} {
  repair_timing -setup -setup_margin 0
}
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS)

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_cells $name] && [dict get $old_cells $name] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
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
set added [expr {[llength [$block getInsts]] - [dict size $old_cells]}]
puts "ECO: $added cells added, $changed nets to route again"
global_route -end_incremental

# route, antennas and fill
# The router can stop at pin access (DRT-1231) on a pin of a net that kept its
# wires, blocked by those wires next to a new cell. The message is read back
# from the stage log, the net's wires go too, and the route is tried again.
# A route that ends with markers is tried again in the same way: on run 7 the
# new cells' nets ended with 251 markers, most of them shorts on M2 and M3
# against nets that had kept their wires, so every net that a marker names
# loses its wires and is routed again.
proc marker_nets {file} {
  set names {}
  if {![file exists $file]} {
    return $names
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  foreach {-> sources} [regexp -all -inline -line {^\s*srcs:\s*(.*)$} $text] {
    foreach token $sources {
      if {[regexp {^net:(.+)$} $token -> name]} {
        lappend names $name
      } elseif {![string match *:* $token]} {
        lappend names $token
      }
    }
  }
  lsort -unique $names
}

proc reroute_nets {nets} {
  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
}

proc route_changed {build} {
  set log $build/logs/6_eco.log
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    file delete -force $build/reports/eco_drc.rpt
    if {![catch {detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1} message]} {
      set nets {}
      foreach name [marker_nets $build/reports/eco_drc.rpt] {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend nets $net
        }
      }
      if {![llength $nets] || $attempt == 4} {
        return
      }
      puts "route attempt $attempt left markers on [llength $nets] nets: their wires are routed again"
      reroute_nets $nets
      continue
    }
    set channel [open $log]
    set text [read $channel]
    close $channel
    if {![regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} [lindex [regexp -all -inline {DRT-1231\][^\n]*} $text] end] -> inst_name pin]} {
      error "detailed route: $message"
    }
    set net [[[$block findInst $inst_name] findITerm $pin] getNet]
    puts "pin $inst_name/$pin has no access point: the wires of [$net getName] are routed again"
    reroute_nets [list $net]
  }
  error "detailed route: pins without access after $attempt attempts"
}
route_changed $build
set antenna_nets [check_antennas -report_file $build/reports/eco_antennas.txt]
if {$antenna_nets} {
  repair_antennas -jumper_only
  route_changed $build
  set antenna_nets [check_antennas -report_file $build/reports/eco_antennas.txt]
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose -report_file_name $build/reports/eco_check_placement.txt

set markers 0
if {[file exists $build/reports/eco_drc.rpt]} {
  set channel [open $build/reports/eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
if {$markers || $antenna_nets} {
  write_db $build/6_eco_failed.odb
} else {
  write_db $build/6_eco.odb
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/6_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_eco.spef
}
write_figures $build/reports/eco.txt [concat $before [list "after the ECO:" "cells added: $added" \
  "nets routed again: $changed" "router markers: $markers" "antenna nets: $antenna_nets"] \
  [cell_figures] [timing_figures]]

if {$markers || $antenna_nets} {
  puts "ECO route failed: $markers markers, $antenna_nets antenna nets"
  exit 1
}
