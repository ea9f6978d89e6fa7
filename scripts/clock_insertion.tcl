suppress_message STA 1212
suppress_message STA 1140

# One corner a session, because with both loaded OpenSTA mixes their arrivals.
set build $::env(FLOW_BUILD)
set corner $::env(CLOCK_CORNER)
set libs [dict get [dict create ss $::env(SLOW_LIBS) ff $::env(FAST_LIBS)] $corner]

foreach lib [concat $libs $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $build/6_final.odb
source $::env(RC_TCL)
read_spef $build/views/$::env(DESIGN_TOP)_$corner.spef

# The constraints without their driving cell, as for the timing models, so that
# arrivals count from the clock port itself. The derates come off too, so that
# the figures add to the parent's tree as plain delays.
set ::clock_tree_built 1
read_sdc $build/views/model.sdc
unset_timing_derate

# Memory clock pins are taken by name, because all_registers misses the
# register files' write clocks.
set macro_cells {}
set macro_pins {}
foreach name $::env(MACRO_NAMES) {
  foreach cell [get_cells -filter "ref_name == $name"] {
    dict set macro_cells [get_full_name $cell] 1
    foreach pin_name $::env(MACRO_CLOCK_PINS) {
      set pin [get_pins -quiet [get_full_name $cell]/$pin_name]
      if {[llength $pin]} {
        lappend macro_pins $pin
      }
    }
  }
}

puts [format "clock insertion delay at %s from %s, rising edge, ps" $corner $build]
puts [format "%-9s %-9s %6s %8s %8s %8s" clock sinks count min mean max]
foreach clock {core_clk fab_clk ring_clk} {

  # sinks by kind
  set groups {registers {} latches {} macros {}}
  foreach kind {registers latches} option {-edge_triggered -level_sensitive} {
    foreach pin [all_registers -clock $clock -clock_pins $option] {
      set name [get_full_name $pin]
      if {![dict exists $macro_cells [string range $name 0 [expr {[string last / $name] - 1}]]]} {
        dict lappend groups $kind $pin
      }
    }
  }
  foreach pin $macro_pins {
    if {$clock in [lmap item [get_property $pin clocks] {get_name $item}]} {
      dict lappend groups macros $pin
    }
  }

  set all {}
  dict for {kind pins} $groups {
    if {[llength $pins] == 0} {
      continue
    }
    set times [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]]
    set all [concat $all $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "%-9s %-9s %6d %8.1f %8.1f %8.1f" $clock $kind [llength $times] \
      [lindex $times 0] $mean [lindex $times end]]
  }
  if {[llength $all] == 0} {
    error "$clock reaches no register or macro"
  }

  set all [lsort -real $all]
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  puts [format "%-9s %-9s %6d %8.1f %8.1f %8.1f  skew %.1f" $clock all [llength $all] \
    [lindex $all 0] $mean [lindex $all end] [expr {[lindex $all end] - [lindex $all 0]}]]
}
