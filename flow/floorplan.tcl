set build $::env(FLOW_BUILD)
file mkdir $build/reports

suppress_message ORD 2011

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_verilog $build/1_synth.v
link_design $::env(DESIGN_TOP)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-9) * $grid}
}

proc um {value} {
  expr {round($value * $::dbu)}
}

proc master_area {master} {
  expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}

# area with every flop counted as its scan twin
set scan_area [master_area [$db findMaster $::env(SCAN_FLOP)]]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    lappend macros $inst
  } elseif {[string match $::env(FLOP_PATTERN) [$master getName]]} {
    set cell_area [expr {$cell_area + $scan_area}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}

# outline
# The die and core were fixed at RTL freeze from 52% starting utilization at
# 1.6:1; utilization is measured against them from then on.
foreach lib [$db getLibs] {
  if {[set site [$lib findSite $::env(SITE)]] ne "NULL"} {
    break
  }
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]
# Macros sit on a common multiple of the site width and the M5 pitch across,
# and on the M4 pitch upwards, which puts their M4 pins on the tracks.
set x_grid 0.432
set y_grid 0.048
lassign $::env(DIE_AREA) die_left die_bottom die_right die_top
set die_width [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]
lassign $::env(CORE_AREA) core_left core_bottom core_right core_top
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$utilization > $::env(PLACE_DENSITY)} {
  error [format "cells no longer fit the fixed core: %.1f um2 of cells and macros in %.1f um2 is %.1f%%, above the placement density of %.0f%%" \
    [expr {$cell_area + $macro_area}] [expr {$core_width * $core_height}] [expr {100.0 * $utilization}] \
    [expr {100.0 * $::env(PLACE_DENSITY)}]]
}

initialize_floorplan -site $::env(SITE) \
  -die_area [list $die_left $die_bottom $die_right $die_top] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $::env(TRACKS_TCL)

# lane columns and vertical stack
set lanes 4
set column_width [expr {$core_width / $lanes}]
set fifo_master [$db findMaster $::env(FIFO_MACRO)]
set table_master [$db findMaster $::env(TABLE_MACRO)]
set fifo_height [expr {[$fifo_master getHeight] / double($dbu)}]
set table_height [expr {[$table_master getHeight] / double($dbu)}]
# The lane band takes the height that the north band, the south strip and the
# two macro rows leave, so that it grows with the lane logic.
set fifo_bottom [snap_down [expr {$core_top - $::env(NORTH_BAND) - $fifo_height}] $y_grid]
set table_bottom [snap [expr {$core_bottom + $::env(SOUTH_STRIP)}] $y_grid]
set lane_band [expr {$fifo_bottom - $table_bottom - $table_height}]
if {$lane_band < $::env(LANE_BAND_MIN)} {
  error "core height [format %.2f $core_height] um leaves [format %.2f $lane_band] um for the lane band"
}

# macros by lane, in mirrored pairs whose pin edges face the channel
proc place_pair {instances center channel bottom} {
  if {[llength $instances] != 2} {
    error "expected a pair of macros, found [llength $instances]: [lmap inst $instances {$inst getName}]"
  }
  lassign [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $instances] west east
  set width [expr {[[$west getMaster] getWidth] / double($::dbu)}]
  set west_x [snap [expr {$center - $channel / 2.0 - $width}] $::x_grid]
  set east_x [snap [expr {$center + $channel / 2.0}] $::x_grid]
  place_macro -macro_name [$west getName] -location [list $west_x $bottom] -orientation MY
  place_macro -macro_name [$east getName] -location [list $east_x $bottom] -orientation R0
  foreach inst [list $west $east] {
    $inst setPlacementStatus FIRM
  }
  return [list $west $east]
}

set pairs {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set pattern [format $::env(LANE_PATTERN) $lane]
  set center [expr {$core_left + ($lane + 0.5) * $column_width}]
  set fifos {}
  set tables {}
  foreach inst $macros {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    switch [[$inst getMaster] getName] \
      $::env(FIFO_MACRO) {lappend fifos $inst} \
      $::env(TABLE_MACRO) {lappend tables $inst}
  }
  lappend pairs [place_pair $fifos $center $::env(FIFO_CHANNEL) $fifo_bottom]
  lappend pairs [place_pair $tables $center $::env(TABLE_CHANNEL) $table_bottom]
}
foreach inst $macros {
  if {[$inst getPlacementStatus] ne "FIRM"} {
    error "macro [$inst getName] matches no lane"
  }
}

# rows, end caps and taps, with the rows cut at the macro halos
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO)

