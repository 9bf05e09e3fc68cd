read_db $::env(STAGE_INPUT)
source [file join $::env(FLOW_COMMON) libs.tcl]
source [file join $::env(FLOW_COMMON) rc.tcl]
source [file join $::env(FLOW_COMMON) checks.tcl]
source [file join $::env(FLOW_COMMON) repair.tcl]
source [file join $::env(FLOW_COMMON) report.tcl]
source [file join $::env(FLOW_COMMON) trunks.tcl]
source [file join $::env(FLOW_COMMON) gate_buffers.tcl]
source [file join [file dirname [info script]] lift.tcl]
source [file join [file dirname [info script]] strap_rows.tcl]

# CONSTRAINTS
# With the tree built, the SDC counts the port budgets from the mean clock
# arrival at the registers.
set ::clock_tree_built 1
set ::flow_scan_enable_free 1
read_sdc_checked $::env(FUNC_SDC)
# The flow's multicycle hold on scan_en counts mclk edges, and against the
# hclk registers it asks for 32 ns of hold. scan_en is held in both of
# sign-off's modes, so the flow drops that check.
set_false_path -hold -from [get_ports scan_en] -to [get_clocks hclk]
set_dont_use $::env(DONT_USE)

set padded [exec python3 scripts/padding.py $::env(KIT_CELL_LEF) $::env(PAD_SIGNAL_PINS)]
set_placement_padding -masters $padded -left $::env(PAD_SITES) -right $::env(PAD_SITES)
set_routing_layers -signal $::env(SIGNAL_ROUTING) -clock $::env(TRUNK_ROUTING)

# Standard cells in the database
proc standard_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    incr count [expr {![[$inst getMaster] isBlock]}]
  }
  return $count
}
set cells [standard_cells]

estimate_parasitics -placement
set reports [file join $::env(BUILD_DIR) reports]
report_corners "tree built" $reports/4_cts.txt w

# SETUP AND HOLD
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
repair_timing -setup -skip_pin_swap
puts "removed [remove_buffer_chains] chained repair buffers"
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -skip_buffering
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
# The hold buffers on the gated limit registers and the partitions' inputs
# share nets with the long paths across the groups, so setup is repaired
# once more behind them.
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
global_connect

# DETAILED PLACEMENT
# The hold buffers crowd the rows above the partitions' pins, and
# legalising them moves cells of the long paths across the groups by up to
# 200 um. Setup and hold are repaired once more on the legal placement.
lift_out_of_strip
set held [hold_tree_cells]
detailed_placement
release_tree_cells $held
estimate_parasitics -placement
report_corners "repaired, legalised" $reports/4_cts.txt a
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
global_connect
lift_out_of_strip
set held [hold_tree_cells]
detailed_placement
release_tree_cells $held
# Sizing only, for what the second legalisation moved
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -skip_buffering
set held [hold_tree_cells]
detailed_placement
release_tree_cells $held
optimize_mirroring
check_placement -verbose
check_strip

# TIMING
estimate_parasitics -placement
check_constraints $::env(ASYNC_INPUTS)
report_corners "repaired, placed" $reports/4_cts.txt a
report_checks -corner slow -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $reports/4_cts_setup.txt
report_checks -corner fast -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $reports/4_cts_hold.txt
report_clock_latencies $reports/4_cts_clock.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_electrical.txt

set summary [open $reports/4_cts.txt a]
puts $summary "  standard cells [standard_cells], [expr {[standard_cells] - $cells}] added by repair"
puts $summary "  tree cells with trunk pins under Metal5 straps [tree_cells_under_straps $::env(TRUNK_PIN_REACH)]"
close $summary
puts [exec cat $reports/4_cts.txt]

write_db $::env(STAGE_OUTPUT)
