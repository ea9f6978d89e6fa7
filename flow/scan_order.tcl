# Scan chains are stitched by location before the clock trees exist, so that
# most links join flops on different leaves of the tree, and a link into a
# later leaf needs hold buffers for the difference. Once the trees are built,
# the flops between the two ends of each piece are put in groups by clock
# leaf, and the groups in order of falling clock arrival at the fast corner,
# where the links' hold binds. Of the groups within SCAN_ORDER_WINDOW_PS of
# the latest one left, the one that shares the lowest clock net with the
# current leaf comes next, and of those the nearest, because a link between
# leaves of equal arrival needs hold delay for the OCV derates on the clock
# paths that they don't share. Run 10 ordered the groups by distance alone,
# and its 2,900 links between leaves took 3,565 hold buffers. The first and
# last flop of each piece keep their places, because the last must not be a
# synchronizer's first stage and its output feeds a lockup latch or a port.

set chain_file $build/reports/scan_chains.txt
set ordered_file $build/reports/scan_chains_cts.txt

proc leaf_of {inst} {
  [[$inst findITerm CLK] getNet] getName
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# chains and pieces from the scan stage's list
set channel [open $chain_file]
gets $channel header
if {$header ne "chain position domain kind instance"} {
  error "$chain_file does not start with the chain list header"
}
set elements [dict create]
while {[gets $channel line] >= 0} {
  lassign [split $line] chain position domain kind name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "$name from $chain_file is not in the database"
  }
  dict lappend elements $chain [list $position $domain $kind $inst]
}
close $channel

# arrival at each flop's clock pin
estimate_parasitics -placement
set flop_arrival {}
dict for {clock pins} [register_arrivals] {
  dict for {pin corners} $pins {
    dict set flop_arrival [string range $pin 0 end-4] [dict get $corners $::env(SCAN_ORDER_CORNER)]
  }
}
# the clock nets above a leaf, root first
proc ancestry {leaf} {
  if {[dict exists $::ancestry $leaf]} {
    return [dict get $::ancestry $leaf]
  }
  set nets [list $leaf]
  set net [[ord::get_db_block] findNet $leaf]
  while {[set net [tree_input $net]] ne "" && $net ne "NULL"} {
    set nets [linsert $nets 0 [$net getName]]
  }
  dict set ::ancestry $leaf $nets
  return $nets
}
set ancestry {}

# depth of the lowest clock net that two leaves share
proc shared_depth {a b} {
  set depth 0
  foreach x [ancestry $a] y [ancestry $b] {
    if {$x ne $y} {
      break
    }
    incr depth
  }
  return $depth
}

proc arrival_of {inst} {
  dict get $::flop_arrival [timer_name $inst]
}

