# TARGETED FIXES ON THE EXTRACTED ROUTES
# The last electrical misses that the repair rounds leave, judged on the
# extracted routes at each corner that sign-off judges, one corner a
# session (FIX_CORNER: typ, slow or fast), with FIX_LOAD_MARGIN percent
# more wire capacitance:
#   typ   first, clock pins over the clock-pin slew limit, with their
#         leaf's sinks near them, get a buffer of their own beside their
#         leaf's, on the same parent trunk;
#   each  outputs over their capacitance limit and pins over their slew
#         limit (flow/common/electrical_fix.tcl): a buffer is sized up,
#         loads behind the largest buffer move to a buffer of their own,
#         and any other driver gets a buffer at its output.
# The repair rounds' repair_design judges loads on its own estimates of
# the incremental global route and leaves these. Every edit is listed in
# the stage's report, and the changed nets are appended to ECO_NETS for
# the detailed route.
read_db $::env(STAGE_INPUT)
set_thread_count $::env(FLOW_THREADS)
source [file join $::env(FLOW_COMMON) checks.tcl]
source [file join $::env(FLOW_COMMON) eco.tcl]
source [file join $::env(FLOW_COMMON) electrical_fix.tcl]
source [file join $::env(FLOW_COMMON) block_diodes.tcl]
source [file join $::env(FLOW_COMMON) trunks.tcl]

proc level_after_repair {} {}
proc level_after_legalise {} {}
if {$::env(REPAIR_HOOKS) ne ""} {
  source $::env(REPAIR_HOOKS)
}

