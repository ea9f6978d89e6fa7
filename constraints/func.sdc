# times are in ps and loads in fF, the kit's units. The memories' Liberty is in ns and pF, and a session that reads
# it first would scale every figure below by a thousand.
if {abs([sta::unit_scale time] / 1e-12 - 1) > 1e-3 || abs([sta::unit_scale capacitance] / 1e-15 - 1) > 1e-3} {
    error "docdec constraints need ps and fF: read the kit's cell libraries before the memories"
}

# port budgets count from the mean clock arrival, with the helpers that ship with the signoff command
set signoff_home [file dirname [file dirname [file normalize [file readlink [auto_execok signoff]]]]]
source [file join $signoff_home sdc.tcl]

# clocks
create_clock -name core_clk -period 1250 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

create_clock -name fab_clk -period 1000 [get_ports fab_clk]
set_clock_uncertainty -setup 30 [get_clocks fab_clk]
set_clock_uncertainty -hold 10 [get_clocks fab_clk]

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test controls
# test_mode and scan_en are held low in functional operation, which removes the reset bypass and the scan muxes.
set_case_analysis 0 [get_ports test_mode]
# scan_en also holds the clock gates' test enables low, so the gates follow their functional enables.
set_case_analysis 0 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memories have a typical view only, so their own delays get 10% each way
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# lane inputs, north, fab_clk
set fab_outside [at_mean_arrival fab_clk]
set lane_inputs [get_ports {lane*_tdata[*] lane*_tkeep[*] lane*_tlast lane*_tvalid}]
set_input_delay {*}$fab_outside -max 450 $lane_inputs
set_input_delay {*}$fab_outside -min 0 $lane_inputs
set_output_delay {*}$fab_outside -max 450 [get_ports lane*_tready]
set_output_delay {*}$fab_outside -min 0 [get_ports lane*_tready]

# pass-through, west to east, fab_clk
set_input_delay {*}$fab_outside -max 500 [get_ports {pass_in[*]}]
set_input_delay {*}$fab_outside -min 0 [get_ports {pass_in[*]}]
set_output_delay {*}$fab_outside -max 500 [get_ports {pass_out[*]}]
set_output_delay {*}$fab_outside -min 0 [get_ports {pass_out[*]}]

# column output, south, core_clk
set core_outside [at_mean_arrival core_clk]
set column_outputs [get_ports {col_tdata[*] col_tkeep[*] col_tlast col_tvalid}]
set_output_delay {*}$core_outside -max 500 $column_outputs
set_output_delay {*}$core_outside -min 0 $column_outputs
set_input_delay {*}$core_outside -max 500 [get_ports col_tready]
set_input_delay {*}$core_outside -min 0 [get_ports col_tready]

# register ring, east, ring_clk
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 4000 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_data[*] ring_out_valid}]

# scan ports
# the chains are stitched after placement. Until then scan_in drives nothing and scan_out is tied low, and bounds on
# them would match no path, so they are set only once the scan_in nets have loads.
if {[llength [get_pins -quiet -of_objects [get_nets -quiet {scan_in[*]}]]]} {
    set scan_inputs [get_ports {scan_in[*]}]
    set scan_outputs [get_ports {scan_out[*]}]
    # scan_in is ignored by the scan muxes in functional operation, so it has no port budget in this mode. It is
    # bounded like the reset pins to keep the first flop of each chain near its port, and hold is left out.
    set_max_delay 1000 -ignore_clock_latency -from $scan_inputs
    set_false_path -hold -from $scan_inputs
    # scan_out has no meaning in functional operation and is bounded in the same way as scan_in, without hold.
    set_max_delay 1000 -ignore_clock_latency -to $scan_outputs
    set_false_path -hold -to $scan_outputs
}

# resets
set reset_pins [get_ports {core_rst_n fab_rst_n ring_rst_n}]
# the reset pins are asynchronous and each reaches only its own domain's synchronizer. The path is bounded to one
# fab_clk period, and hold is left to the synchronizer.
set_max_delay 1000 -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins

# clock crossings
# the three clocks are asynchronous and meet only at synchronizers, Gray-coded FIFO pointers and held handshake data.
# Each direction is bounded to one fab_clk period so that a value reaches its first synchronizer stage within a cycle
# of the faster clock. Hold is not checked because the two edges have no fixed relation.

# the lane FIFO macros take wclk from fab_clk and rclk from core_clk. Their Liberty has no arc from wclk to
# rdata_out, so the stored word is never a timed path and needs no exception. The read is safe because the write
# pointer crosses only after the word has been written.

# write pointers, document ends and the flush handshake cross from fab to core
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
# hold across the asynchronous fab to core crossing is left to the synchronizers
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# read pointers and the flush handshake cross from core to fab
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
# hold across the asynchronous core to fab crossing is left to the synchronizers
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]

# ring requests with their held address and data cross from ring to core
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# hold across the asynchronous ring to core crossing is left to the synchronizers
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# acknowledges with held read data, the core reset and the table clear cross from core to ring
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# hold across the asynchronous core to ring crossing is left to the synchronizers
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# the only path from fab_clk to ring_clk is the scan chain through its lockup latch, which exists once the chains
# are stitched and shifts only in the shift mode. Its scan-in check is still timed here, so it is bounded like the
# other crossings.
if {[llength [get_pins -quiet -of_objects [get_nets -quiet {scan_in[*]}]]]} {
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks ring_clk]
    # hold across the asynchronous fab to ring crossing is left to the shift mode, where the clocks are one
    set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks ring_clk]
}
