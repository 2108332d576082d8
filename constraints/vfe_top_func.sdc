# vfe_top functional mode

# core clock
create_clock -name core_clk -period 7.742 [get_ports core_clk]
set_clock_uncertainty -setup 0.233 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# control clock, asynchronous to core_clk
create_clock -name ctrl_clk -period 20.0 [get_ports ctrl_clk]
set_clock_uncertainty -setup 0.6 [get_clocks ctrl_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ctrl_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test inputs
# test_mode at 0 puts the reset synchronizers back in the reset paths, as in normal operation.
set_case_analysis 0 [get_ports test_mode]
# scan_en is held at 0 because this mode times the function; the flow repairs the shift paths in
# the shift mode. The hand-off views are written with FLOW_SCAN_EN_FREE set, so that they keep the
# arcs of the scan ports.
if {![info exists ::env(FLOW_SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads at the die edge
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

source /opt/signoff/sdc.tcl
set core_ref [at_mean_arrival core_clk]
set ctrl_ref [at_mean_arrival ctrl_clk]

# down-converter streams
set dc_in [get_ports {dc*}]
set_input_delay {*}$core_ref -max 3.1 $dc_in
set_input_delay {*}$core_ref -min 0.0 $dc_in

# equalizer ports
set eq_in [get_ports {eq?_phase_err[*] eq?_phase_valid}]
set eq_out [get_ports {eq?_i[*] eq?_q[*] eq?_valid eq?_seg_sync eq?_field_sync}]
set_input_delay {*}$core_ref -max 5.0 $eq_in
set_input_delay {*}$core_ref -min 0.0 $eq_in
set_output_delay {*}$core_ref -max 5.0 $eq_out
set_output_delay {*}$core_ref -min 0.0 $eq_out

# configuration and status links
set link_in [get_ports {cfg_data[*] cfg_valid sts_ready}]
set link_out [get_ports {cfg_ready sts_data[*] sts_valid}]
set_input_delay {*}$ctrl_ref -max 10.0 $link_in
set_input_delay {*}$ctrl_ref -min 0.0 $link_in
set_output_delay {*}$ctrl_ref -max 10.0 $link_out
set_output_delay {*}$ctrl_ref -min 0.0 $link_out

# scan ports
# The top's own chains end on the last port, which holds the control domain.
set chains [llength [get_ports {scan_in[*]}]]
set ctrl_chain [expr {$chains - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $ctrl_chain} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set ctrl_scan_in [get_ports "scan_in\[$ctrl_chain\]"]
set ctrl_scan_out [get_ports "scan_out\[$ctrl_chain\]"]
set_input_delay {*}$core_ref -max 1.0 [get_ports scan_en]
set_input_delay {*}$core_ref -min 0.0 [get_ports scan_en]
set_input_delay {*}$core_ref -max 3.1 $core_scan_in
set_input_delay {*}$core_ref -min 0.0 $core_scan_in
set_output_delay {*}$core_ref -max 3.1 $core_scan_out
set_output_delay {*}$core_ref -min 0.0 $core_scan_out
set_input_delay {*}$ctrl_ref -max 3.1 $ctrl_scan_in
set_input_delay {*}$ctrl_ref -min 0.0 $ctrl_scan_in
set_output_delay {*}$ctrl_ref -max 3.1 $ctrl_scan_out
set_output_delay {*}$ctrl_ref -min 0.0 $ctrl_scan_out

# asynchronous resets
# Both raw resets assert at any time and are released through a synchronizer of their own
# domain, so only their wire to the synchronizers is bounded, and no hold applies.
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
set_input_delay -clock ctrl_clk 0.0 [get_ports ctrl_rst_n]
set raw_resets [get_ports {core_rst_n ctrl_rst_n}]
set_max_delay 5.0 -ignore_clock_latency -from $raw_resets
set_false_path -hold -from $raw_resets

# clock-domain crossings
# Requests and answers cross by a four-phase handshake whose data is held stable until the
# synchronized strobe captures it, at least two cycles of the receiving clock later. Every path
# between the domains is bounded to one core_clk period, so the data is settled by then.
set_max_delay 7.742 -ignore_clock_latency -from [get_clocks ctrl_clk] -to [get_clocks core_clk]
set_max_delay 7.742 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ctrl_clk]
set_false_path -hold -from [get_clocks ctrl_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ctrl_clk]
