# vfe_branch scan shift mode

# scan clock on the core clock port
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Shift mode: every flop takes its scan input, every clock gate is open and no SRAM is enabled.
# The flow's shift passes set FLOW_SCAN_EN_FREE and leave scan_en free, so that it is timed
# against the scan clock like the other inputs and its tree is built for 40 ns, not for core_clk.
if {![info exists ::env(FLOW_SCAN_EN_FREE)]} {
  set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads at the partition edge
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

source /opt/signoff/sdc.tcl
set core_ref [at_mean_arrival core_clk]

# The top gives its scan ports 16 ns outside the chip and keeps 4 ns for its own wires, so every
# partition port gets 20 ns outside the partition.
set port_budget 20.0
set inputs [get_ports {in_* rb_req rb_we rb_addr[*] rb_wdata[*] tb_* core_rst_n scan_en scan_in[*]}]
set outputs [get_ports {rb_ack rb_rdata[*] out_* buf_* peak_* locked scan_out[*]}]

# scan chains and functional ports
set_input_delay {*}$core_ref -max $port_budget $inputs
set_input_delay {*}$core_ref -min 0.0 $inputs
set_output_delay {*}$core_ref -max $port_budget $outputs
set_output_delay {*}$core_ref -min 0.0 $outputs
