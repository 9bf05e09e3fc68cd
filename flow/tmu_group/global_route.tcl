read_db $::env(STAGE_INPUT)
source [file join $::env(FLOW_COMMON) libs.tcl]
source [file join $::env(FLOW_COMMON) rc.tcl]
source [file join $::env(FLOW_COMMON) checks.tcl]
source [file join $::env(FLOW_COMMON) repair.tcl]
source [file join $::env(FLOW_COMMON) trunks.tcl]
source [file join $::env(FLOW_COMMON) report.tcl]
source [file join $::env(FLOW_COMMON) block_diodes.tcl]
set ::clock_tree_built 1
set ::flow_scan_enable_free 1
read_sdc_checked $::env(FUNC_SDC)
set_dont_use $::env(DONT_USE)

set padded [exec python3 scripts/padding.py $::env(KIT_CELL_LEF) $::env(PAD_SIGNAL_PINS)]
set_placement_padding -masters $padded -left $::env(PAD_SITES) -right $::env(PAD_SITES)

# SRAM DIODES
# Each SRAM input and each gate behind an SRAM output gets its diode
# (flow/common/block_diodes.tcl), legalised with every other cell locked.
block_diodes_legalise [block_diodes]
global_connect
block_diodes_unserved

# GLOBAL ROUTE
# Signals use Metal2 to Metal5 and reach the cells' Metal1 pins by vias.
# Trunks, the clock nets that clock no register or macro, stay on the
# trunk layers.
set_routing_layers -signal $::env(SIGNAL_ROUTING) -clock $::env(TRUNK_ROUTING)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set reports [file join $::env(BUILD_DIR) reports]
file delete $reports/5_1_congestion.rpt
global_route -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) -congestion_report_file $reports/5_1_congestion.rpt \
  -verbose

estimate_parasitics -global_routing
report_corners "global route" $reports/5_1_global.txt w

# HELD TRUNKS
# As at the top, the trunks and their tree cells are held through the
# repair rounds (flow/common/trunks.tcl).
set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend trunk_nets $net
  }
}
set held_trunks [hold_trunks $trunk_nets]
puts "trunk cells held during repair: [llength [lindex $held_trunks 1]]"

# REPAIR
# The routes read 1.2 to 1.4 ns worse than the placement estimate on the
# long nets of the bin updates and of the deskew reads, so setup is repaired
# again here, with a margin for what legalisation takes back. Each round is
# legalised, and the moved cells are routed again.

# The tree cells are held, so that no trunk pin moves and the first route's
# trunks on Metal4 and Metal5 are not routed again around the moved cells.
proc legalise {} {
  global_route -start_incremental
  set held [hold_tree_cells]
  detailed_placement
  release_tree_cells $held
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# A setup round with buffering can string dozens of buffers on one path (50
# on a path from compare_deskew once, -1.75 ns after legalisation). The
# first round's chains are removed before the legalisation that moves
# cells by up to 240 um, and the round ends by sizing alone. The second
# round sizes only: with buffering it strung more than a dozen buf_1 on
# the worst path, and that path read -0.464 ns with its chains removed and
# -1.597 ns after legalisation with them kept, against -0.418 ns sized.
proc repair_setup {} {
  repair_timing -setup -skip_pin_swap -setup_margin $::env(ROUTE_SETUP_MARGIN)
  puts "removed [remove_buffer_chains] chained repair buffers"
  estimate_parasitics -global_routing
  repair_timing -setup -skip_pin_swap -skip_buffering -setup_margin $::env(ROUTE_SETUP_MARGIN)
}

repair_design -slew_margin $::env(ELECTRICAL_MARGIN) -cap_margin $::env(ELECTRICAL_MARGIN) \
  -max_wire_length $::env(MAX_WIRE_LENGTH)
repair_setup
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
legalise
repair_timing -setup -skip_pin_swap -skip_buffering -setup_margin $::env(ROUTE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
# The buffers that the rounds put behind an SRAM output or ahead of an SRAM
# input get their diodes before the last legalisation.
block_diodes
legalise
global_connect
block_diodes_unserved
report_corners "global route, repaired" $reports/5_1_global.txt a
release_trunks $held_trunks

set micron [[ord::get_db_block] getDbUnitsPerMicron]
set lowest [[[ord::get_db_tech] findLayer [lindex [split $::env(TRUNK_ROUTING) -] 0]] getRoutingLevel]
puts "trunks off their layers after the repair rounds: [llength [low_trunks [ord::get_db_block] $micron $lowest]]"

# ANTENNAS
# As at the top, the trunks are made special for the repair, which then
# leaves them out: a trunk that took a diode here was routed again off its
# layers (four trunks on Metal2 and Metal3 after the rebuild with the pin
# gap under mclk). The detailed route's antenna rounds mend the trunks on
# their own layers.
set held [hold_tree_cells]
set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && ![$net isSpecial]} {
    $net setSpecial
    lappend trunk_nets $net
  }
}
repair_antennas $::env(ANTENNA_CELL) -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
foreach net $trunk_nets {
  $net clearSpecial
}
release_tree_cells $held
global_connect
check_placement -verbose

# The estimate is written for comparison with the extraction.
estimate_parasitics -global_routing -spef_file [file join $::env(BUILD_DIR) 5_1_estimate.spef]
report_corners "global route, antenna diodes" $reports/5_1_global.txt a
report_checks -corner slow -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $reports/5_1_setup.txt
report_checks -corner fast -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $reports/5_1_hold.txt
puts [exec cat $reports/5_1_global.txt]

# TRUNK GUIDES
# Every trunk must leave Metal4 and Metal5 only at its pins, else the
# detailed router would follow its lower guides.
set low [low_trunks [ord::get_db_block] $micron $lowest]
puts "trunks with guides below the trunk layers away from their pins: [llength $low]"
if {[llength $low]} {
  flow_fail "[llength $low] trunks leave the trunk layers away from their pins, such as [lrange $low 0 4]"
}
puts "trunk guides cut down to their pins: [clip_trunk_guides [ord::get_db_block] $micron $lowest]"

# Detailed routing starts only with timing nearly met.
set setup [sta::worst_slack -max -corner slow]
set hold [sta::worst_slack -min -corner fast]
if {$setup < $::env(ROUTE_START_SETUP) || $hold < $::env(ROUTE_START_HOLD)} {
  flow_fail [format "setup %.3f ns or hold %.3f ns at global route is too far from met" $setup $hold]
}

write_db $::env(STAGE_OUTPUT)
