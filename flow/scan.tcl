proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set build [setting FLOW_BUILD build/flow]
set input_db [setting SCAN_INPUT_DB $build/4_place.odb]
set output_db [setting SCAN_OUTPUT_DB $build/4_scan.odb]
set chain_file [setting SCAN_CHAIN_FILE $build/reports/scan_chains.txt]
set chain_count [setting SCAN_CHAINS 16]
set domain_order [setting SCAN_DOMAIN_ORDER {core_clk fab_clk ring_clk}]
set lockup_cell [setting SCAN_LOCKUP_CELL DLLx1_ASAP7_75t_L]

read_db $input_db
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc cell_area {} {
  set area 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      incr area [expr {[$master getWidth] * [$master getHeight]}]
    }
  }
  expr {$area / double($::dbu * $::dbu)}
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc signal_pins {inst io_type} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq $io_type} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc is_buffer {inst} {
  regexp {^(BUF|HB\d)} [[$inst getMaster] getName]
}

# the net behind an input port, past a port buffer if there is one
proc port_net {name} {
  set net [[$::block findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    set net [[lindex [signal_pins [[lindex $loads 0] getInst] OUTPUT] 0] getNet]
  }
  return $net
}

set area_before [cell_area]

# scan flops
# SDFH has SE and SI beyond the pins of DFFHQN, so swapMaster refuses it. Each
# flop is rebuilt under its own name and place instead.
set flops {}
set async_flops 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![string match DFF* $master_name]} {
    continue
  }
  if {[$inst findITerm RESETN] ne "NULL" || [$inst findITerm SETN] ne "NULL"} {
    incr async_flops
    continue
  }
  if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $master_name -> drive suffix]} {
    error "$name: $master_name has no scan flop to take its place"
  }
  set scan_master [$db findMaster SDFHx${drive}_$suffix]
  if {$scan_master eq "NULL"} {
    error "$name: SDFHx${drive}_$suffix is not in the libraries"
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  $flop setOrient $orient
  $flop setLocation {*}$location
  $flop setPlacementStatus $status
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  lappend flops $flop
}
puts "scan flops: [llength $flops], asynchronous flops left out: $async_flops"

# clock domains
# Tracing stops with an error at an inverter, because a falling-edge flop
# would need its own place in the chain.
proc clock_port {net} {
  set start [$net getName]
  if {[dict exists $::clock_ports $start]} {
    return [dict get $::clock_ports $start]
  }
  while 1 {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        dict set ::clock_ports $start [$bterm getName]
        return [$bterm getName]
      }
    }
    set source [driver $net]
    if {$source eq ""} {
      error "clock net $start has no driver"
    }
    set inst [$source getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $inst]} {
      set net [[lindex [signal_pins $inst INPUT] 0] getNet]
    } else {
      error "clock net $start reaches [$inst getName] ([[$inst getMaster] getName])"
    }
  }
}

set clock_ports [dict create]
set domains [dict create]
foreach flop $flops {
  set domain [clock_port [[$flop findITerm CLK] getNet]]
  dict set domain_of [$flop getName] $domain
  dict lappend domains $domain $flop
}
foreach domain [dict keys $domains] {
  if {$domain ni $domain_order} {
    lappend domain_order $domain
  }
  puts "$domain: [llength [dict get $domains $domain]] flops"
}

# flops fed from another domain
# Synchronizer first stages and held-data registers must not end a chain or
# precede a lockup latch, because the crossing check would then see a first
# stage drive more than its next stage.
set foreign_fed [dict create]
foreach flop $flops {
  set net [[$flop findITerm D] getNet]
  for {set step 0} {$step < 8 && $net ne "NULL"} {incr step} {
    set source [driver $net]
    if {$source eq ""} {
      break
    }
    set inst [$source getInst]
    set source_name [$inst getName]
    if {[dict exists $domain_of $source_name]} {
      if {[dict get $domain_of $source_name] ne [dict get $domain_of [$flop getName]]} {
        dict set foreign_fed [$flop getName] 1
      }
      break
    }
    if {![regexp {^(BUF|HB\d|INV)} [[$inst getMaster] getName]]} {
      break
    }
    set net [[lindex [signal_pins $inst INPUT] 0] getNet]
  }
}
puts "flops fed from another domain: [dict size $foreign_fed]"

# chain lengths
set flop_count [llength $flops]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count)}]
}

