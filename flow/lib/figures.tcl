proc clock_slack {clock corner side} {
  set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -path_group $clock]
  if {![llength $paths]} {
    return "-"
  }
  format %.1f [expr {[[lindex $paths 0] slack] * 1e12}]
}

proc clock_tns {clock corner} {
  set total 0.0
  foreach path [find_timing_paths -path_delay max -scenes $corner -group_path_count 10000 -endpoint_path_count 1 \
      -slack_max 0 -path_group $clock] {
    set total [expr {$total + [$path slack]}]
  }
  format %.1f [expr {$total * 1e12}]
}

proc cell_figures {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match FILLER* [$master getName]]} {
      if {[$master getType] eq "CORE_WELLTAP"} {
        incr area [expr {[$master getWidth] * [$master getHeight]}]
      }
      continue
    }
    incr area [expr {[$master getWidth] * [$master getHeight]}]
    if {![$master isBlock]} {
      incr cells
      if {[string match *_$::env(VT_REPAIR) [$master getName]]} {
        incr slvt
      }
    }
  }
  set core [$block getCoreArea]
  list [format "cells (taps aside): %d" $cells] \
    [format "slvt share: %.1f%%" [expr {100.0 * $slvt / $cells}]] \
    [format "utilization: %.1f%%" [expr {100.0 * $area / (double([$core dx]) * [$core dy])}]]
}

# Setup is read in functional operation, hold with scan_en free, so that the
# shift paths count too.
proc timing_figures {} {
  set lines {}
  set_case_analysis 0 [get_ports scan_en]
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    lappend lines [format "%-9s setup slow %8s ps, tns %s ps" $name [clock_slack $name slow max] [clock_tns $name slow]]
  }
  lappend lines [format "worst setup slack: %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}]]
  unset_case_analysis [get_ports scan_en]
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    lappend lines [format "%-9s hold slow %8s ps, hold fast %8s ps" $name [clock_slack $name slow min] \
      [clock_slack $name fast min]]
  }
  lappend lines [format "worst hold slack: %.1f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]
  return $lines
}

proc write_figures {file lines} {
  file mkdir [file dirname $file]
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
}

# overflow and the summary line of a global route log
proc overflow {log} {
  if {![regexp -line {^Total\s+\d+\s+\d+\s+([0-9.]+%)\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $log -> usage horizontal vertical total]} {
    error "no congestion summary in the global route log"
  }
  regexp {Total wirelength: (\d+)} $log -> wirelength
  list $total [format "global route: usage %s, overflow %d horizontal, %d vertical, %d total, %d um of wire" \
    $usage $horizontal $vertical $total $wirelength]
}
