# slow and fast corners, kit cells ahead of the macros so that the session's
# units stay the kit's ps and fF
proc read_corners {} {
  # the kit's timing groups on output ports, and the macros' one library for both corners
  suppress_message STA 1212
  suppress_message STA 1140
  define_corners slow fast
  foreach corner {slow fast} libs [list $::env(SLOW_LIBS) $::env(FAST_LIBS)] {
    foreach lib [concat $libs $::env(MACRO_LIBS)] {
      read_liberty -corner $corner $lib
    }
  }
  source $::env(RC_TCL)
}
