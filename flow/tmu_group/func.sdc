source /opt/signoff/sdc.tcl

# CLOCK
create_clock -name mclk -period 8.695 [get_ports mclk]
set_clock_uncertainty -setup 0.261 [get_clocks mclk]
set_clock_uncertainty -hold 0.05 [get_clocks mclk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# MODE
# Functional mode holds test_mode and scan_en low. The flow sets
# flow_scan_enable_free to leave scan_en switching, so that placement and
# hold repair also see the shift paths.
set_case_analysis 0 [get_ports test_mode]
if {![info exists ::flow_scan_enable_free] || !$::flow_scan_enable_free} {
  set_case_analysis 0 [get_ports scan_en]
}

# PORT ELECTRICAL
set inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports mclk]
set_load 0.010 [all_outputs]

set outside [at_mean_arrival mclk]

# STREAMS
# The top's 3.5 ns plus the south strip's port buffer and wire.
set streams_in [get_ports {drv_valid drv_data[*] cmp_valid cmp_data[*]}]
set streams_out [get_ports {drv_ready cmp_ready}]
set_input_delay {*}$outside -max 4.2 $streams_in
set_input_delay {*}$outside -min 0.0 $streams_in
set_output_delay {*}$outside -max 4.2 $streams_out
set_output_delay {*}$outside -min 0.0 $streams_out

# RUN CONTROL AND CONFIGURATION
# These come from and go to top flops in the strip above the partition.
set control_in [get_ports {run_start run_stop cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set control_out [get_ports {cfg_ack cfg_error cfg_rdata[*]}]
set_input_delay {*}$outside -max 2.5 $control_in
set_input_delay {*}$outside -min 0.0 $control_in
set_output_delay {*}$outside -max 2.5 $control_out
set_output_delay {*}$outside -min 0.0 $control_out

# RESULTS
set results [get_ports {res_valid res_data[*]}]
set_output_delay {*}$outside -max 2.5 $results
set_output_delay {*}$outside -min 0.0 $results

# SCAN
# The chain ports are real paths in this mode too, from the top's ports.
set scan_in_ports [get_ports {scan_in[*]}]
set scan_out_ports [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 2.5 $scan_in_ports
set_input_delay {*}$outside -min 0.0 $scan_in_ports
set_output_delay {*}$outside -max 2.5 $scan_out_ports
set_output_delay {*}$outside -min 0.0 $scan_out_ports
if {[info exists ::flow_scan_enable_free] && $::flow_scan_enable_free} {
  set_input_delay {*}$outside -max 2.5 [get_ports scan_en]
  set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
}

# RESET
# mrst_n asserts asynchronously and is released through the reset
# synchroniser, so only its setup side is bounded, by one clock period.
set_false_path -hold -from [get_ports mrst_n]
set_max_delay 8.695 -ignore_clock_latency -from [get_ports mrst_n]
