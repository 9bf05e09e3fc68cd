# Slew and capacitance fixes on a timed database, for the fix stage
# (flow/common/route_fix.tcl) at each corner. Sign-off judges Liberty's
# slew and capacitance limits at every corner; an SRAM's input allows less
# slew the faster the corner (0.5952 ns slow, 0.476 typical, 0.38 fast).
#
#   capacitance  a buffer is sized up; the largest buffer keeps its nearer
#                loads and the farther half moves to FIX_BUFFER at their
#                centre; any other driver gets FIX_BUFFER at its pin.
#   slew         read before any edit, then fixed on each pin's net as it
#                is after the capacitance fixes, so that a net those edited
#                is taken too: its driver, if a buffer, is sized up (one
#                step more where the capacitance fix sized it); behind the
#                largest buffer the pins over the limit move to FIX_BUFFER
#                at their centre; on a clock net behind the largest buffer
#                they get a clock buffer of their own beside the leaf's
#                (clock_split_leaf); any other driver gets FIX_BUFFER
#                (CLOCK_SPLIT_BUFFER on a clock net) at its output.
#
# A block diode adds wire but no fanout (sign-off counts no diode into a
# fanout), so fanout is left to the repair rounds' split
# (flow/common/eco.tcl).

set ::fix_sizes {1 2 4 8 16}

# The pins of report_check_types' violators of one kind (max_slew,
# max_capacitance); the count must equal the timer's own.
proc fix_violators {kind} {
  if {$kind eq "max_slew"} {
    set count [sta::max_slew_violation_count]
  } elseif {$kind eq "max_capacitance"} {
    set count [sta::max_capacitance_violation_count]
  } else {
    flow_fail "no violation kind $kind"
  }
  sta::redirect_string_begin
  report_check_types -$kind -violators
  set text [sta::redirect_string_end]
  set pins [regexp -all -inline -line {^\S+(?=\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\))} $text]
  set lines [regexp -all -line {\(VIOLATED\)} $text]
  if {[llength $pins] != $count || $lines != $count} {
    flow_fail "read [llength $pins] of $lines [string map {max_ {}} $kind] violation lines, against the timer's $count"
  }
  return $pins
}

proc fix_db_pin {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    if {[llength [get_ports -quiet $name]] == 1} {
      flow_fail "the port $name is over its limit, which the fix stage does not mend"
    }
    flow_fail "no pin $name in the design"
  }
  return [sta::sta_to_db_pin $pin]
}

proc fix_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The next buffer size of a sg13g2_buf_N, "" for the largest, and NULL for
# any other cell.
proc fix_next_buffer {master} {
  if {![regexp {^sg13g2_buf_(\d+)$} $master -> size]} {
    return NULL
  }
  return [lindex $::fix_sizes [expr {[lsearch $::fix_sizes $size] + 1}]]
}

proc fix_unique {block stem} {
  set index 0
  while {[$block findInst ${stem}_$index] ne "NULL" || [$block findNet ${stem}_net_$index] ne "NULL"} {
    incr index
  }
  return ${stem}_$index
}

# A new buffer of master at the centre of the given load pins of net,
# driving them on a net of its own; returns the buffer's name.
proc fix_move_loads {net iterms master_name stem} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    flow_fail "no cell $master_name"
  }
  set xs 0.0
  set ys 0.0
  foreach iterm $iterms {
    lassign [eco_pin_centre $iterm] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  set name [fix_unique $block $stem]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {round($xs / [llength $iterms])}] [expr {round($ys / [llength $iterms])}]
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block ${name}_net]
  $branch setSigType [$net getSigType]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $branch
  }
  return $name
}

