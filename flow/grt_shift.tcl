# Hold repair in shift mode, after the functional repair of flow/grt.tcl.
# The shift constraints time the three clocks as one tester clock and hold
# scan_en high, so they check hold on paths that the functional constraints
# leave out: crossings between the domains, scan inputs to the first scan
# flops, and the reset pins' removal at the synchronizers. The sign-off run
# on run 6 found 400 such endpoints missing hold by up to 219 ps at SS.
source flow/lib/corners.tcl
source flow/lib/figures.tcl

set build $::env(FLOW_BUILD)
file mkdir $build/reports

read_db $build/5_grt_func.odb
read_corners
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC_FILE)
set_dont_use $::env(DONT_USE)
set_dont_use [get_lib_cells *_ASAP7_75t_$::env(VT_REPAIR)]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)

# worst hold and the number of endpoints that miss it, at each corner
proc shift_hold_figures {} {
  set lines {}
  foreach corner {slow fast} {
    set paths [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0]
    set worst [expr {[llength $paths] ? [[lindex $paths 0] slack] : 0}]
    foreach path $paths {
      set worst [expr {min($worst, [$path slack])}]
    }
    lappend lines [format "shift hold %s: worst %.1f ps, %d endpoints below 0" $corner [expr {$worst * 1e12}] \
      [llength $paths]]
  }
  return $lines
}

global_route -start_incremental
estimate_parasitics -global_routing
set before [concat [list "shift mode, before repair:"] [shift_hold_figures]]
puts [join $before \n]

# repair on placement estimates, as the functional hold repair
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement
set cells_before [llength [[ord::get_db_block] getInsts]]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
set added [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]
detailed_placement
tee -variable route_log [list global_route -end_incremental -verbose \
  -congestion_report_file $build/reports/grt_shift_congestion.rpt]
lassign [overflow $route_log] total route_line
check_placement -verbose -report_file_name $build/reports/grt_shift_check_placement.txt
estimate_parasitics -global_routing

set figures [concat $before [list "shift mode, after repair:" "cells added: $added" $route_line] \
  [shift_hold_figures] [cell_figures]]
write_figures $build/reports/grt_shift.txt $figures
write_db $build/5_grt_shift.odb
