# vfe_top scan shift mode

# The tester drives one 25 MHz scan clock into both clock ports.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name ctrl_clk -period 40.0 [get_ports ctrl_clk]
set_clock_uncertainty -setup 1.2 [get_clocks {core_clk ctrl_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk ctrl_clk}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Shift mode: every flop takes its scan input, every clock gate is open, no SRAM is enabled and
# the raw resets reach the flops around the synchronizers. The flow's shift passes set
# FLOW_SCAN_EN_FREE and leave scan_en free, so that it is timed against the scan clock like the
# other inputs and its tree is built for 40 ns, not for core_clk.
if {![info exists ::env(FLOW_SCAN_EN_FREE)]} {
  set_case_analysis 1 [get_ports scan_en]
}
set_case_analysis 1 [get_ports test_mode]

# drivers and loads at the die edge
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

source /opt/signoff/sdc.tcl
set core_ref [at_mean_arrival core_clk]
set ctrl_ref [at_mean_arrival ctrl_clk]

# The last chain holds the flops of the control domain.
set chains [llength [get_ports {scan_in[*]}]]
set ctrl_chain [expr {$chains - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $ctrl_chain} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}

# every port at 16 ns outside the die
set core_in [concat [get_ports {dc* eq?_phase_err[*] eq?_phase_valid core_rst_n scan_en test_mode}] $core_scan_in]
set core_out [concat [get_ports {eq?_i[*] eq?_q[*] eq?_valid eq?_seg_sync eq?_field_sync}] $core_scan_out]
set ctrl_in [get_ports "cfg_data\[*\] cfg_valid sts_ready ctrl_rst_n scan_in\[$ctrl_chain\]"]
set ctrl_out [get_ports "cfg_ready sts_data\[*\] sts_valid scan_out\[$ctrl_chain\]"]
set_input_delay {*}$core_ref -max 16.0 $core_in
set_input_delay {*}$core_ref -min 0.0 $core_in
set_output_delay {*}$core_ref -max 16.0 $core_out
set_output_delay {*}$core_ref -min 0.0 $core_out
set_input_delay {*}$ctrl_ref -max 16.0 $ctrl_in
set_input_delay {*}$ctrl_ref -min 0.0 $ctrl_in
set_output_delay {*}$ctrl_ref -max 16.0 $ctrl_out
set_output_delay {*}$ctrl_ref -min 0.0 $ctrl_out

# clock-domain crossings
# No chain mixes core_clk and ctrl_clk, so no shift path runs between the two trees. The paths that
# join the domains end on functional D inputs, which the flops ignore while scan_en is high, and in
# the functional mode they cross through synchronizers. The core tree is about 2.5 ns later than
# the control tree, which these paths would otherwise have to make up as hold delay. Setup between
# the domains stays timed against the shift period.
set_false_path -hold -from [get_clocks ctrl_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ctrl_clk]
