suppress_message STA 1212
suppress_message STA 1140

# One corner a session, because with both loaded the fast model takes the slow
# clock-to-output times.
set build $::env(FLOW_BUILD)
set views $build/views
set corner $::env(MODEL_CORNER)
set libs [expr {$corner eq "ss" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]

foreach lib [concat $libs $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $build/6_final.odb
source $::env(RC_TCL)
read_spef $views/$::env(DESIGN_TOP)_$corner.spef

# the constraints without their driving cell, which write_timing_model would
# otherwise count into every arc
set ::clock_tree_built 1
read_sdc $views/model.sdc

write_timing_model -library_name $::env(DESIGN_TOP)_$corner -cell_name $::env(DESIGN_TOP) \
  $views/$::env(DESIGN_TOP)_$corner.lib
