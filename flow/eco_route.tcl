source flow/lib/corners.tcl
source flow/lib/figures.tcl
source flow/lib/shift_figures.tcl
source flow/lib/stage.tcl

# One detailed-route attempt for an ECO round, in a session of its own.
# After a call that stopped at a pin without access (DRT-1231), a second call
# in the same session began again from every net of the block (14,505
# markers on run 8), so such an attempt ends with status 3 and the names of
# the pins' nets. The next attempt starts from the edited database and routes
# those nets again too, since their wires block the pin.
set build $::env(FLOW_BUILD)
set mode $::env(ECO_MODE)
set output $::env(ECO_OUTPUT)
set round [eco_round $mode]
set access_file $build/reports/eco_${round}_access_nets.txt
set drc_file $build/reports/eco_${round}_drc.rpt

read_db $build/${output}_edit.odb
read_session_corners
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
set block [ord::get_db_block]

# nets whose wires blocked a pin in an earlier attempt
set blocked {}
if {[file exists $access_file]} {
  set channel [open $access_file]
  foreach name [split [string trim [read $channel]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "$name from $access_file is not in the database"
    }
    lappend blocked $net
  }
  close $channel
}
if {[llength $blocked]} {
  global_route -start_incremental
  foreach net $blocked {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  puts "nets routed again for pin access: [llength $blocked]"
}

# pins without access in this session's log
proc access_nets {log} {
  set channel [open $log]
  set text [read $channel]
  close $channel
  set names {}
  foreach {-> inst_name pin} [regexp -all -inline {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $text] {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
      error "no instance $inst_name for a pin without access"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend names [$net getName]
    }
  }
  lsort -unique $names
}

file delete -force $drc_file
if {[catch {detailed_route -output_drc $drc_file -verbose 1} message]} {
  set names [access_nets $::env(ECO_ROUTE_LOG)]
  if {![llength $names]} {
    error "detailed route: $message"
  }
  set channel [open $access_file a]
  puts $channel [join $names \n]
  close $channel
  puts "detailed route stopped at [llength $names] pins without access: their nets are routed again in the next attempt"
  exit 3
}

set antenna_nets [check_antennas -report_file $build/reports/eco_${round}_antennas.txt]
if {$antenna_nets} {
  repair_antennas -jumper_only
  detailed_route -output_drc $drc_file -verbose 1
  set antenna_nets [check_antennas -report_file $build/reports/eco_${round}_antennas.txt]
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose -report_file_name $build/reports/eco_${round}_check_placement.txt

set markers 0
if {[file exists $drc_file]} {
  set channel [open $drc_file]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
if {$markers || $antenna_nets} {
  write_db $build/${output}_failed.odb
} else {
  write_db $build/$output.odb
}

# timing on extracted wires, the constraints after them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/$output.spef
foreach corner [session_corners] {
  read_spef -corner $corner $build/$output.spef
}
set ::clock_tree_built 1
if {$mode eq "func"} {
  read_sdc $::env(SDC_FILE)
  set figures [timing_figures]
} else {
  read_sdc $::env(SHIFT_SDC_FILE)
  free_scan_enable
  set figures [shift_hold_figures]
}
set channel [open $build/reports/eco_$round.txt a]
puts $channel [join [concat [list "$round round, after the ECO route:" "router markers: $markers" \
  "antenna nets: $antenna_nets"] [cell_figures] $figures] \n]
close $channel

if {$markers || $antenna_nets} {
  puts "ECO route failed: $markers markers, $antenna_nets antenna nets"
  exit 1
}