# links between leaves, links into a later leaf, and wire length, along the
# chains through SI
proc link_figures {pieces} {
  set changes 0
  set later 0
  set length 0
  foreach piece $pieces {
    foreach a [lrange $piece 0 end-1] b [lrange $piece 1 end] {
      if {[leaf_of $a] ne [leaf_of $b]} {
        incr changes
        if {[arrival_of $b] > [arrival_of $a] + $::env(SCAN_ORDER_WINDOW_PS)} {
          incr later
        }
      }
      incr length [distance $a $b]
    }
  }
  format "%d links between leaves, %d of them into a leaf clocked more than %s ps later, %.0f um of links" \
    $changes $later $::env(SCAN_ORDER_WINDOW_PS) [expr {$length / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set pieces {}
dict for {chain list} $elements {
  set piece {}
  foreach element [lsort -integer -index 0 $list] {
    lassign $element position domain kind inst
    if {$kind eq "lockup"} {
      lappend pieces [list $chain $piece]
      set piece {}
    } else {
      lappend piece $inst
    }
  }
  lappend pieces [list $chain $piece]
}
set before [link_figures [lmap entry $pieces {lindex $entry 1}]]

# whole leaves to each piece
# Pieces cut from strips of flops split most leaves between two or three of
# them, and run 11 still had 2,905 links between leaves after ordering; a
# link between two leaves of equal arrival needs about 10 ps at FF for the
# OCV derates on the clock paths that the two leaves don't share, and 1,606
# of them took a hold buffer. The middle flops of all pieces of a domain are
# pooled, their leaves put in order of their centre from west to east, and
# cut again to the pieces' own lengths, pieces also from west to east, so
# that a piece holds whole leaves but at its two cuts. The ends of each piece
# stay.
proc centre_x {insts} {
  set sum 0
  foreach inst $insts {
    incr sum [lindex [$inst getLocation] 0]
  }
  expr {double($sum) / [llength $insts]}
}
set pools {}
dict for {chain list} $elements {
  foreach element $list {
    lassign $element position domain kind inst
    if {$kind eq "flop"} {
      dict set domain_of [$inst getName] $domain
    }
  }
}
set index 0
foreach entry $pieces {
  set piece [lindex $entry 1]
  if {[llength $piece] >= 4} {
    dict lappend pools [dict get $domain_of [[lindex $piece 0] getName]] $index
  }
  incr index
}
dict for {domain indices} $pools {
  set leaves {}
  foreach index $indices {
    foreach inst [lrange [lindex $pieces $index 1] 1 end-1] {
      dict lappend leaves [leaf_of $inst] $inst
    }
  }
  set flops {}
  foreach entry [lsort -real -index 0 [lmap {leaf members} $leaves {list [centre_x $members] $members}]] {
    lappend flops {*}[lindex $entry 1]
  }
  set ranked [lsort -real -index 0 [lmap index $indices {list [centre_x [lindex $pieces $index 1]] $index}]]
  foreach entry $ranked {
    set index [lindex $entry 1]
    lassign [lindex $pieces $index] chain piece
    set size [expr {[llength $piece] - 2}]
    set middle [lrange $flops 0 [expr {$size - 1}]]
    set flops [lrange $flops $size end]
    lset pieces $index [list $chain [concat [list [lindex $piece 0]] $middle [list [lindex $piece end]]]]
  }
}

# new order: groups by leaf, latest first, the nearest of those in the window next
set reordered {}
set old_nets {}
foreach entry $pieces {
  lassign $entry chain piece
  if {[llength $piece] < 4} {
    lappend reordered [list $chain $piece]
    continue
  }
  set first [lindex $piece 0]
  set last [lindex $piece end]
  set groups [dict create]
  foreach inst [lrange $piece 1 end-1] {
    dict lappend groups [leaf_of $inst] $inst
  }
  set group_arrival [dict map {leaf members} $groups {
    expr {[tcl::mathop::+ {*}[lmap inst $members {arrival_of $inst}]] / [llength $members]}
  }]
  set order [list $first]
  set here $first
  while {[dict size $groups]} {
    set latest [tcl::mathfunc::max {*}[lmap leaf [dict keys $groups] {dict get $group_arrival $leaf}]]
    set best ""
    set here_leaf [leaf_of $here]
    dict for {leaf members} $groups {
      if {[dict get $group_arrival $leaf] < $latest - $::env(SCAN_ORDER_WINDOW_PS)} {
        continue
      }
      set depth [expr {$leaf eq $here_leaf ? 1000 : [shared_depth $leaf $here_leaf]}]
      foreach inst $members {
        set gap [distance $here $inst]
        if {$best eq "" || $depth > $best_depth || ($depth == $best_depth && $gap < $best_gap)} {
          set best $leaf
          set best_gap $gap
          set best_depth $depth
        }
      }
    }
    set members [dict get $groups $best]
    dict unset groups $best
    while {[llength $members]} {
      set index 0
      set best_gap ""
      set slot 0
      foreach inst $members {
        set gap [distance $here $inst]
        if {$best_gap eq "" || $gap < $best_gap} {
          set best_gap $gap
          set index $slot
        }
        incr slot
      }
      set here [lindex $members $index]
      lappend order $here
      set members [lreplace $members $index $index]
    }
  }
  lappend order $last

  # restitch through SI
  foreach previous [lrange $order 0 end-1] inst [lrange $order 1 end] {
    set si [$inst findITerm SI]
    set net [[$previous findITerm QN] getNet]
    if {[$si getNet] ne $net} {
      lappend old_nets [[$si getNet] getName]
      $si disconnect
      $si connect $net
    }
  }
  lappend reordered [list $chain $order]
}
set after [link_figures [lmap entry $reordered {lindex $entry 1}]]

# buffers that only served an old link
# The new links change the nets that the estimate has seen, and the resizer
# stops with EST-0104 unless they are estimated again first.
estimate_parasitics -placement

# remove_buffers keeps the netlist's hierarchy whole, where destroying the
# instances left module pins behind that crashed the resizer.
set removed 0
set queue [lsort -unique $old_nets]
while {[llength $queue]} {
  set unloaded {}
  foreach name $queue {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    set loads 0
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set source [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {!$loads && $source ne "" && [regexp {^(BUF|HB\d)} [[$source getMaster] getName]]} {
      lappend unloaded $source
    }
  }
  set queue {}
  if {[llength $unloaded]} {
    set inputs [lmap inst $unloaded {[[$inst findITerm A] getNet] getName}]
    set names [lmap inst $unloaded {$inst getName}]
    remove_buffers {*}$names
    incr removed [llength $names]
    set queue [lsort -unique $inputs]
  }
}

# the list in its new order
set lines [list "chain position domain kind instance"]
set piece_index 0
dict for {chain list} $elements {
  set flops [lindex $reordered $piece_index 1]
  foreach element [lsort -integer -index 0 $list] {
    lassign $element position domain kind inst
    if {$kind eq "lockup"} {
      incr piece_index
      set flops [lindex $reordered $piece_index 1]
      lappend lines "$chain $position $domain lockup [$inst getName]"
    } else {
      lappend lines "$chain $position $domain flop [[lindex $flops 0] getName]"
      set flops [lrange $flops 1 end]
    }
  }
  incr piece_index
}
set channel [open $ordered_file w]
puts $channel [join $lines \n]
close $channel
puts "scan links before ordering: $before"
puts "scan links after ordering: $after"
puts "link buffers removed: $removed"
