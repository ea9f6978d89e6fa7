# shift-mode hold at each of the session's corners: worst slack and endpoints below 0
proc shift_hold_figures {} {
  set lines {}
  foreach corner [session_corners] {
    set paths [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0]
    set worst 1.0
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
      set worst [expr {min($worst, [$path slack])}]
    }
    lappend lines [format "shift hold %s: worst %.1f ps, %d endpoints below 0" $corner [expr {$worst * 1e12}] \
      [llength $paths]]
  }
  return $lines
}
