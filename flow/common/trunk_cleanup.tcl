read_db $::env(STAGE_INPUT)
source [file join $::env(FLOW_COMMON) libs.tcl]
source [file join $::env(FLOW_COMMON) checks.tcl]

# TRUNKS OFF THEIR LAYERS
# The detailed router leaves a trunk's cut-down guides below the trunk
# layers for a few um now and then, behind the fence as well (a neighbour's
# opening lets it through). Every trunk that the rules script names loses
# its wire and is routed again from its guides, with the other nets in
# place.
if {![file exists $::env(TRUNK_REPORT)]} {
  flow_fail "no trunk report $::env(TRUNK_REPORT)"
}
set names {}
foreach line [split [exec cat $::env(TRUNK_REPORT)] "\n"] {
  if {[regexp {^(?:unrouted )?trunk (\S+)} $line -> name]} {
    lappend names $name
  } elseif {[string trim $line] ne ""} {
    flow_fail "unparsed line in $::env(TRUNK_REPORT): $line"
  }
}
set block [ord::get_db_block]
set ripped 0
foreach name [lsort -unique $names] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    flow_fail "trunk $name of $::env(TRUNK_REPORT) is not in the database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr ripped
}
puts "trunks routed again: $ripped"
write_db $::env(STAGE_OUTPUT)
