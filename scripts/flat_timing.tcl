set corner $::env(CORNER)
set mode $::env(MODE)

# LIBRARIES
# One corner a session, so that no arc mixes two corners. The cells are the
# platform's views, which the flow and the sign-off command read too (the
# kit's own Liberty is a later revision with other delays).
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
proc read_cell_libraries {} {
  global kit suffix sram_suffix
  read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$suffix.lib
  foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_suffix.lib
  }
}

# Routed levels are timed through their clock trees.
set routed [expr {[info exists ::env(TOP_SPEF)] && $::env(TOP_SPEF) ne ""}]

# PORT BUDGETS
# Every port budget counts from the mean clock arrival at the top's own
# registers (doc/integration.rst), as at the top's sign-off, where the
# partitions are views. With the partitions flat, the SDC's mean would take
# their registers in too. So on a routed top the SDC is first read at the
# top's own level, with the partitions by their views, and written out with
# the reference registers it chose; the flat session reads that.
if {$routed && ![info exists ::env(FLAT_REFERENCE)]} {
  set reference [file rootname $::env(REPORT)].sdc
  file delete $reference
  puts [exec env FLAT_REFERENCE=$reference [info nameofexecutable] -no_init -exit [info script] 2>@1]
  if {![file exists $reference]} {
    error "no reference SDC $reference from the top's own level"
  }
}

if {[info exists ::env(FLAT_REFERENCE)]} {
  read_cell_libraries
  read_liberty $::env(PARTITION_LIB)
  read_verilog $::env(TOP_NETLIST)
  link_design tigress_tmu
  read_spef $::env(TOP_SPEF)
  set ::clock_tree_built 1
  read_sdc flow/tigress_tmu/$mode.sdc
  foreach clock {mclk hclk} {
    puts "top's own level: $clock mean arrival [format %.3f [mean_clock_arrival $clock]] ns"
  }
  foreach name [lsort [array names ::clock_arrival::chosen]] {
    puts "reference register [lindex [split $name ,] 0] [lindex [split $name ,] 1]"
  }
  write_sdc -no_timestamp $::env(FLAT_REFERENCE)
  exit
}

# NETLISTS
# The partition's own netlist stands in every copy, so paths through the
# partition boundary are timed cell by cell.
read_cell_libraries
read_verilog $::env(GROUP_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design tigress_tmu

# PARASITICS
# Read before the constraints, as at sign-off.
set annotated none
if {$routed} {
  read_spef $::env(TOP_SPEF)
  for {set group 0} {$group < 4} {incr group} {
    read_spef -path u_group$group $::env(GROUP_SPEF)
  }
  set annotated extracted
}

set ::clock_tree_built $routed
if {$routed} {
  read_sdc $reference
} else {
  read_sdc flow/tigress_tmu/$mode.sdc
}
if {[info exists ::env(PERIOD_OVERRIDE)]} {
  create_clock -name mclk -period $::env(PERIOD_OVERRIDE) [get_ports mclk]
  if {$routed} {
    set_propagated_clock [get_clocks mclk]
  }
}

# REPORT
set setup [worst_slack -max]
set hold [worst_slack -min]
set report [open $::env(REPORT) w]
puts $report "mode $mode corner $corner parasitics $annotated"
puts $report "setup_wns [format %.3f $setup]"
puts $report "hold_wns [format %.3f $hold]"
close $report
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -format full_clock_expanded
report_checks -path_delay min -format full_clock_expanded
if {$setup < 0 || $hold < 0} {
  puts "FLAT TIMING FAIL $mode $corner setup $setup hold $hold"
  exit 1
}
puts "FLAT TIMING PASS $mode $corner setup $setup hold $hold"
