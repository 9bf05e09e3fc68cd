source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name mclk -period 8.695 [get_ports mclk]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.261 [get_clocks mclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks {mclk hclk}]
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
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
# The cells' own fanout limit, so that repair builds buffer trees for it
# from placement on.
set_max_fanout 8 [current_design]

set mclk_outside [at_mean_arrival mclk]
set hclk_outside [at_mean_arrival hclk]

# MCLK: STREAMS
set streams_in [get_ports {drv*_valid drv*_data[*] cmp*_valid cmp*_data[*]}]
set streams_out [get_ports {drv*_ready cmp*_ready}]
set_input_delay {*}$mclk_outside -max 3.5 $streams_in
set_input_delay {*}$mclk_outside -min 0.0 $streams_in
set_output_delay {*}$mclk_outside -max 3.5 $streams_out
set_output_delay {*}$mclk_outside -min 0.0 $streams_out

# MCLK: RUN CONTROL
set run_in [get_ports {run_start run_stop}]
set_input_delay {*}$mclk_outside -max 4.7 $run_in
set_input_delay {*}$mclk_outside -min 0.0 $run_in

# MCLK: SCAN
# Chains 0 to 33 are on mclk, chain 34 on hclk. The chain ports stay real
# paths in this mode, to and from the flops and the partitions' chain pins.
set mclk_scan_in {}
set mclk_scan_out {}
for {set chain 0} {$chain < 34} {incr chain} {
  lappend mclk_scan_in "scan_in\[$chain\]"
  lappend mclk_scan_out "scan_out\[$chain\]"
}
set mclk_scan_in [get_ports $mclk_scan_in]
set mclk_scan_out [get_ports $mclk_scan_out]
set hclk_scan_in [get_ports {scan_in[34]}]
set hclk_scan_out [get_ports {scan_out[34]}]
set_input_delay {*}$mclk_outside -max 2.5 $mclk_scan_in
set_input_delay {*}$mclk_outside -min 0.0 $mclk_scan_in
set_output_delay {*}$mclk_outside -max 2.5 $mclk_scan_out
set_output_delay {*}$mclk_outside -min 0.0 $mclk_scan_out
if {[info exists ::flow_scan_enable_free] && $::flow_scan_enable_free} {
  set_input_delay {*}$mclk_outside -max 2.5 [get_ports scan_en]
  set_input_delay {*}$mclk_outside -min 0.0 [get_ports scan_en]
  # scan_en switches only at the shift clock, so the flow gives its paths
  # four cycles and keeps their hold check on the launching edge.
  set_multicycle_path -setup 4 -from [get_ports scan_en]
  set_multicycle_path -hold 3 -from [get_ports scan_en]
}

# HCLK: AHB-LITE AND INTERRUPT
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}]
set_input_delay {*}$hclk_outside -max 10.0 $ahb_in
set_input_delay {*}$hclk_outside -min 0.0 $ahb_in
set_output_delay {*}$hclk_outside -max 10.0 $ahb_out
set_output_delay {*}$hclk_outside -min 0.0 $ahb_out

# HCLK: SCAN
set_input_delay {*}$hclk_outside -max 2.5 $hclk_scan_in
set_input_delay {*}$hclk_outside -min 0.0 $hclk_scan_in
set_output_delay {*}$hclk_outside -max 2.5 $hclk_scan_out
set_output_delay {*}$hclk_outside -min 0.0 $hclk_scan_out

# RESETS
# mrst_n asserts asynchronously and is released through the reset
# synchronisers, in the partitions too, so only its setup side is bounded,
# by one period of mclk. hrst_n is released synchronously to hclk, as
# AHB-Lite requires, and resets the hclk flops directly, so its recovery and
# removal are timed at the AHB input budget.
set_false_path -hold -from [get_ports mrst_n]
set_max_delay 8.695 -ignore_clock_latency -from [get_ports mrst_n]
set_input_delay {*}$hclk_outside -max 10.0 [get_ports hrst_n]
set_input_delay {*}$hclk_outside -min 0.0 [get_ports hrst_n]

# CROSSINGS
# The bridge and the interrupt cross between the clocks through two-flop
# synchronisers, and the bridge's address, data and answer are held stable
# in their own domain while the toggle crosses. Each crossing is bounded by
# one mclk period, well inside the two periods of the far clock that the
# synchroniser takes, and its hold check is dropped, because the clocks have
# no phase relation.
set to_mclk [get_pins {u_bridge_mclk.u_request_sync.stage1_reg/D u_bridge_mclk.u_hclk_reset_sync.stage1_reg/D \
  access_addr[*]_reg/D access_write_reg/D access_wdata[*]_reg/D}]
# Request toggle, hclk reset flag and held request into mclk, one mclk period
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks hclk] -to $to_mclk
# No hold check on them, since hclk and mclk have no phase relation
set_false_path -hold -from [get_clocks hclk] -to $to_mclk

set to_hclk [get_pins {u_bridge_hclk.u_ack_sync.stage1_reg/D u_bridge_hclk.u_mclk_reset_sync.stage1_reg/D \
  u_interrupt.u_irq_sync.stage1_reg/D ahb_hrdata[*]_reg/D ahb_hresp_reg/D ahb_hreadyout_reg/D}]
# Acknowledge toggle, mclk reset flag, interrupt and held answer into hclk
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks mclk] -to $to_hclk
# No hold check on them, since mclk and hclk have no phase relation
set_false_path -hold -from [get_clocks mclk] -to $to_hclk
