# Register clock arrivals in ps, {clock {pin {corner ps}}}, measured as the
# port budgets measure them: midway between early and late, registers behind
# the memories' clock pins left out. The constraints must have been read with
# the clocks propagated.
proc register_arrivals {} {
  set arrivals {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict set arrivals $clock [get_full_name $pin] $corner [expr {$time * 1e12}]
      }
    }
  }
  return $arrivals
}

# an instance's name as the timer gives it, without the database's escapes
proc timer_name {inst} {
  string map {\\ {}} [$inst getName]
}

# mean register arrival, {clock {corner ps}}
proc clock_means {arrivals} {
  set means {}
  dict for {clock pins} $arrivals {
    set sums {}
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict set sums $corner [expr {[dict exists $sums $corner] ? [dict get $sums $corner] + $time : $time}]
      }
    }
    dict for {corner sum} $sums {
      dict set means $clock $corner [expr {$sum / [dict size $pins]}]
    }
  }
  return $means
}

# the input net of the tree buffer that drives a net, or "" above the tree
proc tree_input {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set master [[[$iterm getInst] getMaster] getName]
      if {$master in [list $::env(CTS_BUFFER) $::env(CTS_ROOT_BUFFER)]} {
        return [[[$iterm getInst] findITerm A] getNet]
      }
    }
  }
  return ""
}

# Shift mode times the three clocks as one, and the tree builder gives each
# its own insertion delay: in run 10 the fab_clk registers were clocked 70 ps
# ahead of the core_clk and ring_clk registers at SS, and the shift-mode paths
# between the domains took 1,316 hold buffers. A clock whose mean arrival is
# more than CLOCK_BALANCE_PS below the latest one gets tree buffers in series
# at its root, as many as one step per buffer, measured on the first, calls
# for. The functional clocks are asynchronous to each other, and their port
# budgets count from their own mean arrival, so the added delay moves no
# functional path.
proc balance_clock_roots {corner} {
  set block [ord::get_db_block]
  set lines {}
  set inserted {}
  set step {}
  set start {}
  for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set means [clock_means [register_arrivals]]
    set latest ""
    dict for {clock corners} $means {
      if {$latest eq "" || [dict get $corners $corner] > [dict get $means $latest $corner]} {
        set latest $clock
      }
    }
    set target [dict get $means $latest $corner]
    set changed 0
    dict for {clock corners} $means {
      set deficit [expr {$target - [dict get $corners $corner]}]
      lappend lines [format "round %d: %s mean %s, %.1f ps below %s at %s" $round $clock \
        [join [lmap {c t} $corners {format "%s %.1f ps" $c $t}] ", "] $deficit $latest $corner]
      if {$clock eq $latest || $deficit <= $::env(CLOCK_BALANCE_PS)} {
        continue
      }
      if {![dict exists $inserted $clock]} {
        dict set start $clock [dict get $corners $corner]
        set count 1
      } else {
        set done [dict get $inserted $clock]
        dict set step $clock [expr {([dict get $corners $corner] - [dict get $start $clock]) / $done}]
        set count [expr {int(round($deficit / [dict get $step $clock]))}]
        if {$count < 1} {
          continue
        }
      }
      set port [lindex [get_property [get_clocks $clock] sources] 0]
      set net [[$block findBTerm [get_full_name $port]] getNet]
      lassign [net_driver_loads $net] driver loads
      lassign [[[lindex $loads 0] getInst] getLocation] x y
      set feed $net
      for {set index 0} {$index < $count} {incr index} {
        set number [expr {[dict exists $inserted $clock] ? [dict get $inserted $clock] + 1 : 1}]
        lassign [add_clock_buffer ${clock}_balance_$number $feed $x $y] buffer feed
        dict set inserted $clock $number
      }
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $feed
      }
      set changed 1
    }
    if {!$changed} {
      break
    }
  }
  dict for {clock count} $inserted {
    lappend lines [format "%s: %d buffers in series at the root" $clock $count]
  }
  return $lines
}

# Registers on port paths, {instance role}: capture for the first register
# after an input, launch for the last before an output, both for one that is
# each. Clock ports and the test controls, which case analysis holds in every
# mode, are left out.
proc port_registers {} {
  set block [ord::get_db_block]
  set skip {scan_en test_mode}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend skip [get_full_name $source]
    }
  }
  set inputs [get_ports [lmap port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $skip} continue
    set name
  }]]
  set roles {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    set inst [sta::sta_to_db_inst [lindex [get_cells -of_objects $pin] 0]]
    if {$inst ne "NULL" && [regexp {^(SDF|DFF|DLL|DHL)} [[$inst getMaster] getName]]} {
      dict set roles [$inst getName] capture
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [lindex [get_cells -of_objects $pin] 0]]
    if {$inst ne "NULL" && [regexp {^(SDF|DFF|DLL|DHL)} [[$inst getMaster] getName]]} {
      set name [$inst getName]
      if {![dict exists $roles $name]} {
        dict set roles $name launch
      } elseif {[dict get $roles $name] eq "capture"} {
        dict set roles $name both
      }
    }
  }
  return $roles
}

# Spread of the port registers about the mean clock arrival, by clock and role,
# at each corner.
proc port_register_spread {} {
  set block [ord::get_db_block]
  set roles {}
  dict for {name role} [port_registers] {
    dict set roles [timer_name [$block findInst $name]] $role
  }
  estimate_parasitics -placement
  set arrivals [register_arrivals]
  set means [clock_means $arrivals]
  set offsets {}
  dict for {clock pins} $arrivals {
    dict for {pin corners} $pins {
      set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
      if {![dict exists $roles $name]} {
        continue
      }
      dict for {corner time} $corners {
        dict lappend offsets [list $clock [dict get $roles $name] $corner] [expr {$time - [dict get $means $clock $corner]}]
      }
    }
  }
  set lines {}
  foreach key [lsort [dict keys $offsets]] {
    set values [lsort -real [dict get $offsets $key]]
    lappend lines [format "%-9s %-8s %-5s %5d registers, from the mean %+.1f / %+.1f / %+.1f ps (min / mean / max)" \
      {*}$key [llength $values] [lindex $values 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
      [lindex $values end]]
  }
  return $lines
}
