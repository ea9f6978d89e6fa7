source flow/lib/corners.tcl
source flow/lib/figures.tcl
source flow/lib/shift_figures.tcl

# One ECO round on the routed block, in the mode that ECO_MODE names:
# func repairs setup and hold with the functional constraints, shift repairs
# hold with the shift constraints. The stage runs func on the routed database
# and then shift on func's result, each with its own detailed route.
set build $::env(FLOW_BUILD)
file mkdir $build/reports
set mode $::env(ECO_MODE)
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set sdc [dict get [list func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)] $mode]

# The extracted wires are read before the constraints: the port budgets take
# the register nearest the mean clock arrival as their reference when the
# constraints are read, and without wires that choice missed by up to 140 ps
# in shift mode (run 8, scan_in against fab_clk).
read_db $build/$input.odb
read_corners
foreach corner {slow fast} {
  read_spef -corner $corner $build/$input.spef
}
set ::clock_tree_built 1
read_sdc $sdc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# figures: functional setup and hold with scan_en free, or shift-mode hold
proc eco_figures {mode} {
  if {$mode eq "func"} {
    return [timing_figures]
  }
  return [shift_hold_figures]
}
set before [concat [list "$mode mode, before the ECO:"] [eco_figures $mode]]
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
set_dont_use $::env(DONT_USE)
global_route -start_incremental
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  if {[sta::worst_slack_cmd max] < 0} {
    repair_timing -setup -setup_margin 0
  }
  unset_case_analysis [get_ports scan_en]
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
    # names keep the backslashes of the database, so the line is split on
    # white space rather than read as a list
    foreach token [regexp -all -inline {\S+} $sources] {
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
  set log $build/logs/6_eco_${::mode}.log
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 6} {incr attempt} {
    file delete -force $build/reports/eco_${::mode}_drc.rpt
    set start [file size $log]
    if {![catch {detailed_route -output_drc $build/reports/eco_${::mode}_drc.rpt -verbose 1} message]} {
      set nets {}
      foreach name [marker_nets $build/reports/eco_${::mode}_drc.rpt] {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend nets $net
        }
      }
      if {![llength $nets] || $attempt == 6} {
        return
      }
      puts "route attempt $attempt left markers on [llength $nets] nets: their wires are routed again"
      reroute_nets $nets
      continue
    }
    # every pin without access in this attempt's part of the log
    set channel [open $log]
    seek $channel $start
    set text [read $channel]
    close $channel
    set nets {}
    foreach {-> inst_name pin} [regexp -all -inline {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $text] {
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "detailed route: $message; no instance $inst_name"
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets $net
      }
    }
    if {![llength $nets]} {
      error "detailed route: $message"
    }
    set nets [lsort -unique $nets]
    puts "attempt $attempt: [llength $nets] pins without access point: their nets' wires are routed again"
    reroute_nets $nets
  }
  error "detailed route: pins without access after $attempt attempts"
}
route_changed $build
set antenna_nets [check_antennas -report_file $build/reports/eco_${mode}_antennas.txt]
if {$antenna_nets} {
  repair_antennas -jumper_only
  route_changed $build
  set antenna_nets [check_antennas -report_file $build/reports/eco_${mode}_antennas.txt]
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose -report_file_name $build/reports/eco_${mode}_check_placement.txt

set markers 0
if {[file exists $build/reports/eco_${mode}_drc.rpt]} {
  set channel [open $build/reports/eco_${mode}_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
if {$markers || $antenna_nets} {
  write_db $build/${output}_failed.odb
} else {
  write_db $build/$output.odb
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/$output.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/$output.spef
}
write_figures $build/reports/eco_$mode.txt [concat $before [list "$mode mode, after the ECO:" "cells added: $added" \
  "nets routed again: $changed" "router markers: $markers" "antenna nets: $antenna_nets"] \
  [cell_figures] [eco_figures $mode]]

if {$markers || $antenna_nets} {
  puts "ECO route failed: $markers markers, $antenna_nets antenna nets"
  exit 1
}
