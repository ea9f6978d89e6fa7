# The driving pin of a net and its input pins.
proc net_driver_loads {net} {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return [list $driver $loads]
}

# The worst slew at a list of instance pins.
proc worst_pin_slew {iterms} {
  set worst 0.0
  foreach iterm $iterms {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# The pins beyond the median distance from a driving instance, and their
# centre: {pins x y}.
proc far_half {driver_inst iterms} {
  lassign [$driver_inst getLocation] dx dy
  set ranked {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend ranked [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm $x $y]
  }
  set far [lrange [lsort -integer -index 0 $ranked] [expr {[llength $ranked] / 2}] end]
  set sx 0
  set sy 0
  set pins {}
  foreach entry $far {
    lappend pins [lindex $entry 1]
    set sx [expr {$sx + [lindex $entry 2]}]
    set sy [expr {$sy + [lindex $entry 3]}]
  }
  return [list $pins [expr {$sx / [llength $far]}] [expr {$sy / [llength $far]}]]
}

# Clock nets whose farthest pins see too much slew get a second buffer.
# The tree builder clusters sparse sinks, such as the ring domain's output
# flops and clock gates, into leaves that span tens of microns, and the far
# pins then saw up to 109 ps of slew at SS on placement estimates (pilot of
# run 8), against sign-off's 60 ps at TT. For such a net, the pins beyond the
# median distance from its buffer move to a new buffer of the same cell at
# their centre, fed from the same net as the first, so that the number of
# stages to every pin stays the same.
proc split_slow_clock_nets {limit_ps} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set lines {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    lassign [net_driver_loads $net] driver sinks
    if {$driver eq ""} {
      continue
    }
    set driver_inst [$driver getInst]
    if {[[$driver_inst getMaster] getName] ni [list $::env(CTS_BUFFER) $::env(CTS_ROOT_BUFFER)]} {
      continue
    }
    # Only register, clock-gate and memory pins move; a tree buffer below the
    # net keeps its place in the tree.
    set pins {}
    foreach iterm $sinks {
      if {[[[$iterm getInst] getMaster] getName] ni [list $::env(CTS_BUFFER) $::env(CTS_ROOT_BUFFER)]} {
        lappend pins $iterm
      }
    }
    set all_sinks $sinks
    set sinks $pins
    if {[llength $sinks] < 2} {
      continue
    }
    set input [[$driver_inst findITerm A] getNet]
    if {$input eq "NULL"} {
      continue
    }
    set worst [worst_pin_slew $sinks]
    if {$worst <= $limit_ps} {
      continue
    }
    lassign [$driver_inst getLocation] dx dy
    set cx 0
    set cy 0
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      set cx [expr {$cx + $x}]
      set cy [expr {$cy + $y}]
    }
    set cx [expr {$cx / [llength $sinks]}]
    set cy [expr {$cy / [llength $sinks]}]
    # A leaf buffer that stands away from all its pins moves to their centre.
    if {[llength $sinks] == [llength $all_sinks] && abs($cx - $dx) + abs($cy - $dy) > $dbu * $::env(CLOCK_BUFFER_REACH_UM)} {
      $driver_inst setPlacementStatus PLACED
      $driver_inst setLocation $cx $cy
      lappend lines [format "%s: %.1f ps at its farthest pin, its buffer moved %.1f um to the pins' centre" \
        [$net getName] $worst [expr {(abs($cx - $dx) + abs($cy - $dy)) / double($dbu)}]]
      continue
    }
    lassign [far_half $driver_inst $sinks] far fx fy
    set suffix 1
    while {[$block findNet "[$net getName]_far$suffix"] ne "NULL"} {
      incr suffix
    }
    lassign [add_clock_buffer "[$net getName]_far$suffix" $input $fx $fy] buffer far_net
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $far_net
    }
    lappend lines [format "%s: %.1f ps at its farthest pin, %d of %d pins to %s" \
      [$net getName] $worst [llength $far] [llength $sinks] [$buffer getName]]
  }
  return $lines
}
