source flow/lib/corners.tcl

set build $::env(FLOW_BUILD)
set views $build/views
file mkdir $views

read_db $build/6_eco.odb
read_corners

# databases and netlist, ahead of extraction, which drops the router's patches
global_connect
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $build/6_final.v

# abstract with the M7 supply pins
write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_TOP).lef

# parasitics
# The kit has one set of extraction rules, so the slow and fast files hold the
# same resistance and capacitance.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner $::env(VIEW_CORNERS) {
  set spef $views/$::env(DESIGN_TOP)_$corner.spef
  file delete -force $spef
  write_spef $spef
  if {![file exists $spef]} {
    error "extraction gave no parasitics for $spef"
  }
}
