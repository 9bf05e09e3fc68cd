read_db $::env(STAGE_INPUT)
source [file join $::env(FLOW_COMMON) libs.tcl]
source [file join $::env(FLOW_COMMON) checks.tcl]
set reports [file join $::env(BUILD_DIR) reports]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set padded [exec python3 scripts/padding.py $::env(KIT_CELL_LEF) $::env(PAD_SIGNAL_PINS)]
set_placement_padding -masters $padded -left $::env(PAD_SITES) -right $::env(PAD_SITES)

# TRUNKS ALONE
# The trunks are routed before any other net, so that they find the trunk
# layers as the global route left them. Every other signal net is made
# special for this run, which the router leaves alone. The router refuses
# guides on special nets, so theirs are set aside and put back afterwards.
# With TRUNK_PORTS set, the clock port nets, whose pins lie on a trunk
# layer, route with the trunks; otherwise they route with the other nets.
set ports [expr {[info exists ::env(TRUNK_PORTS)] && $::env(TRUNK_PORTS)}]
set others {}
set kept_guides {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getNonDefaultRule] ne "NULL" && ($ports || ![llength [$net getBTerms]])} {
    continue
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend kept_guides [list $net [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isConnectedToTerm]]
    odb::dbGuide_destroy $guide
  }
  $net setSpecial
  lappend others $net
}
puts "nets left out of the trunk route: [llength $others], guides set aside: [llength $kept_guides]"

# GROWN GUIDES
# A trunk's guides on the trunk layers run one gcell wide, and the router
# does not leave them: where another trunk's via stack stands in its band,
# the trunk can only step to the next band on TopMetal1 or below the trunk
# layers, and takes the lower layers where another trunk's pin opens the
# fence. For the trunks' own route the guides of the trunks being routed
# are grown by a reach on the trunk layers, and put back as they were
# afterwards. Returns the guides as they were, for restore_trunk_guides.
proc grow_trunk_guides {block reach lowest highest} {
  set die [$block getDieArea]
  set saved {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getNonDefaultRule] eq "NULL"} {
      continue
    }
    foreach guide [$net getGuides] {
      set level [[$guide getLayer] getRoutingLevel]
      if {$level < $lowest || $level > $highest} {
        continue
      }
      set box [$guide getBox]
      lappend saved [list $net [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isConnectedToTerm]]
      $box init [expr {max([$die xMin], [$box xMin] - $reach)}] [expr {max([$die yMin], [$box yMin] - $reach)}] \
        [expr {min([$die xMax], [$box xMax] + $reach)}] [expr {min([$die yMax], [$box yMax] + $reach)}]
      set grown [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] $box [$guide isCongested]]
      $grown setIsConnectedToTerm [$guide isConnectedToTerm]
      lappend saved [list grown $grown]
      odb::dbGuide_destroy $guide
    }
  }
  return $saved
}

proc restore_trunk_guides {block saved} {
  set rect [$block getDieArea]
  set restored 0
  foreach entry $saved {
    if {[lindex $entry 0] eq "grown"} {
      odb::dbGuide_destroy [lindex $entry 1]
      continue
    }
    lassign $entry net layer via_layer x0 y0 x1 y1 congested to_term
    $rect init $x0 $y0 $x1 $y1
    set guide [odb::dbGuide_create $net $layer $via_layer $rect $congested]
    $guide setIsConnectedToTerm $to_term
    incr restored
  }
  return $restored
}

# LOW LAYER FENCE
# The layers below the trunk layers are blocked except near the trunk pins
# and around the macros, so that a trunk leaves the trunk layers only for
# the via stacks to its pins. The boxes come from trunk_fence.py.
set fence {}
set channel [open $::env(TRUNK_FENCE)]
foreach line [split [string trim [read $channel]] "\n"] {
  foreach layer $::env(TRUNK_FENCE_LAYERS) {
    lappend fence [odb::dbObstruction_create $block [$tech findLayer $layer] {*}$line]
  }
}
close $channel
puts "fence obstructions: [llength $fence]"

# With TRUNK_GUIDE_GROW (um), the routed trunks' guides on the trunk
# layers are grown by that much for this route (grow_trunk_guides above).
set grown {}
if {[info exists ::env(TRUNK_GUIDE_GROW)] && $::env(TRUNK_GUIDE_GROW) > 0} {
  lassign [split $::env(TRUNK_ROUTING) -] low_layer high_layer
  set grown [grow_trunk_guides $block [expr {round($::env(TRUNK_GUIDE_GROW) * [$block getDbUnitsPerMicron])}] \
    [[$tech findLayer $low_layer] getRoutingLevel] [[$tech findLayer $high_layer] getRoutingLevel]]
  puts "trunk guides grown by $::env(TRUNK_GUIDE_GROW) um: [expr {[llength $grown] / 2}]"
}

set_routing_layers -signal $::env(SIGNAL_ROUTING)
set drc_report $reports/$::env(ROUTE_REPORT)_drc.rpt
detailed_route -droute_end_iter $::env(ROUTE_ITERATIONS) -output_drc $drc_report -verbose 1
if {[llength $grown]} {
  puts "trunk guides put back as they were: [restore_trunk_guides $block $grown]"
}

foreach obstruction $fence {
  odb::dbObstruction_destroy $obstruction
}
foreach net $others {
  $net clearSpecial
}
set rect [$block getDieArea]
foreach entry $kept_guides {
  lassign $entry net layer via_layer x0 y0 x1 y1 congested to_term
  $rect init $x0 $y0 $x1 $y1
  set guide [odb::dbGuide_create $net $layer $via_layer $rect $congested]
  $guide setIsConnectedToTerm $to_term
}
puts "guides put back: [llength $kept_guides]"

# A violation left here is repaired by the finishing route after the
# trunks are released. The partition's mclk port net once kept one short
# against the reserved lane under its pin through all 64 passes.
set markers [regexp -all -line {^\s*violation type:} [exec cat $drc_report]]
puts "trunk route violations: $markers"
write_db $::env(STAGE_OUTPUT)
