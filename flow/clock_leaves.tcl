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

# Two groups of pins by place: {near far gap}, far being the group whose
# centre lies farther from the driving instance, and gap the distance between
# the two centres in microns. The seeds are the pin farthest from the centre
# of all pins and the pin farthest from that one; each pin then joins the
# nearer centre until no pin changes group (Manhattan distances, ties to the
# first group, so the result depends only on the pins' places and order).
proc two_groups {driver_inst iterms} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set places {}
  set sx 0
  set sy 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend places [list $x $y]
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set n [llength $places]
  set centre [list [expr {$sx / $n}] [expr {$sy / $n}]]
  set distance {{a b} {expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}}}
  set seeds {}
  foreach from [list $centre {}] {
    if {$from eq {}} {
      set from [lindex $places [lindex $seeds 0]]
    }
    set best -1
    set best_index 0
    for {set i 0} {$i < $n} {incr i} {
      set d [apply $distance $from [lindex $places $i]]
      if {$d > $best} {
        set best $d
        set best_index $i
      }
    }
    lappend seeds $best_index
  }
  set centres [list [lindex $places [lindex $seeds 0]] [lindex $places [lindex $seeds 1]]]
  set groups {}
  for {set pass 0} {$pass < 20} {incr pass} {
    set new_groups {}
    for {set i 0} {$i < $n} {incr i} {
      set p [lindex $places $i]
      lappend new_groups [expr {[apply $distance [lindex $centres 1] $p] < [apply $distance [lindex $centres 0] $p] ? 1 : 0}]
    }
    if {$new_groups eq $groups} {
      break
    }
    set groups $new_groups
    set centres {}
    foreach g {0 1} {
      set gx 0
      set gy 0
      set count 0
      for {set i 0} {$i < $n} {incr i} {
        if {[lindex $groups $i] == $g} {
          set gx [expr {$gx + [lindex $places $i 0]}]
          set gy [expr {$gy + [lindex $places $i 1]}]
          incr count
        }
      }
      lappend centres [expr {$count ? [list [expr {$gx / $count}] [expr {$gy / $count}]] : $centre}]
    }
  }
  set driver [$driver_inst getLocation]
  set far_group [expr {[apply $distance $driver [lindex $centres 1]] > [apply $distance $driver [lindex $centres 0]] ? 1 : 0}]
  set near {}
  set far {}
  for {set i 0} {$i < $n} {incr i} {
    if {[lindex $groups $i] == $far_group} {
      lappend far [lindex $iterms $i]
    } else {
      lappend near [lindex $iterms $i]
    }
  }
  lassign [lindex $centres $far_group] fx fy
  set gap [expr {[apply $distance {*}$centres] / double($dbu)}]
  return [list $near $far $fx $fy $gap]
}

# Clock nets whose farthest pins see too much slew get a second buffer.
# The tree builder clusters sparse sinks, such as the ring domain's output
# flops and clock gates, into leaves that span tens of microns, and the far
# pins then saw up to 109 ps of slew at SS on placement estimates (pilot of
# run 8), against sign-off's 60 ps at TT. For such a net whose pins stand in
# two groups more than twice CLOCK_BUFFER_REACH_UM apart, the group farther
# from its buffer moves to a new buffer of the same cell at its centre, fed
# from the same net as the first, so that the number of stages to every pin
# stays the same. A buffer away from all its pins moves to their centre.
# Otherwise the pins beyond the median distance from the buffer move to a new
# buffer at their centre.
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
    # Pins in two groups apart: the group farther from the buffer gets a
    # buffer of its own at its centre. The tree builder's leaves of the ring
    # domain join sinks up to 170 um apart, and the split by distance alone
    # (below) once put two far pins on opposite sides of their buffer on one
    # new buffer between them: 68.5 ps at sign-off, TT, on the run 12 block.
    lassign [two_groups $driver_inst $sinks] near far fx fy gap
    if {[llength $near] && $gap > 2 * $::env(CLOCK_BUFFER_REACH_UM)} {
      set suffix 1
      while {[$block findNet "[$net getName]_far$suffix"] ne "NULL"} {
        incr suffix
      }
      lassign [add_clock_buffer "[$net getName]_far$suffix" $input $fx $fy] buffer far_net
      foreach iterm $far {
        $iterm disconnect
        $iterm connect $far_net
      }
      lappend lines [format "%s: %.1f ps at its farthest pin, a group of %d of %d pins %.1f um from the rest to %s" \
        [$net getName] $worst [llength $far] [llength $sinks] $gap [$buffer getName]]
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
