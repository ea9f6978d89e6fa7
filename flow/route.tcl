source flow/lib/corners.tcl
source flow/lib/figures.tcl

set build $::env(FLOW_BUILD)
file mkdir $build/reports

# the constraints are read once the wires are extracted
read_db $build/5_grt.odb
read_corners
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# detailed route
file delete -force $build/reports/route_drc.rpt
detailed_route -output_drc $build/reports/route_drc.rpt -output_maze $build/reports/route_maze.log \
  -drc_report_iter_step 5 -verbose 1

set antenna_nets [check_antennas -report_file $build/reports/route_antennas.txt]
if {$antenna_nets} {
  repair_antennas -jumper_only
  detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1
  set antenna_nets [check_antennas -report_file $build/reports/route_antennas.txt]
}

# fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose -report_file_name $build/reports/route_check_placement.txt

# router markers
# The final report file holds one entry for each marker that the last pass left.
set markers 0
if {[file exists $build/reports/route_drc.rpt]} {
  set channel [open $build/reports/route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}

if {$markers || $antenna_nets} {
  write_db $build/6_route_failed.odb
} else {
  write_db $build/6_route.odb
}

# timing on extracted wires, after the database is written because extraction
# drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/6_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_route.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_figures $build/reports/route.txt [concat [list "router markers: $markers" "antenna nets: $antenna_nets"] \
  [cell_figures] [timing_figures]]

if {$markers || $antenna_nets} {
  puts "detailed route failed: $markers markers, $antenna_nets antenna nets"
  exit 1
}
