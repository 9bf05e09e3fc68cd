read_db $::env(STAGE_INPUT)
source [file join $::env(FLOW_COMMON) libs.tcl]
source [file join $::env(FLOW_COMMON) rc.tcl]
source [file join $::env(FLOW_COMMON) checks.tcl]
source [file join $::env(FLOW_COMMON) repair.tcl]
source [file join $::env(FLOW_COMMON) report.tcl]
source [file join $::env(FLOW_COMMON) eco.tcl]
source [file join $::env(FLOW_COMMON) block_diodes.tcl]

# A level can add its own constraints and steps around the repair.
proc level_constraints {} {}
proc level_after_repair {} {}
proc level_after_legalise {} {}
if {$::env(REPAIR_HOOKS) ne ""} {
  source $::env(REPAIR_HOOKS)
}
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF_PREFIX)_$corner.spef
}
set ::clock_tree_built 1
set ::flow_scan_enable_free 1
read_sdc_checked $::env(FUNC_SDC)
level_constraints
set_dont_use $::env(DONT_USE)

set padded [exec python3 scripts/padding.py $::env(KIT_CELL_LEF) $::env(PAD_SIGNAL_PINS)]
set_placement_padding -masters $padded -left $::env(PAD_SITES) -right $::env(PAD_SITES)
set_routing_layers -signal $::env(SIGNAL_ROUTING) -clock $::env(TRUNK_ROUTING)

set reports [file join $::env(BUILD_DIR) reports]
report_corners "detailed route, extracted" $reports/$::env(ECO_REPORT).txt w

# A routed database that meets setup, hold, slew and capacitance on its
# extracted wires is left as it is.
set setup [sta::worst_slack -max -corner slow]
set hold [sta::worst_slack -min -corner fast]
set slews [sta::max_slew_violation_count]
set loads [sta::max_capacitance_violation_count]
set fanouts [expr {[llength [eco_fanout_violators]] / 3}]
set status [open $::env(ECO_STATUS) w]
if {$setup >= 0 && $hold >= 0 && $slews == 0 && $loads == 0 && $fanouts == 0} {
  puts $status clean
  close $status
  puts "extracted routes clean: setup $setup ns, hold $hold ns"
  exit
}
puts $status repaired
close $status
puts "extracted routes: setup $setup ns, hold $hold ns, $slews slew, $loads capacitance and $fanouts fanout violations"

eco_snapshot

# REPAIR
# The routed wires are extracted, so slew, setup and hold are repaired on
# what the router built. The cells that change are legalised, and every net
# whose pins changed or moved loses its wire and is routed again.
global_route -start_incremental
# A level may leave out the wire-length bound here (ECO_WIRE_BOUND 0): it
# is the flow's own, not a sign-off limit, and on the top the round's 60
# long-wire buffers split nets over a log macro, where only Metal5 carries
# signals, and left the round's route with 10 violations there.
set wire_bound {}
if {![info exists ::env(ECO_WIRE_BOUND)] || $::env(ECO_WIRE_BOUND)} {
  set wire_bound [list -max_wire_length $::env(MAX_WIRE_LENGTH)]
}
# The fanout split's buffer is the smallest that drives its limit of
# loads within the slew limit at the slow corner on a cluster's wires;
# the timing repair below sizes it as it needs.
set fanout_buffer sg13g2_buf_2
puts "[eco_split_fanout $fanout_buffer fanout_split] nets over their fanout limit split"
repair_design -slew_margin $::env(ELECTRICAL_MARGIN) -cap_margin $::env(ELECTRICAL_MARGIN) {*}$wire_bound
# Buffering here builds each new tree from the global routes, and stopped a
# partition round on a net whose incremental route reached one pin of three
# (RSZ-0074) at +0.049 ns against the 0.05 ns margin. Such a round sizes
# only. Gate cloning and buffer removal build trees from the global routes
# as well and stopped the sizing pass of a partition round the same way, so
# the sizing pass skips both, and stops on RSZ-0074 alone as the buffering
# pass does. A level whose incremental route detours new nets
# (ECO_SETUP_BUFFERING 0) repairs setup by sizing alone.
if {![info exists ::env(ECO_SETUP_BUFFERING)] || $::env(ECO_SETUP_BUFFERING)} {
  if {[catch {repair_timing -setup -skip_pin_swap -setup_margin $::env(ECO_SETUP_MARGIN)} message]} {
    puts "setup repair with buffering stopped: $message"
  }
  puts "removed [remove_buffer_chains] chained repair buffers"
}
if {[catch {repair_timing -setup -skip_pin_swap -skip_buffering -skip_gate_cloning -skip_buffer_removal \
               -setup_margin $::env(ECO_SETUP_MARGIN)} message]} {
  if {![string match "*RSZ-0074*" $message]} {
    error $message
  }
  puts "setup repair by sizing stopped: $message"
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
puts "[eco_split_fanout $fanout_buffer fanout_split] nets over their fanout limit split after timing repair"
level_after_repair
# A buffer that the repair put behind a block's output or ahead of its input
# gets its diode (flow/common/block_diodes.tcl), legalised with the rest.
block_diodes

eco_legalise
level_after_legalise
block_diodes_unserved
global_connect

# The nets routed again are listed, so that the route can report their
# detours.
set changed [eco_release_changed $::env(ECO_NETS)]
global_route -end_incremental
puts "$changed nets to route again"

write_db $::env(STAGE_OUTPUT)
