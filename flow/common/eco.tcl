# Edits on a routed database: what changed is legalised with the rest
# locked, and every net whose pins changed or moved loses its wire and is
# listed, so that the detailed route routes only those and reports their
# detours.

proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

# The pins of every net and the master and place of every placed cell,
# before the edits.
proc eco_snapshot {} {
  set block [ord::get_db_block]
  set ::eco_before {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set ::eco_before [$net getName] [eco_net_pins $net]
    }
  }
  set ::eco_cells {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set ::eco_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
  }
}

# Cells that the edits left as they were are locked while the new and
# resized ones are legalised. Otherwise the legaliser shifts thousands of
# neighbours, and their nets, clock trunks among them, are routed again.
# Locked tree cells also keep their mirroring under the routed trunks.
proc eco_legalise {} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::eco_cells $name]
        && [dict get $::eco_cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "[llength $locked] unchanged cells locked for legalisation"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Every net whose pins changed or moved loses its wire and is listed in
# path (appended to with access a). Returns the count.
proc eco_release_changed {path {access w}} {
  set block [ord::get_db_block]
  set changed 0
  set listed [open $path $access]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {[dict exists $::eco_before $name] && [dict get $::eco_before $name] eq [eco_net_pins $net]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts $listed $name
    incr changed
  }
  close $listed
  return $changed
}

# FANOUT
# repair_design's fanout repair on a routed net leaves a few loads at the
# driver and moves the rest to a new buffer, which can be over the limit
# again. In r23 the main route left fanout1937 at 10 loads against 8; each
# repair round added one buffer to a chain under it, the last with 11
# loads, and the path through the chain missed setup by 0.497 ns after
# the fourth round (0.747 ns after a sixth). The rounds therefore split
# such nets themselves before repair_design and again after timing repair
# (a cloned gate adds a load): the loads farthest from the driver, as many
# as bring the driver to its limit, move to new buffers, each at the
# centre of at most limit loads. Returns the nets split.
# The violators as {pin limit fanout ...}, read from report_check_types
# (sta::max_fanout_violation_count crashes in CheckFanouts::check here).
# A slack of -1 is printed blank (r24: fanout3519/X, 9 loads).
proc eco_fanout_violators {} {
  sta::redirect_string_begin
  report_check_types -max_fanout -violators
  set text [sta::redirect_string_end]
  set found {}
  foreach {match name limit fanout} [regexp -all -inline {(?:^|\n)(\S+)[ \t]+(\d+)[ \t]+(\d+)[ \t]+(?:-\d+[ \t]+)?\(VIOLATED\)[ \t]*(?=\n|$)} $text] {
    lappend found $name $limit $fanout
  }
  set violated [regexp -all -line {\(VIOLATED\)} $text]
  if {[llength $found] / 3 != $violated} {
    flow_fail "read [expr {[llength $found] / 3}] of $violated fanout violations from the report"
  }
  return $found
}

proc eco_split_fanout {buffer_cell prefix} {
  set block [ord::get_db_block]
  set found [eco_fanout_violators]
  set master [[ord::get_db] findMaster $buffer_cell]
  if {$master eq "NULL"} {
    flow_fail "no cell $buffer_cell for the fanout split"
  }
  set split 0
  foreach {name limit fanout} $found {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      flow_fail "no pin $name in the design"
    }
    set driver [sta::sta_to_db_pin $pin]
    set net [$driver getNet]
    if {[$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
      puts "fanout split: $name drives clock net [$net getName] ($fanout loads against $limit), left to the tree"
      continue
    }
    set origin [eco_pin_centre $driver]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set where [eco_pin_centre $iterm]
        lappend loads [list [expr {abs([lindex $where 0] - [lindex $origin 0]) + abs([lindex $where 1] - [lindex $origin 1])}] \
          $iterm $where]
      }
    }
    set ports [llength [$net getBTerms]]
    if {[llength $loads] + $ports != $fanout} {
      flow_fail "$name: [llength $loads] load pins and $ports ports in the database, fanout $fanout in timing"
    }
    # g buffers, each with at most limit loads, leave the driver with
    # fanout - moved + g <= limit loads.
    set buffers [expr {int(ceil(double($fanout - $limit) / ($limit - 1)))}]
    set moved [expr {$fanout - $limit + $buffers}]
    if {$moved > [llength $loads]} {
      flow_fail "$name: $moved loads to move, [llength $loads] load pins"
    }
    set far [lrange [lsort -real -decreasing -index 0 $loads] 0 [expr {$moved - 1}]]
    set far [lsort -real -index {2 0} $far]
    for {set group 0} {$group < $buffers} {incr group} {
      set members [lrange $far [expr {$group * $limit}] [expr {($group + 1) * $limit - 1}]]
      set xs 0.0
      set ys 0.0
      foreach member $members {
        set xs [expr {$xs + [lindex $member 2 0]}]
        set ys [expr {$ys + [lindex $member 2 1]}]
      }
      set index 0
      while {[$block findInst ${prefix}_$index] ne "NULL" || [$block findNet ${prefix}_net_$index] ne "NULL"} {
        incr index
      }
      set buffer [odb::dbInst_create $block $master ${prefix}_$index]
      $buffer setLocation [expr {round($xs / [llength $members])}] [expr {round($ys / [llength $members])}]
      $buffer setPlacementStatus PLACED
      set branch [odb::dbNet_create $block ${prefix}_net_$index]
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      foreach member $members {
        set iterm [lindex $member 1]
        $iterm disconnect
        $iterm connect $branch
      }
    }
    puts "fanout split: $name drove $fanout loads against $limit, $moved moved to $buffers $buffer_cell"
    incr split
  }
  return $split
}

proc eco_pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
