source flow/lib/stage.tcl
source flow/lib/figures.tcl

set build $::env(FLOW_BUILD)
file mkdir $build/reports
open_stage $build/5_cts.odb $::env(SDC_FILE) placement

# clock nets with slow far pins, split before the route
source flow/clock_leaves.tcl
set clock_lines {}
for {set round 1} {$round <= 3} {incr round} {
  set lines [split_slow_clock_nets $::env(CLOCK_SLEW_LIMIT_PS)]
  if {![llength $lines]} {
    break
  }
  lappend clock_lines {*}[lmap line $lines {format "round %d: %s" $round $line}]
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
puts "clock nets split or moved: [llength $clock_lines]"
puts [join $clock_lines \n]

# global route
tee -file $build/reports/grt_route.txt -variable route_log \
  [list global_route -allow_congestion -verbose -congestion_report_file $build/reports/grt_congestion.rpt]
lassign [overflow $route_log] total route_line
estimate_parasitics -global_routing
set before [concat [list "before repair:" $route_line] [timing_figures]]
puts [join $before \n]

# repair on routed wires
unset_dont_use [get_lib_cells *_ASAP7_75t_$::env(VT_REPAIR)]
global_route -start_incremental
# Slews read higher on extracted wires than on global-route estimates: on
# run 6, 65 pins were over the 0.32 ns limit at sign-off, most at 0.33 to
# 0.40 ns. Repair aims 15% inside the limit.
# The test controls are constants under case analysis, and repair passes by a
# constant net: the scan_en tree was last repaired at the scan stage on
# placement estimates, and on the routed run 9 block 163 of its SE pins were
# over the limit at SS (worst 0.366 ns). They are freed for this repair.
set test_controls [get_ports {test_mode scan_en}]
unset_case_analysis $test_controls
repair_design -slew_margin 15 -cap_margin 10
set_case_analysis 0 $test_controls
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN_PS) -repair_tns 100
detailed_placement
global_route -end_incremental

# hold repair on placement estimates
# On routed wires every hold buffer reran the incremental global route over
# the whole grid, and 4,200 endpoints had not finished after 30 minutes. The
# buffers sit on short nets, so placement estimates serve, and the route is
# brought up to date once afterwards.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
global_route -start_incremental
repair_hold $::env(HOLD_MARGIN_PS)
detailed_placement
tee -variable route_log [list global_route -end_incremental -verbose \
  -congestion_report_file $build/reports/grt_congestion_repair.rpt]
lassign [overflow $route_log] total route_line
check_placement -verbose -report_file_name $build/reports/grt_check_placement.txt
estimate_parasitics -global_routing

# antennas
set antenna_nets [check_antennas -report_file $build/reports/grt_antennas.txt]
if {$antenna_nets} {
  repair_antennas -jumper_only
  set antenna_nets [check_antennas -report_file $build/reports/grt_antennas.txt]
}

set figures [concat [list "clock nets split or moved: [llength $clock_lines]"] $before [list "after repair:" $route_line "antenna nets: $antenna_nets"] \
  [cell_figures] [timing_figures]]
write_figures $build/reports/grt.txt $figures

# The shift-mode hold repair and the gate to detailed routing follow in
# sessions of their own (flow/grt_shift.tcl, flow/grt_check.tcl), since one
# session holds one set of constraints.
write_db $build/5_grt_func.odb