# pieces
# The domains are laid end to end and cut into chains, and each share of a
# domain is a strip of its flops, taken south to north.
set pieces {}
set queue {}
foreach domain $domain_order {
  if {[dict exists $domains $domain]} {
    set cells {}
    foreach flop [dict get $domains $domain] {
      lappend cells [list $flop {*}[$flop getLocation]]
    }
    lappend queue $domain [lsort -integer -index 2 [lsort -integer -index 1 $cells]]
  }
}
foreach length $lengths {
  set chain_pieces {}
  while {$length > 0} {
    set cells [lindex $queue 1]
    set take [expr {min($length, [llength $cells])}]
    lappend chain_pieces [lindex $queue 0] [lrange $cells 0 [expr {$take - 1}]]
    lset queue 1 [lrange $cells $take end]
    if {![llength [lindex $queue 1]]} {
      set queue [lrange $queue 2 end]
    }
    incr length -$take
  }
  lappend pieces $chain_pieces
}

# order within a piece
# A serpentine over columns from west to east. A column width of sqrt(3 A / n)
# for n flops over an area A balances the runs between columns against the
# zigzag inside them.
proc serpentine {cells} {
  set xs [lmap cell $cells {lindex $cell 1}]
  set ys [lmap cell $cells {lindex $cell 2}]
  set width [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], $::dbu)}]
  set height [expr {max([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys], $::dbu)}]
  set column_width [expr {max(int(sqrt(3.0 * $width * $height / [llength $cells])), $::dbu)}]
  set west [tcl::mathfunc::min {*}$xs]
  set keyed {}
  foreach cell $cells {
    lassign $cell inst x y
    set column [expr {($x - $west) / $column_width}]
    lappend keyed [list $inst $column [expr {$column % 2 ? -$y : $y}]]
  }
  lmap cell [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $cell 0}
}

set ordered {}
foreach chain_pieces $pieces {
  set chain_ordered {}
  foreach {domain cells} $chain_pieces {
    set order [serpentine $cells]
    if {[dict exists $foreign_fed [[lindex $order end] getName]]} {
      for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
        if {![dict exists $foreign_fed [[lindex $order $index] getName]]} {
          break
        }
      }
      if {$index < 0} {
        error "a piece of $domain holds only flops fed from another domain"
      }
      set last [lindex $order end]
      lset order end [lindex $order $index]
      lset order $index $last
    }
    lappend chain_ordered $domain $order
  }
  lappend ordered $chain_ordered
}

# stitching
set lockup_master [$db findMaster $lockup_cell]
if {$lockup_master eq "NULL"} {
  error "$lockup_cell is not in the libraries"
}
set enable_net [port_net scan_en]

