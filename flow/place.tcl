source flow/lib/corners.tcl

set build $::env(FLOW_BUILD)
set stop [expr {[info exists ::env(PLACE_STOP)] ? $::env(PLACE_STOP) : ""}]
set prefix [expr {$stop eq "global" ? "ci_place" : "place"}]
file mkdir $build/reports

read_db $build/3_pdn.odb
read_corners

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
set route_figures {}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)

# derates ahead of the constraints, which may set their own
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set macro_cells [get_lib_cells [lmap name $::env(MACRO_NAMES) {string cat */ $name}]]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# constraints
# Every warning that reading the SDC gives (an object or clock that matches
# nothing, above all) stops the stage.
tee -variable sdc_log [list read_sdc $::env(SDC_FILE)]
foreach warning [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-\d+\].*$} $sdc_log] {
  lappend failures "constraints: $warning"
}

tee -file $build/reports/${prefix}_check_setup.txt \
  [list check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]
set channel [open $build/reports/${prefix}_check_setup.txt]
set setup_log [string trim [read $channel]]
close $channel
if {$setup_log ne ""} {
  lappend failures "constraints: check_setup reports [lindex [split $setup_log \n] 0]"
}

set_dont_use $::env(DONT_USE)

# macros
proc on_track {iterm} {
  set box [$iterm getBBox]
  set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  set grid [$::block findTrackGrid $layer]
  set axis [expr {[$layer getDirection] eq "HORIZONTAL" ? "Y" : "X"}]
  if {$axis eq "Y"} {
    set center [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    set center [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  for {set index 0} {$index < [$grid getNumGridPatterns$axis]} {incr index} {
    lassign [$grid getGridPattern$axis $index] origin count step
    if {$center >= $origin && ($center - $origin) % $step == 0 && ($center - $origin) / $step < $count} {
      return 1
    }
  }
  return 0
}

set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro $name is [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && ![on_track $iterm]} {
      incr off_track
    }
  }
  if {$off_track} {
    lappend failures "macro $name has $off_track signal pins off the routing tracks"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# supply pins
proc unconnected_supply_pins {} {
  set count 0
  foreach inst [$::block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr count
      }
    }
  }
  return $count
}

proc check_supplies {} {
  global_connect
  set count [unconnected_supply_pins]
  if {$count} {
    lappend ::failures "supplies: $count supply pins on no net"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      lappend ::failures "supplies: $net: $message"
    }
  }
}

check_supplies

# figures
proc um2 {value} {
  expr {$value / double($::dbu * $::dbu)}
}

proc clock_slack {clock corner side} {
  set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -path_group $clock]
  if {![llength $paths]} {
    return "-"
  }
  format %.1f [expr {[[lindex $paths 0] slack] * 1e12}]
}

