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

# A second session starts by taking the wires off the nets that the first
# session's violations name, so that the router routes them from their
# guides with pin access of its own.
if {$::env(ROUTE_RIP_FIRST) ne ""} {
  set first [exec cat $::env(ROUTE_RIP_FIRST)]
  foreach name [lsort -unique [regexp -all -inline {net:\S+} $first]] {
    set net [[ord::get_db_block] findNet [string range $name 4 end]]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      puts "wire taken off [$net getName]"
    }
  }
}

# DETAILED ROUTE
# The router follows the global route's guides, which the database holds.
set_routing_layers -signal $::env(SIGNAL_ROUTING)
set route_options [list -droute_end_iter $::env(ROUTE_ITERATIONS) -output_drc $drc_report -verbose 1]
detailed_route {*}$route_options

# ANTENNA ROUNDS
# Nets that still break the rules after the global route's diodes get
# another diode and are routed again. The diodes are legalised for the
# padding of their neighbours; repair_antennas places them on legal sites
# already (a probe on r21's route: no displacement), so every
# other cell is locked while they are legalised, and the tree cells are
# held in any case; otherwise the legaliser shifts neighbours and their
# nets are routed again too. Returns the rounds run.
proc antenna_rounds {reports route_options} {
  set rounds 0
  while {[check_antennas -report_file $reports/$::env(ROUTE_REPORT)_antennas.rpt] && $rounds < $::env(ANTENNA_ROUNDS)} {
    set held [hold_tree_cells]
    set before {}
    foreach inst [[ord::get_db_block] getInsts] {
      dict set before [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient]]
    }
    repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
    # repair_antennas leaves a held tree cell whose input gets a diode
    # movable again (r25: two limit-table clock gates, one moved 10 um and
    # took its trunks' pins away), so every cell that was there before is
    # locked, whatever its status, and given its status back afterwards.
    set locked 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[dict exists $before [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        incr locked
      }
    }
    puts "$locked cells locked while the diodes are legalised"
    detailed_placement
    foreach inst [[ord::get_db_block] getInsts] {
      set name [$inst getName]
      if {![dict exists $before $name]} {
        continue
      }
      lassign [dict get $before $name] status location orient
      if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        flow_fail "antenna round moved $name"
      }
      $inst setPlacementStatus $status
    }
    release_tree_cells $held
    global_connect
    detailed_route {*}$route_options
    incr rounds
  }
  return $rounds
}

# ROUTE AROUND HELD TRUNKS
# With the trunks held as special nets, this run only routes the other nets
# around them. The last violations are left to the route after the trunks
# are released, and so are the antennas unless AROUND_ANTENNAS is 1 (unset
# counts as 0): then the antenna rounds run here, where their routes cannot
# move a trunk. In r24 the finishing route's antenna round (18 diodes,
# 555 violations at its first pass) took the trunks from 23 shapes off
# their layers to 86.
if {$::env(ROUTE_AROUND_TRUNKS)} {
  if {[info exists ::env(AROUND_ANTENNAS)] && $::env(AROUND_ANTENNAS)} {
    puts "antenna rounds around the held trunks: [antenna_rounds $reports $route_options]"
  }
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
# The antenna rounds above, on every net, trunks among them.
set rounds [antenna_rounds $reports $route_options]

# LAST VIOLATIONS
# The router can stay at a few violations to its last pass. The nets named
# in them lose their wires and are routed again from their guides, and so
# do the signal nets of the cells and pins within RIP_REACH of each one, so
# that the router can move them aside. The partition's mclk port net once
# kept a short against the reserved lane under its pin until the nets of
# the Metal4 pins beside it were routed again too. Trunks are only routed
# again when a violation names them.
proc nets_near {block box reach} {
  lassign $box x0 y0 x1 y1
  set found {}
  set objects [$block getBTerms]
  foreach inst [$block getInsts] {
    lappend objects $inst
  }
  foreach object $objects {
    set bbox [$object getBBox]
    if {[$bbox xMax] < $x0 - $reach || [$bbox xMin] > $x1 + $reach || [$bbox yMax] < $y0 - $reach
        || [$bbox yMin] > $y1 + $reach} {
      continue
    }
    set nets {}
    if {[string match "*dbBTerm*" $object]} {
      lappend nets [$object getNet]
    } else {
      foreach iterm [$object getITerms] {
        lappend nets [$iterm getNet]
      }
    }
    foreach net $nets {
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getNonDefaultRule] eq "NULL"} {
        lappend found $net
      }
    }
  }
  return [lsort -unique $found]
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set retries 0
while {[violation_count $drc_report] && $retries < $::env(ROUTE_RETRIES)} {
  set text [exec cat $drc_report]
  set nets {}
  foreach name [lsort -unique [regexp -all -inline {net:\S+} $text]] {
    set net [$block findNet [string range $name 4 end]]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  set named [llength $nets]
  foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
    set box {}
    foreach value [list $x0 $y0 $x1 $y1] {
      lappend box [expr {round($value * $micron)}]
    }
    lappend nets {*}[nets_near $block $box [expr {round($::env(RIP_REACH) * $micron)}]]
  }
  set ripped 0
  foreach net [lsort -unique $nets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr ripped
    }
  }
  puts "violation retry [expr {$retries + 1}]: $named nets named, $ripped nets routed again"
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