# a buffer at every scan input
# The RTL leaves scan_in unread, so port buffering at placement passed these
# ports by: each chain's first flop gets its input through a buffer beside the
# port, as every other input does.
set buffer_master [$db findMaster [lindex $::env(BUFFER_CELL) 0]]
set scan_in_buffers 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm scan_in\[$chain\]]
  set net [$bterm getNet]
  if {[port_net [$bterm getName]] ne $net} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set buffer [odb::dbInst_create $block $buffer_master scan_in_${chain}_buffer]
  [$buffer findITerm A] connect $net
  set inner [odb::dbNet_create $block scan_in_${chain}_buffered]
  foreach load [$net getITerms] {
    if {[$load getInst] ne $buffer} {
      $load disconnect
      $load connect $inner
    }
  }
  [$buffer findITerm Y] connect $inner
  $buffer setLocation [expr {max([$box xMin], [[$block getCoreArea] xMin])}] \
    [expr {max([$box yMin], [[$block getCoreArea] yMin])}]
  $buffer setPlacementStatus PLACED
  incr scan_in_buffers
}
puts "scan input buffers: $scan_in_buffers"
set lockups 0
set wire 0
set lines [list "chain position domain kind instance"]
set summary {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [port_net scan_in\[$chain\]]
  set position 0
  set previous ""
  set chain_domains {}
  foreach {domain order} [lindex $ordered $chain] {
    # The lockup latch is open while the clock of the flop ahead of it is low,
    # so it passes that flop's bit half a cycle late and the next domain's
    # flop can take it despite skew between the two trees.
    if {$previous ne ""} {
      set name scan_lockup_${chain}_$position
      set latch [odb::dbInst_create $block $lockup_master $name]
      $latch setLocation {*}[$previous getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set net [odb::dbNet_create $block ${name}_q]
      [$latch findITerm Q] connect $net
      lappend lines "$chain $position [lindex $chain_domains end] lockup $name"
      incr position
      incr lockups
    }
    lappend chain_domains $domain
    foreach flop $order {
      [$flop findITerm SI] connect $net
      [$flop findITerm SE] connect $enable_net
      set output [$flop findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]_scan"]
        $output connect $net
      }
      if {$previous ne ""} {
        lassign [$previous getLocation] x y
        lassign [$flop getLocation] next_x next_y
        incr wire [expr {abs($next_x - $x) + abs($next_y - $y)}]
      }
      set previous $flop
      lappend lines "$chain $position $domain flop [$flop getName]"
      incr position
    }
  }

  # The RTL ties scan_out low, through a port buffer once buffer_ports has run.
  # A buffer is kept and fed from the chain, and a tie cell gives way.
  set port [$block findBTerm scan_out\[$chain\]]
  set port_side [$port getNet]
  set source [driver $port_side]
  if {$source ne "" && [is_buffer [$source getInst]]} {
    set input [lindex [signal_pins [$source getInst] INPUT] 0]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    # The last flop may drive a functional output port, and two ports on one
    # net would tie them together, so the chain gets a buffer of its own.
    # The tie net took the port's name when its buffer was removed. It is
    # renamed before the port leaves it, or a written netlist would join the
    # tie and the chain under one name.
    set tie_net $port_side
    $port disconnect
    if {[$tie_net getName] eq [$port getName]} {
      $tie_net rename "scan_out_${chain}_tie"
    }
    set port_net [odb::dbNet_create $block [$port getName]]
    $port connect $port_net
    set buffer [odb::dbInst_create $block [$db findMaster [lindex $::env(BUFFER_CELL) 0]] "scan_out_${chain}_buffer"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation {*}[$previous getLocation]
    $buffer setPlacementStatus PLACED
  }
  set tie [expr {$tie_net eq "NULL" ? "" : [driver $tie_net]}]
  if {$tie ne "" && [llength [$tie_net getITerms]] == 1 && ![llength [$tie_net getBTerms]]
      && [string match TIE* [[[$tie getInst] getMaster] getName]]} {
    odb::dbInst_destroy [$tie getInst]
    odb::dbNet_destroy $tie_net
  }
  lappend summary [format "chain %2d: %5d flops, %s" $chain [expr {$position - [llength $chain_domains] + 1}] \
    [join $chain_domains " > "]]
}

# supplies of the new cells
global_connect
set area_stitched [cell_area]

# electrical repair in the primary Vt
# The functional constraints hold scan_en at 0, and repair_design skips a
# constant net. The case is lifted so that the enable gets its buffer tree.
source flow/lib/corners.tcl
read_corners
read_sdc [setting SDC_FILE constraints/func.sdc]
unset_case_analysis [get_ports scan_en]
set_dont_use $::env(DONT_USE)
set_dont_use [get_lib_cells *_ASAP7_75t_$::env(VT_REPAIR)]
estimate_parasitics -placement
repair_design

detailed_placement
check_placement -verbose
set area_after [cell_area]

# port nets keep their ports' names
# Port buffering leaves the port's name on the inner net, and a netlist
# written from the database would then join that net and the port.
set renamed 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getName] eq [$port getName]} {
    continue
  }
  set inner [$block findNet [$port getName]]
  if {$inner ne "NULL"} {
    $inner rename "[$port getName]_inner"
  }
  $net rename [$port getName]
  incr renamed
}
puts "port nets renamed: $renamed"

puts [join $summary \n]
puts [format "lockup latches: %d" $lockups]
puts [format "scan wire, flop to flop: %.0f um" [expr {$wire / double($dbu)}]]
puts [format "cell area: %.1f um2 placed, %.1f um2 with scan flops and latches, %.1f um2 after repair" \
  $area_before $area_stitched $area_after]
puts [format "added by the swap and latches: %.1f um2 (%.1f%%), by repair: %.1f um2" \
  [expr {$area_stitched - $area_before}] [expr {100.0 * ($area_stitched - $area_before) / $area_before}] \
  [expr {$area_after - $area_stitched}]]

file mkdir [file dirname $chain_file]
set channel [open $chain_file w]
puts $channel [join $lines \n]
close $channel
write_db $output_db
