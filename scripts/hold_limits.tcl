# What limits the hold-buffered paths at memory inputs and between registers
# of one clock: for each tree of hold buffers (repair_timing -hold names them
# hold<n>), the worst functional-mode hold path through its head at one
# corner, split into the capture clock latency, the launch clock latency, the
# library hold time, the data delay without the hold buffers and the hold
# buffers' own delay.
#
# Usage: HOLD_LIMITS_CORNER=ff|ss make tcl SCRIPT=scripts/hold_limits.tcl
# It reads $FLOW_BUILD/6_final.odb and the view extraction of that corner
# ($FLOW_BUILD/views/docdec_CORNER.spef), one corner in the session, and
# writes $FLOW_BUILD/reports/hold_limits_CORNER.txt.
#
# Classes, from the path: memory (the endpoint is a macro pin), functional
# (register to register within one clock); paths from or to a port, from
# one clock to another or into a scan input are counted, not split. A head
# with no constrained functional-mode hold path through it (the shift-mode
# repairs) is counted as such. The hold buffers' delay is the arrival at the
# last buffer's output less the arrival at the head's input, for the
# endpoint's transition; between the last buffer and the endpoint no cell of
# these trees inverts (they sit on the endpoint's net or one gate before it),
# and where one does the split is off by the difference of the two edges'
# delays.

suppress_message STA 1212
suppress_message STA 1140
set build $::env(FLOW_BUILD)
set corner $::env(HOLD_LIMITS_CORNER)
if {$corner ni {ff ss}} {
  error "HOLD_LIMITS_CORNER must be ff or ss"
}
set libs [expr {$corner eq "ss" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
foreach lib [concat $libs $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $build/6_final.odb
source $::env(RC_TCL)
read_spef $build/views/$::env(DESIGN_TOP)_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
proc is_hold_buffer {inst} {
  return [expr {[regexp {^hold\d+$} [$inst getName]] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]}]
}
proc min_arrival {pin edge} {
  return [get_property $pin arrival_min_$edge]
}

set heads {}
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} {
    continue
  }
  set net [[$inst findITerm A] getNet]
  set fed 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [is_hold_buffer [$iterm getInst]]} {
      set fed 1
    }
  }
  if {!$fed} {
    lappend heads [$inst getName]
  }
}