proc fix_names {iterms} {
  return [join [lmap iterm $iterms {concat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] ", "]
}

# Those of the given pins that are still over their slew limit.
proc fix_still_over {iterms} {
  set over [fix_violators max_slew]
  return [lmap iterm $iterms {
    expr {[lsearch -exact $over [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] >= 0 ? $iterm : [continue]}
  }]
}

proc fix_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The load pins of net farther from its driver than the median, at least
# one.
proc fix_far_half {net driver} {
  set origin [eco_pin_centre $driver]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list [fix_distance [eco_pin_centre $iterm] $origin] $iterm]
    }
  }
  set loads [lsort -real -decreasing -index 0 $loads]
  set half [expr {max(1, [llength $loads] / 2)}]
  return [lmap load [lrange $loads 0 [expr {$half - 1}]] {lindex $load 1}]
}

proc fix_insert_at {iterm cell stem} {
  set net [$iterm getNet]
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell $cell -location $location -buffer_name $stem
  return [format "%s at (%.1f, %.1f) on %s" $cell {*}$location [$net getName]]
}

# Clock sinks of a leaf net, the given pins and those within reach of
# them, move to a clock buffer of their own beside the leaf's buffer, on
# the same parent trunk, so that every clock net still drives either tree
# cells or sinks, as the tree stage builds them. Returns a line for the
# report, or "" where the parent has no room.
proc clock_split_leaf {driver pins reach cell max_fanout stem} {
  set block [ord::get_db_block]
  set leaf [[$driver findITerm X] getNet]
  set parent [[$driver findITerm A] getNet]
  set loads [llength [lsearch -all -inline -not [lmap iterm [$parent getITerms] {$iterm isOutputSignal}] 1]]
  if {$loads >= $max_fanout} {
    return ""
  }
  set near {}
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    foreach pin $pins {
      if {[fix_distance [eco_pin_centre $pin] [eco_pin_centre $iterm]] <= $reach * [$block getDbUnitsPerMicron]} {
        lappend near $iterm
        break
      }
    }
  }
  set name [fix_move_loads $leaf $near $cell $stem]
  set buffer [$block findInst $name]
  # The new buffer hangs on the parent, beside the leaf's buffer.
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $parent
  return "[llength $near] sinks within $reach um to $cell $name on [$parent getName]: [join [lmap iterm $near {concat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] {, }]"
}

# The pins of one net over their slew limit; returns 1 if it was edited.
proc fix_slew_net {report net_name pins sized} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set names [fix_names $pins]
  set pins [fix_still_over $pins]
  if {[llength $pins] == 0} {
    puts $report "  $names: met after the edits above"
    return 0
  }
  set driver [fix_driver $net]
  if {$driver eq "NULL"} {
    flow_fail "$names: net $net_name has no driver cell"
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  set clock [expr {[$net getSigType] eq "CLOCK"}]
  set again [expr {[dict exists $sized [$inst getName]] ? ", sized for its load above" : ""}]
  set line "  $names: driver [$inst getName] ($master$again)"
  set edited 0
  # Any driver but a buffer gets one at its output, which then drives the
  # net's wire and loads.
  if {[fix_next_buffer $master] eq "NULL"} {
    set cell [expr {$clock ? $::env(CLOCK_SPLIT_BUFFER) : $::env(FIX_BUFFER)}]
    append line " gets [fix_insert_at $driver $cell fix_slew]"
    set driver [fix_driver $net]
    set inst [$driver getInst]
    set master $cell
    set edited 1
    set pins [lsearch -all -inline -not -exact [fix_still_over $pins] $driver]
  }
  # A buffer is sized up until the pins meet their limits, judged on the
  # net's extracted wire, or on its estimate where an edit above changed
  # the net.
  set first $master
  set next [fix_next_buffer $master]
  while {[llength $pins] > 0 && $next ne ""} {
    replace_cell [$inst getName] sg13g2_buf_$next
    set master sg13g2_buf_$next
    set edited 1
    set pins [fix_still_over $pins]
    set next [fix_next_buffer $master]
  }
  if {$master ne $first} {
    append line ", [$inst getName] sized to $master"
  }
  # Behind the largest buffer the pins still over move to a buffer of their
  # own; the farther half of the loads, where only the driver's output is.
  if {[llength $pins] > 0} {
    set sinks [lsearch -all -inline -not -exact $pins $driver]
    if {[llength $sinks] == 0} {
      set sinks [fix_far_half $net $driver]
    }
    if {$clock} {
      set split [clock_split_leaf $inst $sinks $::env(FIX_CLOCK_REACH) $::env(CLOCK_SPLIT_BUFFER) \
        $::env(CLOCK_MAX_FANOUT) fix_clock_slew]
      if {$split eq ""} {
        append line ", the largest buffer on a clock net, whose parent has no room for another: LEFT"
      } else {
        append line ", the largest buffer on a clock net: $split"
        set edited 1
      }
    } else {
      set buffer [fix_move_loads $net $sinks $::env(FIX_BUFFER) fix_slew]
      append line ", the largest buffer: [fix_names $sinks] move to $::env(FIX_BUFFER) $buffer at their centre"
      set edited 1
    }
  }
  puts $report $line
  return $edited
}

