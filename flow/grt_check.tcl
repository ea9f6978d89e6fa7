# Functional timing after the shift-mode hold buffers of flow/grt_shift.tcl,
# a setup repair that leaves those buffers alone, the residue of functional
# hold on global-route wires, and the gate to detailed routing.
source flow/lib/stage.tcl
source flow/lib/figures.tcl

set build $::env(FLOW_BUILD)
file mkdir $build/reports

# The incremental route of run 11 stopped at GRT-0183 (heap underflow) on a
# hold buffer's two-pin net, and a whole route in the same session then
# stopped at GRT-0171 (invalid index) where that net lay; in a session of its
# own the whole route passed. So the repaired placement is saved and the
# stage exits with status 3, and the Makefile runs it again with
# GRT_CHECK_RESUME = 1 to route the block as a whole in a new session.
set resume [expr {[info exists ::env(GRT_CHECK_RESUME)] && $::env(GRT_CHECK_RESUME)}]
if {$resume} {
  open_stage $build/5_grt_check_placed.odb $::env(SDC_FILE) none
  source $build/reports/grt_check_placed.tcl
  tee -variable route_log [list global_route -allow_congestion -verbose \
    -congestion_report_file $build/reports/grt_check_congestion.rpt]
} else {
  open_stage $build/5_grt_shift_[lindex $::env(SHIFT_HOLD_CORNERS) end].odb $::env(SDC_FILE) global_route
  set before [concat [list "functional, after the shift-mode hold buffers:"] [timing_figures]]
  puts [join $before \n]

  # Hold buffers on a crossing may share a path with a functional one. Setup is
  # repaired again without removing or resizing the shift-mode buffers, so that
  # shift-mode hold stays met.
  set names {}
  foreach corner $::env(SHIFT_HOLD_CORNERS) {
    set channel [open $build/reports/grt_shift_cells_$corner.txt]
    lappend names {*}[split [string trim [read $channel]] \n]
    close $channel
  }
  set shift_cells [get_cells -quiet $names]
  set_dont_touch $shift_cells
  set_case_analysis 0 [get_ports scan_en]
  set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
  set repaired 0
  if {$worst < $::env(GRT_SETUP_MARGIN_PS)} {
    unset_dont_use [get_lib_cells *_ASAP7_75t_$::env(VT_REPAIR)]
    repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN_PS) -skip_buffer_removal
    set_dont_use [get_lib_cells *_ASAP7_75t_$::env(VT_REPAIR)]
    set repaired 1
  }

  # functional hold on global-route wires
  # Repair on placement estimates left 21 endpoints at FF up to 4.8 ps short on
  # the routed run 8; the few left here are repaired on the route's wires. The
  # shift-mode buffers are free again first: hold repair only adds buffers, and
  # it stopped at RSZ-3009 on a driver whose loads were all held (run 10).
  unset_dont_touch $shift_cells
  unset_case_analysis [get_ports scan_en]
  set hold_before [expr {[sta::worst_slack_cmd min] * 1e12}]
  if {$hold_before < $::env(HOLD_MARGIN_PS)} {
    repair_hold $::env(HOLD_MARGIN_PS)
  }
  detailed_placement
  if {[catch {tee -variable route_log [list global_route -end_incremental -verbose \
      -congestion_report_file $build/reports/grt_check_congestion.rpt]} message]} {
    puts "incremental route: $message; the placement saved for a whole route in a new session"
    write_db $build/5_grt_check_placed.odb
    set channel [open $build/reports/grt_check_placed.tcl w]
    puts $channel [list set before $before]
    puts $channel [list set repaired $repaired]
    puts $channel [list set hold_before $hold_before]
    close $channel
    exit 3
  }
}
lassign [overflow $route_log] total route_line
# The incremental route left 5 edges of overflow after the 731 shift-mode hold
# buffers of run 8; a whole global route from the current placement clears
# such a residue.
if {$total > 0} {
  puts "incremental route: $route_line; routed again as a whole"
  tee -variable route_log [list global_route -allow_congestion -verbose \
    -congestion_report_file $build/reports/grt_check_congestion.rpt]
  lassign [overflow $route_log] total route_line
}
check_placement -verbose -report_file_name $build/reports/grt_check_placement.txt
estimate_parasitics -global_routing

set figures [concat $before [list "setup repaired again: [expr {$repaired ? {yes} : {no}}]" \
  [format "functional hold before its repair here: %.1f ps" $hold_before] $route_line] \
  [cell_figures] [timing_figures]]
write_figures $build/reports/grt_check.txt $figures

# gate to detailed routing
set_case_analysis 0 [get_ports scan_en]
set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
if {$total > 0 || $worst < -$::env(GRT_SETUP_LIMIT_PS)} {
  write_db $build/5_grt_failed.odb
  puts [format "global route failed: overflow %d, worst setup slack %.1f ps" $total $worst]
  exit 1
}
write_db $build/5_grt.odb