set rows {}
set counts [dict create]
foreach head $heads {
  set ends [find_timing_paths -path_delay min -through [get_pins $head/A] -group_path_count 1]
  if {![llength $ends]} {
    dict incr counts "no functional-mode path"
    continue
  }
  # Everything is read off the path end at once: a later query (a pin's
  # arrival) may free it.
  set path_end [lindex $ends 0]
  set path [$path_end path]
  set end_pin [$path_end pin]
  set end_name [get_full_name $end_pin]
  set start_name [get_full_name [[$path start_path] pin]]
  set path_pins [lmap pin [$path pins] {get_full_name $pin}]
  set is_check [$path_end is_check]
  set capture_clock [expr {$is_check ? [get_name [$path_end target_clk]] : ""}]
  set edge [expr {[$path_end end_transition] eq "^" ? "rise" : "fall"}]
  set capture [expr {[$path_end target_clk_delay] * 1e12}]
  set hold [expr {[$path_end margin] * 1e12}]
  set arrival [expr {[$path_end data_arrival_time] * 1e12}]
  set required [expr {[$path_end data_required_time] * 1e12}]
  set slack [expr {[$path_end slack] * 1e12}]
  unset path_end path end_pin

  set start_is_port [expr {[get_ports -quiet $start_name] ne ""}]
  set end_is_block 0
  if {[get_ports -quiet $end_name] eq ""} {
    set end_is_block [expr {[get_property [get_cells -of_objects [get_pins $end_name]] ref_name] in $::env(MACRO_NAMES)}]
  }
  if {$end_is_block} {
    set class memory
  } elseif {$start_is_port} {
    set class port
  } elseif {[string match */SI $end_name]} {
    set class "scan input"
  } else {
    set class functional
  }
  # the launch register's clock pin
  set launch_latency ""
  if {!$start_is_port} {
    set start_inst [get_cells -of_objects [get_pins $start_name]]
    set clock_pins [get_pins -quiet [get_full_name $start_inst]/CLK]
    if {$clock_pins eq ""} {
      set clock_pins [get_pins -quiet [get_full_name $start_inst]/*clk]
    }
    if {$clock_pins ne ""} {
      set launch_latency [min_arrival [lindex $clock_pins 0] rise]
      set launch_clocks [lmap clock [get_property [lindex $clock_pins 0] clocks] {get_name $clock}]
      if {$class eq "functional" && [lsearch -exact $launch_clocks $capture_clock] < 0} {
        set class crossing
      }
    }
  }
  dict incr counts $class
  if {$class ni {memory functional}} {
    continue
  }
  # the hold buffers on the path: from the head's input to the last one's output
  set last ""
  set buffers 0
  foreach pin_name $path_pins {
    if {[regexp {^(hold\d+)/Y$} $pin_name]} {
      if {$last eq ""} {
        set last $pin_name
      }
      incr buffers
    }
  }
  set buffer_delay [expr {$last eq "" ? 0.0 : [min_arrival [get_pins $last] $edge] - [min_arrival [get_pins $head/A] $edge]}]
  set launch [expr {$launch_latency eq "" ? 0.0 : $launch_latency}]
  set data [expr {$arrival - $launch - $buffer_delay}]
  # uncertainty less the reconvergence pessimism removed
  set adjust [expr {$required - $capture - $hold}]
  lappend rows [list $class $end_name $start_name $slack $capture $launch $hold $data $buffer_delay $buffers $adjust]
}

set out [open $build/reports/hold_limits_$corner.txt w]
puts $out "hold-buffer trees by the class of their worst functional-mode hold path at [string toupper $corner] (scripts/hold_limits.tcl)"
puts $out "trees: [llength $heads]"
foreach class [lsort [dict keys $counts]] {
  puts $out [format "  %-26s %5d" $class [dict get $counts $class]]
}
puts $out ""
puts $out "ps: capture = late capture clock latency at the endpoint, launch = early latency at the start register,"
puts $out "adjust = uncertainty less the clock reconvergence pessimism removed, skew = capture + adjust - launch,"
puts $out "hold = library hold time, data = clock-to-output and logic without the hold buffers,"
puts $out "buffers = the hold buffers' delay on the path; slack = launch + data + buffers - capture - adjust - hold"
foreach class {memory functional} {
  set subset [lsearch -all -inline -index 0 $rows $class]
  set n [llength $subset]
  if {!$n} {
    continue
  }
  set sums [dict create capture 0.0 launch 0.0 hold 0.0 data 0.0 buffers 0.0 adjust 0.0]
  foreach row $subset {
    foreach key {capture launch hold data buffers adjust} index {4 5 6 7 8 10} {
      dict set sums $key [expr {[dict get $sums $key] + [lindex $row $index]}]
    }
  }
  puts $out ""
  puts $out [format "%s: %d trees; means: capture %.1f, launch %.1f, adjust %.1f, skew %.1f, hold %.1f, data %.1f, buffers %.1f" \
    $class $n [expr {[dict get $sums capture] / $n}] [expr {[dict get $sums launch] / $n}] \
    [expr {[dict get $sums adjust] / $n}] \
    [expr {([dict get $sums capture] + [dict get $sums adjust] - [dict get $sums launch]) / $n}] [expr {[dict get $sums hold] / $n}] \
    [expr {[dict get $sums data] / $n}] [expr {[dict get $sums buffers] / $n}]]
  # trees whose path would miss the flow's hold margin here without them
  set needed 0
  foreach row $subset {
    if {[lindex $row 3] - [lindex $row 8] < $::env(HOLD_MARGIN_PS)} {
      incr needed
    }
  }
  puts $out [format "  %d of %d trees' paths would have less than the %s ps hold margin here without their buffers" \
    $needed $n $::env(HOLD_MARGIN_PS)]
  puts $out [format "  %-58s %7s %7s %7s %6s %6s %6s %7s %4s" endpoint slack capture launch adjust hold data buffers n]
  foreach row [lrange [lsort -real -decreasing -index 8 $subset] 0 11] {
    lassign $row class end_name start_name slack capture launch hold data buffer_delay buffers adjust
    puts $out [format "  %-58s %7.1f %7.1f %7.1f %6.1f %6.1f %6.1f %7.1f %4d" $end_name $slack $capture $launch $adjust $hold $data $buffer_delay $buffers]
    puts $out "      from $start_name"
  }
}
close $out
puts "wrote $build/reports/hold_limits_$corner.txt"
