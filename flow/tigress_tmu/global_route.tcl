read_db $::env(STAGE_INPUT)
source [file join $::env(FLOW_COMMON) libs.tcl]
source [file join $::env(FLOW_COMMON) rc.tcl]
source [file join $::env(FLOW_COMMON) checks.tcl]
source [file join $::env(FLOW_COMMON) repair.tcl]
source [file join $::env(FLOW_COMMON) trunks.tcl]
source [file join $::env(FLOW_COMMON) report.tcl]
source [file join $::env(FLOW_COMMON) block_diodes.tcl]
source [file join [file dirname [info script]] lift.tcl]
set ::clock_tree_built 1
set ::flow_scan_enable_free 1
read_sdc_checked $::env(FUNC_SDC)
# As after the tree: scan_en is held in both of sign-off's modes, and the
# flow's multicycle hold on it asks 32 ns of the hclk registers.
set_false_path -hold -from [get_ports scan_en] -to [get_clocks hclk]
set_dont_use $::env(DONT_USE)

set padded [exec python3 scripts/padding.py $::env(KIT_CELL_LEF) $::env(PAD_SIGNAL_PINS)]
set_placement_padding -masters $padded -left $::env(PAD_SITES) -right $::env(PAD_SITES)
set_routing_layers -signal $::env(SIGNAL_ROUTING) -clock $::env(TRUNK_ROUTING)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports [file join $::env(BUILD_DIR) reports]

# BLOCK DIODES
# Each input of a partition or an SRAM, and each gate that one drives, gets
# its diode (flow/common/block_diodes.tcl), placed by the strips' rule
# (lift.tcl). A diode of the same net already within DIODE_REACH serves,
# which covers the stream pins and their port diodes in the south strip.
block_diodes
global_connect
lift_out_of_strip
detailed_placement
check_placement -verbose
check_strip
block_diodes_unserved

# GLOBAL ROUTE
# Signals use Metal2 to TopMetal1 and reach the cells' Metal1 pins by vias.
# Trunks stay on Metal5 and TopMetal1 as non-leaf clock nets.
# The trunk rule is taken off for global routing and timing repair. With
# it, the router softened the rule on a third of the trunks, one round of
# iterations at a time (GRT-0273, 23 minutes), and repair_design then
# stopped in the incremental maze route of a trunk (GRT-0183).
set trunk_rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend trunk_rules $net $rule
    $net setNonDefaultRule NULL
  }
}
puts "trunk rule off [expr {[llength $trunk_rules] / 2}] nets for global routing"

foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {[catch {global_route -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) \
    -congestion_report_file $reports/5_1_congestion.rpt -verbose} message]} {
  flow_fail "global route: $message, see $reports/5_1_congestion.rpt"
}

estimate_parasitics -global_routing
report_corners "global route" $reports/5_1_global.txt w

# HELD TRUNKS
# Without their rule, trunks that the repair rounds routed again went onto
# Metal2 to Metal4 (flow/common/trunks.tcl).
set trunk_nets {}
foreach {net rule} $trunk_rules {
  lappend trunk_nets $net
}
set held_trunks [hold_trunks $trunk_nets]
puts "trunk cells held during repair: [llength [lindex $held_trunks 1]]"

