# Nets on functional paths with little setup slack, after the functional ECO
# round. The shift-mode round repairs hold with constraints that time the
# three clocks as one 100 MHz tester clock, where every path has nanoseconds
# of setup to spare, so it would put its buffers on these nets as readily as
# on any other: they are listed here, and that round leaves them alone.
source flow/lib/stage.tcl

set build $::env(FLOW_BUILD)
set input $::env(ECO_INPUT)
open_stage $build/$input.odb $::env(SDC_FILE) $build/$input.spef
set_case_analysis 0 [get_ports scan_en]

set nets [dict create]
set ends 0
# OpenSTA gave NULL for the net of a path pin on the routed run 10 block
set netless 0
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $::env(ECO_CRITICAL_PS)] {
  incr ends
  foreach pin [[$path_end path] pins] {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && $net ne "NULL"} {
      dict set nets [get_full_name $net] 1
    } else {
      incr netless
    }
  }
}
set channel [open $build/reports/eco_critical_nets.txt w]
puts $channel [join [lsort [dict keys $nets]] \n]
close $channel
puts [format "functional setup within %s ps at SS: %d endpoints, %d nets, %d path pins without a net" \
  $::env(ECO_CRITICAL_PS) $ends [dict size $nets] $netless]
