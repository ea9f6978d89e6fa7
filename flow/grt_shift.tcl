# Hold repair in shift mode, after the functional repair of flow/grt.tcl.
# The shift constraints time the three clocks as one tester clock, so they
# check hold on paths that the functional constraints leave out: crossings
# between the domains, scan inputs to the first scan flops, and the reset
# pins' removal at the synchronizers. The sign-off run on run 8 found 240 such
# endpoints missing hold by up to 140 ps at SS. The crossings' first stages
# have a 1 ns bound in functional operation, so their buffers cost no
# functional slack. The stage runs once for each corner in SHIFT_HOLD_CORNERS,
# each session with that corner alone (SESSION_CORNERS), as sign-off times
# one corner a run (flow/lib/stage.tcl), and with the shift-mode copies of the
# sequential libraries (Makefile), so that the port budgets' reference is
# sign-off's. SHIFT_INPUT names the database it starts from, SHIFT_OUTPUT the
# one it writes.
source flow/lib/stage.tcl
source flow/lib/figures.tcl
source flow/lib/shift_figures.tcl

set build $::env(FLOW_BUILD)
file mkdir $build/reports
set corner [session_corners]
if {[llength $corner] != 1} {
  error "shift-mode hold repair needs one corner in SESSION_CORNERS, not '$corner'"
}
open_stage $build/$::env(SHIFT_INPUT).odb $::env(SHIFT_SDC_FILE) global_route
free_scan_enable
set_dont_use [get_lib_cells *_ASAP7_75t_$::env(VT_REPAIR)]
set block [ord::get_db_block]
set old_cells [dict create]
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] 1
}
set before [concat [list "shift mode at $corner alone, before repair:"] [shift_hold_figures]]
puts [join $before \n]
set middle {}

# repair on placement estimates, as the functional hold repair
# The incremental route stopped at GRT-0183 (heap underflow) on a new net
# after 1,930 buffers, so it is closed before the repair and the whole block
# is routed again after it.
global_route -end_incremental
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement
repair_hold $::env(HOLD_MARGIN_PS)
detailed_placement
tee -variable route_log [list global_route -allow_congestion -verbose \
  -congestion_report_file $build/reports/grt_shift_${corner}_congestion.rpt]
estimate_parasitics -global_routing
lappend middle "after repair on placement estimates, on global-route wires:" {*}[shift_hold_figures]

# the residue on global-route wires
# Placement estimates passed 27 endpoints that the route's wires left up to
# 17 ps short at FF (first run 9 attempt), and a second round on estimates
# added nothing. They are few, so the incremental route is cheap here.
if {[sta::worst_slack_cmd min] < 0} {
  global_route -start_incremental
  estimate_parasitics -global_routing
  repair_hold $::env(HOLD_MARGIN_PS)
  detailed_placement
  set route_log [finish_route $build/reports/grt_shift_${corner}_congestion.rpt]
  estimate_parasitics -global_routing
  lappend middle "after repair on global-route wires:" {*}[shift_hold_figures]
}
puts [join $middle \n]
lassign [overflow $route_log] total route_line
check_placement -verbose -report_file_name $build/reports/grt_shift_${corner}_check_placement.txt

# cells added here, which the functional setup repair that follows leaves alone
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $old_cells [$inst getName]]} {
    lappend added [$inst getName]
  }
}
set channel [open $build/reports/grt_shift_cells_$corner.txt w]
puts $channel [join $added \n]
close $channel

set figures [concat $before $middle [list "cells added: [llength $added]" $route_line] [cell_figures]]
write_figures $build/reports/grt_shift_$corner.txt $figures
write_db $build/$::env(SHIFT_OUTPUT).odb
