source flow/lib/stage.tcl

# The hand-off constraints of one mode, as the routed block was signed off
# with them: read after the extracted wires, so that each port budget's
# reference register is the one that sign-off takes.
set build $::env(FLOW_BUILD)
set mode $::env(VIEW_MODE)
set sdc [dict get [list func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)] $mode]
open_stage $build/6_final.odb $sdc $build/views/$::env(DESIGN_TOP)_ss.spef
write_sdc -no_timestamp $build/views/$::env(DESIGN_TOP)_$mode.sdc