proc report_figures {file} {
  set cells 0
  set slvt 0
  set cell_area 0
  set macro_area 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight]}]
    if {[$master isBlock]} {
      incr macro_area $area
      continue
    }
    incr cell_area $area
    if {[$master getType] ne "CORE_WELLTAP"} {
      incr cells
      if {[string match *_$::env(VT_REPAIR) [$master getName]]} {
        incr slvt
      }
    }
  }
  set core [$::block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set lines {}
  lappend lines [format "cells (taps aside): %d" $cells]
  lappend lines [format "slvt share: %.1f%%" [expr {100.0 * $slvt / $cells}]]
  lappend lines [format "cell area: %.1f um2, macro area %.1f um2" [um2 $cell_area] [um2 $macro_area]]
  lappend lines [format "utilization: %.1f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    lappend lines [format "%-9s setup slow %8s ps, hold slow %8s ps, hold fast %8s ps" $name \
      [clock_slack $name slow max] [clock_slack $name slow min] [clock_slack $name fast min]]
  }
  lappend lines [format "worst setup slack: %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}]]
  lappend lines [format "worst hold slack: %.1f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]
  lappend lines {*}[channel_fill]
  lappend lines {*}$::route_figures
  if {double($slvt) / $cells > $::env(SLVT_SHARE)} {
    lappend ::failures "slvt share over [expr {100.0 * $::env(SLVT_SHARE)}]%"
  }
  set channel [open $file w]
  puts $channel [join [concat $lines $::failures] \n]
  close $channel
  puts [join $lines \n]
}

# cell area in the channels between mirrored macro pairs, where the hold
# buffers of the macro inputs must still fit after the clock tree
proc channel_fill {} {
  set macros [lmap inst [$::block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
  set boxes {}
  foreach west $macros {
    if {[$west getOrient] ne "MY"} {
      continue
    }
    set west_box [$west getBBox]
    foreach east $macros {
      set east_box [$east getBBox]
      if {[$east getOrient] eq "R0" && [$east getMaster] eq [$west getMaster]
          && [$east_box yMin] == [$west_box yMin] && [$east_box xMin] > [$west_box xMax]
          && [$east_box xMin] - [$west_box xMax] < 20 * $::dbu} {
        lappend boxes [list [[$west getMaster] getName] [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]]
      }
    }
  }
  set areas [lrepeat [llength $boxes] 0]
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
      continue
    }
    lassign [$inst getLocation] x y
    set index 0
    foreach box $boxes {
      lassign $box name left bottom right top
      if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
        lset areas $index [expr {[lindex $areas $index] + [$master getWidth] * [$master getHeight]}]
        break
      }
      incr index
    }
  }
  set fill {}
  foreach box $boxes area $areas {
    lassign $box name left bottom right top
    dict lappend fill $name [expr {100.0 * $area / (double($right - $left) * ($top - $bottom))}]
  }
  set lines {}
  dict for {master values} $fill {
    lappend lines [format "channels beside %s: %d, cell area %.0f%% to %.0f%% of the channel" $master \
      [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  return $lines
}

proc finish {file} {
  report_figures $file
  if {[llength $::failures]} {
    puts "stage failed:"
    puts [join $::failures \n]
    exit 1
  }
}

# a failed check ends the stage before placement
if {[llength $failures]} {
  finish $build/reports/${prefix}.txt
}

# global placement
# Synthesis buffers go first, so that the timing-driven placer repairs the
# real loads.
remove_buffers
# Synthesis leaves one tie cell for each constant. A tie cell for each load
# lets the placer put it beside its pin: one shared tie held the reset
# synchronizers' unused clears across the die, with 3.5 ns of slew (run 6).
foreach tie [list $::env(TIE_HIGH) $::env(TIE_LOW)] {
  lassign $tie cell pin
  repair_tie_fanout -separation 1 $cell/$pin
}
set_dont_use [get_lib_cells *_ASAP7_75t_$::env(VT_REPAIR)]
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
estimate_parasitics -placement

if {$stop eq "global"} {
  write_db $build/ci_place.odb
  finish $build/reports/ci_place.txt
  exit 0
}

# port buffers, electrical repair and legalization in the primary Vt
# Port buffering and electrical repair pass by a net under case analysis, and
# test_mode reached the reset synchronizers' bypass gates across the die from
# its port with 0.53 ns of slew at SS (run 8). The test controls are freed for
# these two steps.
set test_controls [get_ports {test_mode scan_en}]
unset_case_analysis $test_controls
buffer_ports
repair_design
set_case_analysis 0 $test_controls
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# setup repair, with the faster Vt allowed
# Hold is repaired after the clock tree: before it the clocks are ideal, and
# buffers added now would answer skew that the tree has not yet made.
unset_dont_use [get_lib_cells *_ASAP7_75t_$::env(VT_REPAIR)]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS)
detailed_placement
check_placement -verbose -report_file_name $build/reports/place_check_placement.txt
estimate_parasitics -placement

check_supplies

# congestion estimate
if {$::env(GRT_ESTIMATE)} {
  tee -file $build/reports/place_global_route.txt -variable route_log \
    [list global_route -allow_congestion -verbose -congestion_report_file $build/reports/place_congestion.rpt]
  if {![regexp -line {^Total\s+\d+\s+\d+\s+([0-9.]+%)\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $route_log -> usage horizontal vertical total]} {
    error "no congestion summary in the global route log"
  }
  regexp {Total wirelength: (\d+)} $route_log -> wirelength
  lappend route_figures [format "global route: usage %s, overflow %d horizontal, %d vertical, %d total, %d um of wire" \
    $usage $horizontal $vertical $total $wirelength]
}

write_db $build/4_place.odb
finish $build/reports/place.txt