# channel mouths
# Soft blockages keep global placement from filling the ends of each macro
# channel, where the pin wiring enters; repair buffers may still go there.
set depth $::env(MOUTH_DEPTH)
foreach pair $pairs {
  lassign $pair west east
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set left [$west_box xMax]
  set right [$east_box xMin]
  set bottom [$west_box yMin]
  set top [$west_box yMax]
  foreach {low high} [list $top [expr {$top + [um $depth]}] [expr {$bottom - [um $depth]}] $bottom] {
    set blockage [odb::dbBlockage_create $block $left $low $right $high]
    $blockage setSoft
  }
}

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# pins
proc ports_matching {patterns} {
  set names {}
  foreach bterm [$::block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  if {![llength $names]} {
    error "no port matches $patterns"
  }
  return $names
}

set constrained {}
proc pin_group {patterns edge low high} {
  set names [ports_matching $patterns]
  set_io_pin_constraint -pin_names $names -region ${edge}:[format %.3f $low]-[format %.3f $high]
  lappend ::constrained {*}$names
  return [llength $names]
}

set die_center [expr {$die_width / 2.0}]
set column_gap 2.0
set ns_layer [[$db getTech] findLayer $::env(PIN_LAYER_NORTH_SOUTH)]
set ns_pitch [expr {[$ns_layer getPitchX] / double($dbu)}]
set figures {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set low [expr {$core_left + $lane * $column_width + $column_gap}]
  set high [expr {$core_left + ($lane + 1) * $column_width - $column_gap}]
  if {$lane == 1} {
    set high [expr {$die_center - 3.0}]
  } elseif {$lane == 2} {
    set low [expr {$die_center + 3.0}]
  }
  set count [pin_group [list lane${lane}_*] top $low $high]
  set tracks [expr {int(($high - $low) / $ns_pitch)}]
  lappend figures [format "lane %d pins: %d over %.1f um, %d %s tracks, %.1f tracks a pin" \
    $lane $count [expr {$high - $low}] $tracks $::env(PIN_LAYER_NORTH_SOUTH) [expr {double($tracks) / $count}]]
  if {$tracks < 2 * $count} {
    error "lane $lane pins need at least two tracks each on $::env(PIN_LAYER_NORTH_SOUTH)"
  }
}
pin_group {fab_clk fab_rst_n} top [expr {$die_center - 2.0}] [expr {$die_center + 2.0}]

set column_pins [llength [ports_matching {col_*}]]
set column_half [expr {$column_pins * 4 * $ns_pitch / 2.0}]
pin_group {col_*} bottom [expr {$die_center - $column_half}] [expr {$die_center + $column_half}]
pin_group {core_clk core_rst_n} bottom [expr {$die_center - $column_half - 4.0}] [expr {$die_center - $column_half - 1.0}]

set edge_low [expr {$core_bottom + 10.0}]
set edge_high [expr {$core_top - 10.0}]
pin_group {pass_in*} left $edge_low $edge_high
pin_group {test_mode scan_en scan_in*} left $core_bottom [expr {$edge_low - 1.0}]
pin_group {pass_out*} right $edge_low [expr {$edge_high - 8.0}]
pin_group {ring_*} right [expr {$edge_high - 7.0}] $core_top
pin_group {scan_out*} right $core_bottom [expr {$edge_low - 1.0}]

set free {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [lsearch -exact $constrained [$bterm getName]] < 0} {
    lappend free [$bterm getName]
  }
}
if {[llength $free]} {
  error "ports without an edge: $free"
}
place_pins -hor_layers $::env(PIN_LAYER_EAST_WEST) -ver_layers $::env(PIN_LAYER_NORTH_SOUTH) -corner_avoidance 2.0

# pass-through stages at the west and east edges, in the lane logic band
set band_low [expr {$table_bottom + $table_height}]
set band_high $fifo_bottom
set region_height [expr {min($::env(PASS_REGION_HEIGHT), $band_high - $band_low - 4 * $::env(MACRO_HALO))}]
set region_bottom [snap [expr {($band_low + $band_high - $region_height) / 2.0}] $row_height]
set region_top [expr {$region_bottom + $region_height}]
foreach {side patterns} [list west $::env(PASS_WEST_PATTERNS) east $::env(PASS_EAST_PATTERNS)] {
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend members $inst
        set area [expr {$area + [master_area [$inst getMaster]]}]
        break
      }
    }
  }
  if {![llength $members]} {
    error "no instance matches $patterns"
  }
  set width [expr {ceil($area / $::env(PASS_REGION_DENSITY) / $region_height / $site_width) * $site_width}]
  if {$side eq "west"} {
    set left $core_left
    set right [expr {$core_left + $width}]
  } else {
    set left [expr {$core_right - $width}]
    set right $core_right
  }
  set region [odb::dbRegion_create $block pass_$side]
  odb::dbBox_create $region [um $left] [um $region_bottom] [um $right] [um $region_top]
  $region setRegionType INCLUSIVE
  foreach inst $members {
    $region addInst $inst
  }
  lappend figures [format "pass %s region: %d instances, %.1f x %.1f um at (%.1f %.1f)" \
    $side [llength $members] $width $region_height $left $region_bottom]
}

# figures
set core_area [expr {$core_width * $core_height}]
lappend figures [format "die: %.3f x %.3f um, aspect %.3f" $die_width $die_height [expr {$die_width / $die_height}]]
lappend figures [format "core: %.3f x %.3f um, %.1f um2" $core_width $core_height $core_area]
lappend figures [format "lane columns: %.2f um" $column_width]
lappend figures [format "north band %.2f, fifo row %.2f, lane band %.2f, table row %.2f, south strip %.2f um" \
  [expr {$core_top - $fifo_bottom - $fifo_height}] $fifo_height $lane_band $table_height \
  [expr {$table_bottom - $core_bottom}]]
lappend figures [format "standard cells with scan flops: %.1f um2" $cell_area]
lappend figures [format "macros: %d, %.1f um2" [llength $macros] $macro_area]
lappend figures [format "utilization: %.1f%%" [expr {100.0 * $utilization}]]
set report [open $build/reports/floorplan.txt w]
puts $report [join $figures \n]
close $report
puts [join $figures \n]

write_db $build/2_floorplan.odb
