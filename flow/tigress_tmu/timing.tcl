read_db $::env(STAGE_INPUT)
source [file join $::env(FLOW_COMMON) libs.tcl]
source [file join $::env(FLOW_COMMON) rc.tcl]
source [file join $::env(FLOW_COMMON) checks.tcl]
source [file join $::env(FLOW_COMMON) repair.tcl]
set ::flow_scan_enable_free 1
read_sdc_checked $::env(FUNC_SDC)
set_dont_use $::env(DONT_USE)

set padded [exec python3 scripts/padding.py $::env(KIT_CELL_LEF) $::env(PAD_SIGNAL_PINS)]
set_placement_padding -masters $padded -left $::env(PAD_SITES) -right $::env(PAD_SITES)
set_routing_layers -signal $::env(SIGNAL_ROUTING) -clock $::env(CLOCK_ROUTING)

# REPAIR
# Repeaters at least every MAX_WIRE_LENGTH, as in the partition.
estimate_parasitics -placement
report_worst_slack -max
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
global_connect

# DETAILED PLACEMENT
detailed_placement

# SETUP REPAIR
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
puts "removed [remove_buffer_chains] chained repair buffers"
estimate_parasitics -placement
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
repair_timing -setup -skip_pin_swap -skip_buffering
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# PLACED TIMING
estimate_parasitics -placement
check_constraints $::env(ASYNC_INPUTS)
check_supplies

set reports [file join $::env(BUILD_DIR) reports]
report_checks -corner slow -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $reports/3_place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.txt
report_design_area
set summary [open $reports/3_place.txt w]
puts $summary "corner slow, parasitics estimated from placement, partitions by their slow view"
# Each clock's worst slack over every path group that it captures.
foreach clock {mclk hclk} {
  set slacks {}
  foreach path [find_timing_paths -path_delay max -corner slow -to [get_clocks $clock] -group_path_count 1] {
    lappend slacks [expr {[$path slack] * 1e9}]
  }
  if {![llength $slacks]} {
    flow_fail "no path ends on $clock"
  }
  puts $summary [format "%s worst slack %.3f ns" $clock [tcl::mathfunc::min {*}$slacks]]
}
puts $summary [format "wns %.3f ns" [sta::worst_slack -max -corner slow]]
puts $summary [format "tns %.3f ns" [sta::total_negative_slack -max -corner slow]]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  incr cells [expr {![[$inst getMaster] isBlock]}]
}
puts $summary "placed standard cells $cells"
close $summary

# STATIC IR DROP
# An estimate of the top's own cells at a uniform activity of 0.2, fed at
# the TopMetal1 pins. The partitions' views carry no power. The top's share
# of the drop is 1.0% of the supply.
set_power_activity -input -activity 0.2
set_power_activity -global -activity 0.2
report_power -corner slow > $reports/3_place_power.txt
set summary [open $reports/3_place.txt a]
foreach net {VDD VSS} {
  sta::redirect_string_begin
  analyze_power_grid -net $net -corner slow
  set analysis [sta::redirect_string_end]
  puts $analysis
  if {![regexp {Percentage drop\s*:\s*([\d.]+)} $analysis -> drop]} {
    flow_fail "no IR drop reported for $net"
  }
  puts $summary "ir drop $net $drop % at activity 0.2"
  if {$drop > 1.0} {
    flow_fail "IR drop on $net is $drop %, over the top's 1.0 %"
  }
}
close $summary
puts [exec cat $reports/3_place.txt]

write_db $::env(STAGE_OUTPUT)