# ONE CORNER
set corner $::env(FIX_CORNER)
set cell_libs {slow sg13g2_stdcell_slow_1p08V_125C typ sg13g2_stdcell_typ_1p20V_25C fast sg13g2_stdcell_fast_1p32V_m40C}
set sram_libs {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {![dict exists $cell_libs $corner]} {
  flow_fail "FIX_CORNER $corner is none of slow, typ and fast"
}
define_corners $corner
read_liberty [file join $::env(PLATFORM_DIR) lib [dict get $cell_libs $corner].lib]
foreach macro $::env(MACROS) {
  read_liberty [file join $::env(SRAM_DIR) lib ${macro}_[dict get $sram_libs $corner].lib]
}
if {[info exists ::env(PARTITION_LIB_DIR)]} {
  read_liberty [file join $::env(PARTITION_LIB_DIR) $::env(PARTITION)_$corner.lib]
}
source [file join $::env(FLOW_COMMON) rc.tcl]

# PARASITICS
# Loads and slews are judged on the corner's extraction with
# FIX_LOAD_MARGIN percent more capacitance, so that one just under its
# limit here is not over it in sign-off's own extraction.
set spef $::env(SPEF_PREFIX)_$corner.spef
set channel [open $spef]
set text [read $channel]
close $channel
if {![regexp {\*C_UNIT ([0-9.]+) PF} $text -> unit]} {
  flow_fail "no C_UNIT line in $spef"
}
set scale [expr {$unit * (1.0 + $::env(FIX_LOAD_MARGIN) / 100.0)}]
regsub {\*C_UNIT [0-9.]+ PF} $text "*C_UNIT $scale PF" text
set spef $::env(SPEF_PREFIX)_fix_$corner.spef
set channel [open $spef w]
puts -nonewline $channel $text
close $channel
# The extraction stands for every net it holds. A net that an edit below
# changes loses it and is judged on the placement's estimate of its wire,
# so that a fix can be judged again before the next.
estimate_parasitics -placement
read_spef $spef
set ::clock_tree_built 1
read_sdc_checked $::env(FUNC_SDC)

set padded [exec python3 scripts/padding.py $::env(KIT_CELL_LEF) $::env(PAD_SIGNAL_PINS)]
set_placement_padding -masters $padded -left $::env(PAD_SITES) -right $::env(PAD_SITES)
set_routing_layers -signal $::env(SIGNAL_ROUTING) -clock $::env(TRUNK_ROUTING)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set report [open [file join $::env(BUILD_DIR) reports $::env(FIX_REPORT).txt] w]
puts $report "targeted fixes at the $corner corner on the extracted routes of $::env(STAGE_INPUT)"

set dbu [$block getDbUnitsPerMicron]
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

eco_snapshot
global_route -start_incremental
set edits 0

if {$corner eq "typ"} {
  # CLOCK-PIN SLEW
  set limit [expr {$::env(CLOCK_PIN_SLEW) * (1.0 - $::env(FIX_SLEW_MARGIN) / 100.0)}]
  set over {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max_rise]
    if {$slew ne "" && $slew > $limit} {
      lappend over [list [get_full_name $pin] $slew [sta::sta_to_db_pin $pin] [get_nets -of_objects $pin]]
    }
  }
  puts $report "[llength $over] clock pins over [format %.1f [expr {$limit * 1000}]] ps"
  # Each leaf net with such a pin is split: those pins and the leaf's
  # sinks within FIX_CLOCK_REACH of them get a buffer of their own at their
  # centre. r13's leaf held two registers west of the low log macro and six
  # east of it, from a buffer south of it.
  set split {}
  set drivers {}
  set slow_pins {}
  set splits 0
  foreach entry $over {
    lassign $entry name slew iterm leaf
    set net [$iterm getNet]
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_buffer $driver]} {
      puts $report "  $name [format %.1f [expr {$slew * 1000}]] ps: not driven by a clock buffer, left"
      continue
    }
    puts $report [format "  %s %.1f ps on %s, %.0f um from its buffer" $name [expr {$slew * 1000}] [$net getName] \
      [distance [centre $driver] [centre [$iterm getInst]]]]
    dict set split [$net getName] $leaf
    dict set drivers [$net getName] $driver
    dict lappend slow_pins [$net getName] [centre [$iterm getInst]]
  }
  dict for {name leaf} $split {
    set far {}
    set xs 0.0
    set ys 0.0
    foreach pin [get_pins -of_objects $leaf] {
      set sink [sta::sta_to_db_pin $pin]
      if {[$sink isOutputSignal]} {
        continue
      }
      set where [centre [$sink getInst]]
      set near 0
      foreach other [dict get $slow_pins $name] {
        if {[distance $other $where] <= $::env(FIX_CLOCK_REACH)} {
          set near 1
        }
      }
      if {$near} {
        lappend far $pin
        set xs [expr {$xs + [lindex $where 0]}]
        set ys [expr {$ys + [lindex $where 1]}]
      }
    }
    set location [list [expr {$xs / [llength $far]}] [expr {$ys / [llength $far]}]]
    set before [lmap pin $far {get_property $pin arrival_max_rise}]
    # The new buffer stands beside the leaf's own, on the same parent
    # trunk, so that every clock net still drives either tree cells or
    # sinks, as the tree stage builds them, and only the parent, a trunk
    # with its rule, is routed again on the trunk layers.
    set driver [dict get $drivers $name]
    set parent [[$driver findITerm A] getNet]
    set loads [llength [lsearch -all -inline -not [lmap iterm [$parent getITerms] {$iterm isOutputSignal}] 1]]
    if {$loads >= $::env(CLOCK_MAX_FANOUT)} {
      puts $report "  $name: its parent [$parent getName] drives $loads, no room for a buffer beside its own, left"
      continue
    }
    incr splits
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_SPLIT_BUFFER)] fix_clock_$splits]
    $buffer setLocation [expr {round([lindex $location 0] * $dbu)}] [expr {round([lindex $location 1] * $dbu)}]
    $buffer setPlacementStatus PLACED
    set leaf_net [odb::dbNet_create $block fix_clock_net_$splits]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $leaf_net
    foreach pin $far {
      set sink [sta::sta_to_db_pin $pin]
      $sink disconnect
      $sink connect $leaf_net
    }
    incr edits
    puts $report [format "  %s: %d sinks within %s um of those get a %s at (%.1f, %.1f) beside %s, on %s: %s" $name \
      [llength $far] $::env(FIX_CLOCK_REACH) $::env(CLOCK_SPLIT_BUFFER) {*}$location [$driver getName] [$parent getName] \
      [join [lmap pin $far {get_full_name $pin}] ", "]]
    puts $report "    arrivals before, typical, on the extracted wires: [join [lmap time $before {format %.3f $time}] {, }] ns"
  }
}

# CAPACITANCE AND SLEW
incr edits [fix_electrical $report $::env(FIX_LOAD_MARGIN)]

level_after_repair
# A buffer that the repair put behind a block's output or ahead of its input
# gets its diode (flow/common/block_diodes.tcl), legalised with the rest.
block_diodes
eco_legalise
level_after_legalise
block_diodes_unserved
global_connect
set changed [eco_release_changed $::env(ECO_NETS) a]
global_route -end_incremental

# A trunk routed again keeps to the trunk layers away from its pins, as
# after the global route (flow/common/trunks.tcl).
set lowest_trunk [[$tech findLayer [lindex [split $::env(TRUNK_ROUTING) -] 0]] getRoutingLevel]
set highest_trunk [[$tech findLayer [lindex [split $::env(TRUNK_ROUTING) -] 1]] getRoutingLevel]
puts $report "trunks lifted onto the trunk layers: [lift_low_trunk_guides $block $dbu $lowest_trunk $highest_trunk]"
puts $report "trunk guides cut down to their pins: [clip_trunk_guides $block $dbu $lowest_trunk]"
puts $report "$edits edits, $changed nets to route again"
close $report
puts "$edits edits, $changed nets to route again"
write_db $::env(STAGE_OUTPUT)
