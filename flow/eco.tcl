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
# a cell as routed: its master and place; a resized or moved cell differs
proc cell_key {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation]
}
set old_cells [dict create]
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] [cell_key $inst]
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
# clock nets with slow far pins on the extracted wires
# The split at global route judges clock nets on placement estimates (55 ps
# at SS), and extracted wires read more: on the functional round's routed
# database of run 10, ring_out_data[0]_reg/CLK read 81.9 ps at SS, where the
# flow's SS reading on the run 9 block (74.9 ps) stood within 5% of
# sign-off's 71.6 ps at TT. The same split (flow/clock_leaves.tcl) runs here
# once on the extracted wires, with the margin of ECO_CLOCK_SLEW_PS, ahead of
# the setup and hold repairs, which then see the new clock arrivals.
set clock_lines {}
if {$mode eq "func"} {
  source flow/clock_leaves.tcl
  set clock_lines [split_slow_clock_nets $::env(ECO_CLOCK_SLEW_PS)]
  global_connect
  puts "clock nets split or moved: [llength $clock_lines]"
  puts [join $clock_lines \n]
}

# Setup is repaired to a margin on the extracted wires, because detailed
# routing moves clock arrivals unevenly (run 13: +20.7 ps at the global-route
# check, -7.1 ps routed) and the release holds the setup figure of release 1.0.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  if {[sta::worst_slack_cmd max] < 1e-12 * $::env(ECO_SETUP_MARGIN_PS)} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS)
  }
  unset_case_analysis [get_ports scan_en]
}

# slow nets on the extracted wires
# Placement and global-route estimates give a net of many loads far less
# resistance than its routed wires: on the routed run 10 block, net11303 (96
# loads from a BUFx10) reached 333 ps at 19 far pins against the 320 ps limit,
# and in run 9 a scan_en net of 118 loads read 176 ps on global-route wires
# and 392 ps extracted. repair_design here rebuilt such nets from the
# incremental global route, which reached 1 of the 24 pins of a scan_en net
# and stopped the round (RSZ-0074, first run 10 ECO). So each net that a
# buffer drives and whose pins see more than ECO_SLEW_SPLIT_PS on the
# extracted wires gets a second buffer of the same cell, fed from the same
# net, at the centre of the loads beyond the median distance, which move to
# it: every load keeps its number of stages. The test controls are free for
# this in the functional round (scan_en is already). The net helpers come
# from flow/clock_leaves.tcl, sourced above in the same round.
proc split_slow_nets {limit_ps} {
  set block [ord::get_db_block]
  set lines {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    lassign [net_driver_loads $net] driver loads
    if {$driver eq "" || [llength $loads] < 4} {
      continue
    }
    set worst [worst_pin_slew $loads]
    if {$worst <= $limit_ps} {
      continue
    }
    set driver_inst [$driver getInst]
    set master [$driver_inst getMaster]
    if {![string match BUF* [$master getName]]} {
      lappend lines [format "%s: %.1f ps, driven by %s (%s), not split" [$net getName] $worst \
        [$driver_inst getName] [$master getName]]
      continue
    }
    lassign [far_half $driver_inst $loads] far fx fy
    set name "[$net getName]_split"
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    set far_net [odb::dbNet_create $block $name]
    [$buffer findITerm A] connect [[$driver_inst findITerm A] getNet]
    [$buffer findITerm Y] connect $far_net
    $buffer setLocation $fx $fy
    $buffer setPlacementStatus PLACED
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $far_net
    }
    lappend lines [format "%s: %.1f ps at its farthest pin, %d of %d loads to %s" [$net getName] $worst \
      [llength $far] [llength $loads] [$buffer getName]]
  }
  return $lines
}
set split_lines {}
if {$mode eq "func"} {
  unset_case_analysis [get_ports test_mode]
  set split_lines [split_slow_nets $::env(ECO_SLEW_SPLIT_PS)]
  set_case_analysis 0 [get_ports test_mode]
  global_connect
  puts "nets split: [llength $split_lines]"
  puts [join $split_lines \n]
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
repair_hold $::env(ECO_HOLD_MARGIN_PS)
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
  if {[dict exists $old_cells $name] && [dict get $old_cells $name] ne [cell_key $inst]} {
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

# kept wires that end inside a pin on a tile edge of the first route pass
# With wires in the block, detailed_route rebuilds a kept net's pin in each
# tile that holds one of its wire ends, with only the access points inside
# that tile. Its first pass cuts the die into tiles of 7 gcells from the grid
# origin, so a wire end with no extension on such an edge inside a pin, with
# the pin's access points all on the other side, stops the route with
# DRT-1231: the three SE pins of the run 12 functional round, on nets that the
# ECO had not touched. Such nets are routed again from their guides.
proc tile_edge_nets {block} {
  set grid [$block getGCellGrid]
  lassign [$grid getGridPatternX 0] x0 - x_step
  lassign [$grid getGridPatternY 0] y0 - y_step
  set x_tile [expr {7 * $x_step}]
  set y_tile [expr {7 * $y_step}]
  set decoder [odb::dbWireDecoder]
  set names {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    set ends {}
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op <= $odb::dbWireDecoder_VWIRE} {
        set layer [$decoder getLayer]
      } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint_ext] x y ext
        if {$ext == 0 && (($x - $x0) % $x_tile == 0 || ($y - $y0) % $y_tile == 0)} {
          lappend ends $layer $x $y
        }
      } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
        set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        set layer [expr {$layer eq [$via getTopLayer] ? [$via getBottomLayer] : [$via getTopLayer]}]
      }
    }
    if {![llength $ends]} {
      continue
    }
    set hit 0
    foreach iterm [$net getITerms] {
      foreach geometry [$iterm getGeometries] {
        lassign $geometry pin_layer rect
        foreach {layer x y} $ends {
          if {$layer eq $pin_layer && [$rect xMin] <= $x && $x <= [$rect xMax]
              && [$rect yMin] <= $y && $y <= [$rect yMax]} {
            set hit 1
          }
        }
      }
    }
    if {$hit} {
      lappend names [$net getName]
    }
  }
  return $names
}

# wires of every net whose pins changed or whose cells moved
set edge_nets [tile_edge_nets $block]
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
      if {![dict exists $old_cells $inst_name] || [dict get $old_cells $inst_name] ne [cell_key [$iterm getInst]]} {
        set moved 1
        break
      }
    }
  }
  if {$moved} {
    incr changed
  }
  if {$moved || $name in $edge_nets} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
set added [llength $new_cells]
puts "ECO: $added cells added, $changed nets to route again, and [llength $edge_nets] with a wire end on a tile edge in a pin: [join $edge_nets]"
global_route -end_incremental

write_figures $build/reports/eco_$round.txt [concat $before [list "$round round, ECO edit:" \
  "nets split for slew: [llength $split_lines]"] $split_lines [list "clock nets split or moved: [llength $clock_lines]"] \
  $clock_lines [list "cells added: $added" "nets routed again: $changed" \
  "nets with a wire end on a tile edge in a pin, routed again: [llength $edge_nets]"]]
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

