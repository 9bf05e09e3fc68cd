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
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# REPAIR
# Wires longer than MAX_WIRE_LENGTH get repeaters. At the extracted 0.44
# ohm/um a long wire has little delay of its own and no slew violation at its
# far end, so repair_design would leave it to the gate that drives it, and a
# weak gate took up to 1.3 ns on one 800 um wire at global route.
estimate_parasitics -placement
report_worst_slack -max
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
global_connect

# DETAILED PLACEMENT
detailed_placement

# SETUP REPAIR
# repair_design sizes its fanout buffers for slew only, so the high-fanout
# enables still cost several nanoseconds until they are resized here.
# Rebuffering also strings long chains of single buffers onto side paths of
# the accumulators. Those chains are taken out and the gates sized again.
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
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  incr cells [expr {![[$inst getMaster] isBlock]}]
}
set summary [open $reports/3_place.txt w]
puts $summary "corner slow, parasitics estimated from placement"
puts $summary [format "wns %.3f ns" [sta::worst_slack -max -corner slow]]
puts $summary [format "tns %.3f ns" [sta::total_negative_slack -max -corner slow]]
puts $summary "placed standard cells $cells"
close $summary
puts [exec cat $reports/3_place.txt]

# STATIC IR DROP
# An estimate at a uniform activity of 0.2, fed at the TopMetal1 pins. The
# partition's share of the drop is 1.0% of the supply.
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
    flow_fail "IR drop on $net is $drop %, over the partition's 1.0 %"
  }
}
close $summary

write_db $::env(STAGE_OUTPUT)
