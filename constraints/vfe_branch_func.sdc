# vfe_branch functional mode

# core clock
create_clock -name core_clk -period 7.742 [get_ports core_clk]
set_clock_uncertainty -setup 0.233 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# scan enable
# Held at 0 because this mode times the function; the flow repairs the shift paths in the shift
# mode. The partition's timing views are written with FLOW_SCAN_EN_FREE set, so that they keep
# the arcs of the scan inputs for the top's shift mode.
if {![info exists ::env(FLOW_SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads at the partition edge
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

source /opt/signoff/sdc.tcl
set core_ref [at_mean_arrival core_clk]

# Every port below is registered next to its pin, so the partition keeps 1.642 ns of the cycle
# and the top gets the remaining 6.1 ns for its wires across the die.
set port_budget 6.1

# down-converter stream
set stream_in [get_ports {in_i[*] in_q[*] in_valid}]
set_input_delay {*}$core_ref -max $port_budget $stream_in
set_input_delay {*}$core_ref -min 0.0 $stream_in

# register bus
set bus_in [get_ports {rb_req rb_we rb_addr[*] rb_wdata[*]}]
set bus_out [get_ports {rb_ack rb_rdata[*]}]
set_input_delay {*}$core_ref -max $port_budget $bus_in
set_input_delay {*}$core_ref -min 0.0 $bus_in
set_output_delay {*}$core_ref -max $port_budget $bus_out
set_output_delay {*}$core_ref -min 0.0 $bus_out

# time-base controls
set time_base_in [get_ports {tb_rd_strobe tb_rd_load tb_rd_addr[*] tb_acquire}]
set_input_delay {*}$core_ref -max $port_budget $time_base_in
set_input_delay {*}$core_ref -min 0.0 $time_base_in

# delay-buffer stream and pointers
set buffer_out [get_ports {out_* buf_*}]
set_output_delay {*}$core_ref -max $port_budget $buffer_out
set_output_delay {*}$core_ref -min 0.0 $buffer_out

# correlator results
set peak_out [get_ports {peak_* locked}]
set_output_delay {*}$core_ref -max $port_budget $peak_out
set_output_delay {*}$core_ref -min 0.0 $peak_out

# core reset from the top's synchronizer, released on core_clk
# The reset fans out to every flop, so the partition gets 4.242 ns for its reset tree.
set_input_delay {*}$core_ref -max 3.5 [get_ports core_rst_n]
set_input_delay {*}$core_ref -min 0.0 [get_ports core_rst_n]

# scan ports, timed only where scan_en is free
set_input_delay {*}$core_ref -max 1.0 [get_ports scan_en]
set_input_delay {*}$core_ref -min 0.0 [get_ports scan_en]
set_input_delay {*}$core_ref -max $port_budget [get_ports {scan_in[*]}]
set_input_delay {*}$core_ref -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_ref -max $port_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_ref -min 0.0 [get_ports {scan_out[*]}]

# SRAM read data
# The wrappers capture read data at the second edge after the read and assert that no access
# follows a read in the next cycle, so A_DOUT holds for two cycles.
set srams [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*"]
set sram_clocks [get_pins -of_objects $srams -filter "lib_pin_name == A_CLK"]
set sram_data [get_pins -of_objects $srams -filter "direction == output"]
set_multicycle_path 2 -setup -from $sram_clocks -through $sram_data
set_multicycle_path 1 -hold -from $sram_clocks -through $sram_data
