# times are in ps and loads in fF, the kit's units. The memories' Liberty is in ns and pF, and a session that reads
# it first would scale every figure below by a thousand.
if {abs([sta::unit_scale time] / 1e-12 - 1) > 1e-3 || abs([sta::unit_scale capacitance] / 1e-15 - 1) > 1e-3} {
    error "docdec constraints need ps and fF: read the kit's cell libraries before the memories"
}

# port budgets count from the mean clock arrival, with the helpers that ship with the signoff command
set signoff_home [file dirname [file dirname [file normalize [file readlink [auto_execok signoff]]]]]
source [file join $signoff_home sdc.tcl]

# clocks
# the tester drives all three clock ports from one 100 MHz clock, so the three are timed together here.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test controls
# test_mode is high throughout test, which makes each synchronized reset follow its pin.
set_case_analysis 1 [get_ports test_mode]
# scan_en is high while the chains shift, which selects the scan input of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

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

# port budget
# every data port gets 4 ns of the 10 ns tester period outside the block, in and out, as the ring does in
# functional operation. That leaves 6 ns less uncertainty between a port and its first or last flop.
set outside 4000

# lane interfaces and pass-through, fab_clk
set fab_outside [at_mean_arrival fab_clk]
set fab_inputs [get_ports {lane*_tdata[*] lane*_tkeep[*] lane*_tlast lane*_tvalid pass_in[*]}]
set_input_delay {*}$fab_outside -max $outside $fab_inputs
set_input_delay {*}$fab_outside -min 0 $fab_inputs
set fab_outputs [get_ports {lane*_tready pass_out[*]}]
set_output_delay {*}$fab_outside -max $outside $fab_outputs
set_output_delay {*}$fab_outside -min 0 $fab_outputs

# column output, core_clk
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max $outside [get_ports col_tready]
set_input_delay {*}$core_outside -min 0 [get_ports col_tready]
set core_outputs [get_ports {col_tdata[*] col_tkeep[*] col_tlast col_tvalid}]
set_output_delay {*}$core_outside -max $outside $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# register ring, ring_clk
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$ring_outside -max $outside $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring_outside -max $outside $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# resets
# in test the tester drives the reset pins, and test_mode takes each one straight to its own domain's flops, so here
# they are timed as ordinary inputs of their clocks.
foreach {pin clock_outside} [list core_rst_n $core_outside fab_rst_n $fab_outside ring_rst_n $ring_outside] {
    set_input_delay {*}$clock_outside -max $outside [get_ports $pin]
    set_input_delay {*}$clock_outside -min 0 [get_ports $pin]
}

# scan chains
# a chain can start and end in any of the three domains, so the scan ports are timed against every clock.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_outside -max $outside $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max $outside $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs
foreach clock_outside [list $fab_outside $ring_outside] {
    set_input_delay {*}$clock_outside -max $outside -add_delay $scan_inputs
    set_input_delay {*}$clock_outside -min 0 -add_delay $scan_inputs
    set_output_delay {*}$clock_outside -max $outside -add_delay $scan_outputs
    set_output_delay {*}$clock_outside -min 0 -add_delay $scan_outputs
}
