yosys -import

set top $::env(DESIGN_TOP)
set build $::env(FLOW_BUILD)
file mkdir $build/reports $build/synth

# kit cells and macros as black boxes
foreach lib [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -lib $lib
}

# rtl
# The macros' simulation models may be in the file list: they stay black boxes.
# Arrays are read as plain flops, not memories, because the memory passes widen
# them and rename their flops, which the RTL check then cannot pair.
set slang_args [list --top $top --ignore-assertions --no-implicit-memories]
foreach macro $::env(MACRO_NAMES) {
  lappend slang_args --blackboxed-module $macro
}
foreach dir $::env(RTL_INCLUDES) {
  lappend slang_args -I $dir
}
foreach define $::env(RTL_DEFINES) {
  lappend slang_args -D $define
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top

# generic synthesis
# The kit's adder map and the early ABC pass are left out, so that ABC maps the
# carry logic for delay together with the rest. State machines keep their RTL
# encoding (-nofsm), so that the RTL check can pair their flops.
synth -top $top -flatten -noabc -nofsm
opt -purge

# registers keep the names of the signals they drive
splitnets
yosys rename -wire -suffix _reg {t:$_*FF*_} {t:$_DLATCH*_}

# sequential mapping
set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}
set seq_lib [lsearch -inline -glob $::env(SYNTH_LIBS) *SEQ*]
techmap -map $::env(LATCH_MAP)
dfflibmap -liberty $seq_lib {*}$dont_use
opt

# combinational mapping against the core period
# ABC maps for delay but runs without a load file, so that it adds no buffer
# trees: placement buffers with real wire loads, and the cell count stays the
# logic's own.
set liberty {}
foreach lib $::env(SYNTH_LIBS) {
  lappend liberty -liberty $lib
}
abc {*}$liberty {*}$dont_use -D $::env(SYNTH_PERIOD_PS)

# netlist clean-up
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)
insbuf -buf {*}$::env(BUFFER_CELL) A Y
check -mapped -assert

write_verilog -noexpr -noattr -nohex -nodec $build/1_synth.v

# cell and area report
set macro_liberty {}
foreach lib $::env(MACRO_LIBS) {
  lappend macro_liberty -liberty $lib
}
set stat_json $build/synth/stat.json
tee -q -o $stat_json stat -json {*}$liberty {*}$macro_liberty

set unit_area {}
foreach lib [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)] {
  set channel [open $lib]
  foreach {-> cell area} [regexp -all -inline {cell\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*area\s*:\s*([0-9.eE+-]+)} [read $channel]] {
    dict set unit_area $cell $area
  }
  close $channel
}

set channel [open $stat_json]
regexp {"num_cells_by_type":\s*\{([^\}]*)\}} [read $channel] -> by_type
close $channel
set rows {}
foreach {-> cell count} [regexp -all -inline {"([^"]+)":\s*(\d+)} $by_type] {
  if {![dict exists $unit_area $cell]} {
    error "no area for cell $cell"
  }
  lappend rows [list $cell $count [expr {$count * [dict get $unit_area $cell]}]]
}

set std_count 0
set std_area 0.0
set flop_count 0
set flop_area 0.0
set macro_count 0
set macro_area 0.0
foreach row $rows {
  lassign $row cell count area
  if {[string match *_ASAP7_75t_* $cell]} {
    incr std_count $count
    set std_area [expr {$std_area + $area}]
    if {[string match $::env(FLOP_PATTERN) $cell]} {
      incr flop_count $count
      set flop_area [expr {$flop_area + $area}]
    }
  } else {
    incr macro_count $count
    set macro_area [expr {$macro_area + $area}]
  }
}
set scan_area [dict get $unit_area $::env(SCAN_FLOP)]
set scan_std_area [expr {$std_area - $flop_area + $flop_count * $scan_area}]

set report [open $build/reports/synth_stat.txt w]
puts $report [format "%-34s %8s %12s" cell count area_um2]
foreach row [lsort -integer -decreasing -index 1 $rows] {
  puts $report [format "%-34s %8d %12.3f" {*}$row]
}
puts $report ""
puts $report [format "%-34s %8d" "standard cells" $std_count]
puts $report [format "%-34s %8d" "flops to be scan flops" $flop_count]
puts $report [format "%-34s %8d" "macros" $macro_count]
puts $report [format "%-34s %12.1f um2" "standard cell area" $std_area]
puts $report [format "%-34s %12.1f um2" "with flops as $::env(SCAN_FLOP)" $scan_std_area]
puts $report [format "%-34s %12.1f um2" "macro area (liberty)" $macro_area]
close $report
log "standard cells $std_count, flops $flop_count, area [format %.1f $std_area] um2, with scan flops [format %.1f $scan_std_area] um2"
