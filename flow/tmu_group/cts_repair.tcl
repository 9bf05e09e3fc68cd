read_db $::env(STAGE_INPUT)
source [file join $::env(FLOW_COMMON) libs.tcl]
source [file join $::env(FLOW_COMMON) rc.tcl]
source [file join $::env(FLOW_COMMON) checks.tcl]
source [file join $::env(FLOW_COMMON) repair.tcl]
source [file join $::env(FLOW_COMMON) report.tcl]

# CONSTRAINTS
# With the tree built, the SDC counts the port budgets from the mean clock
# arrival at the registers.
set ::clock_tree_built 1
set ::flow_scan_enable_free 1
read_sdc_checked $::env(FUNC_SDC)
set_dont_use $::env(DONT_USE)

set padded [exec python3 scripts/padding.py $::env(KIT_CELL_LEF) $::env(PAD_SIGNAL_PINS)]
set_placement_padding -masters $padded -left $::env(PAD_SITES) -right $::env(PAD_SITES)
set_routing_layers -signal $::env(SIGNAL_ROUTING) -clock $::env(TRUNK_ROUTING)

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
global_connect

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring

# CLOCK GATES AND THEIR BUFFERS
# As at the top, but after the mirroring, which can flip a buffer and take
# its input from over the gate's output. In r28, 15 of the 16 gates that
# drive one buffer had its input 0.4 to 4.7 um to the side and 2.1 to
# 13.9 um above or below their output (one shape off the trunk layers left
# at the end).
source [file join $::env(FLOW_COMMON) trunks.tcl]
source [file join $::env(FLOW_COMMON) gate_buffers.tcl]
lassign [buffers_to_gates] pairs paired
set held [hold_tree_cells]
detailed_placement
release_tree_cells $held
puts "clock gates that drive one buffer: $pairs, buffers moved over the gate's output: $paired"
check_placement -verbose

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
puts [exec cat $reports/4_cts.txt]

write_db $::env(STAGE_OUTPUT)