# Fixes both kinds at the loaded corner and writes each edit to report;
# returns the number of edits.
proc fix_electrical {report margin} {
  set loads [fix_violators max_capacitance]
  set slews [fix_violators max_slew]
  set edits 0
  set sized [dict create]
  puts $report "[llength $loads] outputs over their capacitance limit with $margin% more wire capacitance"
  foreach name $loads {
    set iterm [fix_db_pin $name]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set net [$iterm getNet]
    set next [fix_next_buffer $master]
    if {$next ne "NULL" && $next ne "" && [$net getSigType] ne "CLOCK"} {
      replace_cell [$inst getName] sg13g2_buf_$next
      dict set sized [$inst getName] 1
      puts $report "  $name: $master sized to sg13g2_buf_$next"
    } elseif {$next eq "" && [$net getSigType] ne "CLOCK"} {
      set far [fix_far_half $net $iterm]
      set buffer [fix_move_loads $net $far $::env(FIX_BUFFER) fix_load]
      puts $report "  $name: $master is the largest buffer; its [llength $far] farther loads move to $::env(FIX_BUFFER) $buffer at their centre"
    } else {
      puts $report "  $name: $::env(FIX_BUFFER) inserted at its pin, [fix_insert_at $iterm $::env(FIX_BUFFER) fix_load]"
    }
    incr edits
  }

  # The slew misses were read on the parasitics before the edits. Each net
  # is taken once, as the edits left it, and only while a pin of it is
  # still over; a net whose driver's own input is over waits until that
  # input's net has been taken, since its slew may follow from there.
  puts $report "[llength $slews] pins over their slew limit with $margin% more wire capacitance"
  set waiting [dict create]
  foreach name $slews {
    set iterm [fix_db_pin $name]
    dict lappend waiting [[$iterm getNet] getName] $iterm
  }
  while {[dict size $waiting] > 0} {
    set taken 0
    set over [fix_violators max_slew]
    dict for {net_name pins} $waiting {
      set inputs {}
      set driver [fix_driver [[ord::get_db_block] findNet $net_name]]
      if {$driver ne "NULL"} {
        foreach iterm [[$driver getInst] getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
              && [dict exists $waiting [[$iterm getNet] getName]]
              && [lsearch -exact $over [fix_names [list $iterm]]] >= 0} {
            lappend inputs $iterm
          }
        }
      }
      if {[llength $inputs] > 0} {
        continue
      }
      dict unset waiting $net_name
      incr edits [fix_slew_net $report $net_name $pins $sized]
      set taken 1
      break
    }
    if {!$taken} {
      # A loop of waiting nets: the first is taken as it is.
      set net_name [lindex [dict keys $waiting] 0]
      set pins [dict get $waiting $net_name]
      dict unset waiting $net_name
      incr edits [fix_slew_net $report $net_name $pins $sized]
    }
  }
  return $edits
}
