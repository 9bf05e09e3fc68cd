read_db $::env(STAGE_INPUT)
source [file join $::env(FLOW_COMMON) libs.tcl]
source [file join $::env(FLOW_COMMON) checks.tcl]
source [file join $::env(FLOW_COMMON) trunks.tcl]
set reports [file join $::env(BUILD_DIR) reports]
set drc_report $reports/$::env(ROUTE_REPORT)_drc.rpt

set padded [exec python3 scripts/padding.py $::env(KIT_CELL_LEF) $::env(PAD_SIGNAL_PINS)]
set_placement_padding -masters $padded -left $::env(PAD_SITES) -right $::env(PAD_SITES)

proc violation_count {path} {
  if {![file exists $path]} {
    flow_fail "the router wrote no violation report"
  }
  return [regexp -all -line {^\s*violation type:} [exec cat $path]]
}

# DETAILED ROUTE
# The router follows the global route's guides, which the database holds.
set_routing_layers -signal $::env(SIGNAL_ROUTING)
set route_options [list -droute_end_iter $::env(ROUTE_ITERATIONS) -output_drc $drc_report -verbose 1]
detailed_route {*}$route_options

# ROUTE AROUND HELD TRUNKS
# With the trunks held as special nets, this run only routes the other nets
# around them. Antennas and the last violations are left to the route after
# the trunks are released.
if {$::env(ROUTE_AROUND_TRUNKS)} {
  set held 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net isSpecial]} {
      incr held
    }
  }
  puts "routed around $held held trunks, [violation_count $drc_report] violations"
  write_db $::env(STAGE_OUTPUT)
  if {!$held} {
    flow_fail "no held trunks in $::env(STAGE_INPUT)"
  }
  exit
}

# ANTENNAS
# Nets that still break the rules after the global route's diodes get
# another diode and are routed again. The diodes are placed without regard
# to the padding of their neighbours, so they are legalised again first,
# around the held tree cells.
set rounds 0
while {[check_antennas -report_file $reports/$::env(ROUTE_REPORT)_antennas.rpt] && $rounds < $::env(ANTENNA_ROUNDS)} {
  set held [hold_tree_cells]
  repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_placement
  release_tree_cells $held
  global_connect
  detailed_route {*}$route_options
  incr rounds
}

# LAST VIOLATIONS
# The router can stay at a few violations to its last pass. The nets named
# in them lose their wires and are routed again from their guides.
set block [ord::get_db_block]
set retries 0
while {[violation_count $drc_report] && $retries < $::env(ROUTE_RETRIES)} {
  set names [lsort -unique [regexp -all -inline {net:\S+} [exec cat $drc_report]]]
  set ripped 0
  foreach name $names {
    set net [$block findNet [string range $name 4 end]]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr ripped
    }
  }
  puts "violation retry [expr {$retries + 1}]: [llength $names] nets named, $ripped routed again"
  if {!$ripped} {
    break
  }
  detailed_route {*}$route_options
  incr retries
}
set antennas [check_antennas -report_file $reports/$::env(ROUTE_REPORT)_antennas.rpt]
check_placement -verbose

# A run that still has violations is written for diagnosis and fails.
set markers [violation_count $drc_report]
puts "routing violations $markers, antenna nets $antennas after $rounds repair rounds and $retries retries"
write_db $::env(STAGE_OUTPUT)
if {$markers} {
  flow_fail "$markers routing violations remain, see $drc_report"
}
if {$antennas} {
  flow_fail "$antennas nets break the antenna rules, see $reports/$::env(ROUTE_REPORT)_antennas.rpt"
}
