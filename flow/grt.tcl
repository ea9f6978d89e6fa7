source flow/lib/corners.tcl
source flow/lib/figures.tcl

set build $::env(FLOW_BUILD)
file mkdir $build/reports

read_db $build/5_cts.odb
read_corners
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)

proc overflow {log} {
  if {![regexp -line {^Total\s+\d+\s+\d+\s+([0-9.]+%)\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $log -> usage horizontal vertical total]} {
    error "no congestion summary in the global route log"
  }
  regexp {Total wirelength: (\d+)} $log -> wirelength
  list $total [format "global route: usage %s, overflow %d horizontal, %d vertical, %d total, %d um of wire" \
    $usage $horizontal $vertical $total $wirelength]
}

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
repair_design
set_case_analysis 0 [get_ports scan_en]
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
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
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

set figures [concat $before [list "after repair:" $route_line "antenna nets: $antenna_nets"] \
  [cell_figures] [timing_figures]]
write_figures $build/reports/grt.txt $figures

# gate to detailed routing
set_case_analysis 0 [get_ports scan_en]
set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
if {$total > 0 || $worst < -$::env(GRT_SETUP_LIMIT_PS)} {
  write_db $build/5_grt_failed.odb
  puts [format "global route failed: overflow %d, worst setup slack %.1f ps" $total $worst]
  exit 1
}
write_db $build/5_grt.odb