# REPAIR
# Setup at the slow corner and hold at the fast one, each round legalised
# with the cells lifted out of the south strip and off the partitions, and
# the moved cells routed again.
proc legalise {} {
  global_route -start_incremental
  lift_out_of_strip
  set held [hold_tree_cells]
  detailed_placement
  release_tree_cells $held
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# As in the partition, every setup round removes its buffer chains and ends
# by sizing alone.
proc repair_setup {} {
  repair_timing -setup -skip_pin_swap -setup_margin $::env(ROUTE_SETUP_MARGIN)
  puts "removed [remove_buffer_chains] chained repair buffers"
  estimate_parasitics -global_routing
  repair_timing -setup -skip_pin_swap -skip_buffering -setup_margin $::env(ROUTE_SETUP_MARGIN)
}

# The repeaters of repair_design stopped its own incremental route on the
# congestion at the log macros once (GRT-0232), where the first route had
# none. Congestion is allowed there, and the next legalisation's incremental
# route, which routes the repeaters' nets again, fails on any overflow left.
# A second route from scratch after the repair rounds kept 52 overflows over
# the corner of a log macro after 100 rounds.
grt::set_allow_congestion 1
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
grt::set_allow_congestion 0
repair_setup
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
legalise
repair_setup
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
legalise
# The second legalisation moved cells of the long paths across the groups
# by up to 160 um and cost 1.3 ns of setup. A round of sizing after it took
# back 0.2 ns of that and most of the total.
repair_timing -setup -skip_pin_swap -skip_buffering -setup_margin $::env(ROUTE_SETUP_MARGIN)
# The buffers that the rounds put behind a block's output or ahead of its
# input get their diodes before the last legalisation.
block_diodes
legalise
global_connect
block_diodes_unserved
report_corners "global route, repaired" $reports/5_1_global.txt a

# ANTENNAS
# The trunks stay held through antenna repair, which routes the nets that it
# mends again. Freed and without their rule, trunks went onto Metal3. With
# the rule back, the router softened it round after round (GRT-0273).
# Antenna repair comes last: after it, repair_timing read an inconsistent
# estimate (EST-0104), and the next legalisation crashed in the incremental
# global route. The rounds on the extracted routes take over from here.
# The trunks are made special for the repair, which leaves them out: a held
# trunk refuses a diode (ODB-0373), and the detailed route's antenna rounds
# mend them on their own layers. The repair places diodes only, with the
# margin GLOBAL_ANTENNA_MARGIN: a jumper is only a guide, which the
# detailed route may leave.
foreach {net rule} $trunk_rules {
  $net setSpecial
}
repair_antennas $::env(ANTENNA_CELL) -iterations 5 -ratio_margin $::env(GLOBAL_ANTENNA_MARGIN) -diode_only
foreach {net rule} $trunk_rules {
  $net clearSpecial
}
global_connect
lift_out_of_strip
detailed_placement
check_placement -verbose
check_strip

# The trunks take their rule back for detailed routing, which keeps the
# double spacing wherever its guides allow. The clock port nets take it to
# their TopMetal1 pins too.
foreach {net rule} $trunk_rules {
  $net setNonDefaultRule $rule
}
release_trunks $held_trunks

report_corners "global route, antenna diodes" $reports/5_1_global.txt a
report_checks -corner slow -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $reports/5_1_setup.txt
report_checks -corner fast -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $reports/5_1_hold.txt
puts [exec cat $reports/5_1_global.txt]

# TRUNK GUIDES
# As in the partition, each trunk's guides below Metal5 are cut down to its
# pins. A trunk that the global route took below Metal5 away from its pins
# first has those guides lifted onto Metal5 and TopMetal1
# (flow/common/trunks.tcl); kept whole, its trunk-alone route ran below
# Metal5, and cut down without the lift its guides no longer met (DRT-0218).
set lowest_trunk [[[ord::get_db_tech] findLayer [lindex [split $::env(TRUNK_ROUTING) -] 0]] getRoutingLevel]
set highest_trunk [[[ord::get_db_tech] findLayer [lindex [split $::env(TRUNK_ROUTING) -] 1]] getRoutingLevel]
set low [low_trunks $block $dbu $lowest_trunk]
puts "trunks below the trunk layers away from their pins: [llength $low], such as [lrange $low 0 4]"
puts "trunks lifted onto the trunk layers: [lift_low_trunk_guides $block $dbu $lowest_trunk $highest_trunk]"
set low [low_trunks $block $dbu $lowest_trunk]
puts "trunks below the trunk layers away from their pins after lifting: [llength $low]"
puts "trunk guides cut down to their pins: [clip_trunk_guides $block $dbu $lowest_trunk]"

# Detailed routing starts only with timing nearly met.
set setup [sta::worst_slack -max -corner slow]
set hold [sta::worst_slack -min -corner fast]
if {$setup < $::env(ROUTE_START_SETUP) || $hold < $::env(ROUTE_START_HOLD)} {
  flow_fail [format "setup %.3f ns or hold %.3f ns at global route is too far from met" $setup $hold]
}

write_db $::env(STAGE_OUTPUT)
