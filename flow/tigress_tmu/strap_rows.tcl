# TREE CELLS OFF THE METAL5 STRAPS
# At the top a trunk reaches Metal5 from a cell's pin by a via stack that may
# stand at most TRUNK_PIN_REACH from the pin (the rules script allows lower
# layers within 1.5 um of a pin). With the reserved lanes at y = 0.21 +
# 1.68 k and the trunk rule's double spacing, a trunk's Metal5 shapes fit
# only on the middle track of a free band, y = 1.05 + 1.68 k, and the core
# grid's Metal5 straps fill that track in one band in six. A tree cell whose
# trunk pin has no strap-free band within reach left its trunk to a Metal4
# jog out of the reach, or to a Metal5 shape beside a lane: 121 of the 1,116
# trunk pins of the placed top, and most of the 189 violations that a
# trunk-alone route left there. Such a cell moves to the nearest row, north
# or south, from which its pins reach a free band.

set ::strap_band_base 1.05
set ::strap_band_pitch 1.68
# Half the height of a TopVia1 pad on Metal5 (0.31) and Metal4's spacing to
# the fence edge (0.21) inside the reach.
set ::strap_pad_inset 0.52

# Metal5 straps of the supply nets, as {x0 y0 x1 y1} in database units
proc metal5_straps {block layer_name} {
  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        if {[[$box getTechLayer] getName] eq $layer_name} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $straps
}

# Whether a pin box reaches the middle of a band that no strap covers
proc pin_reaches_band {box straps dbu reach} {
  set low [expr {[$box yMin] / double($dbu) - $reach + $::strap_pad_inset}]
  set high [expr {[$box yMax] / double($dbu) + $reach - $::strap_pad_inset}]
  set x0 [expr {[$box xMin] - $reach * $dbu}]
  set x1 [expr {[$box xMax] + $reach * $dbu}]
  set k [expr {int(ceil(($low - $::strap_band_base) / $::strap_band_pitch))}]
  for {set centre [expr {$::strap_band_base + $k * $::strap_band_pitch}]} {$centre <= $high} \
    {set centre [expr {$centre + $::strap_band_pitch}]} {
    set y [expr {round($centre * $dbu)}]
    set covered 0
    foreach strap $straps {
      lassign $strap sx0 sy0 sx1 sy1
      if {$sx0 < $x1 && $sx1 > $x0 && $sy0 <= $y && $sy1 >= $y} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      return 1
    }
  }
  return 0
}

# The trunk pins of a cell, as iterms on a net with the trunk rule, but for
# a net of two pins in reach of each other (a clock gate and its buffer),
# which needs no Metal5 band
proc cell_trunk_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL" && ![pins_in_reach $net]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc pin_gap {a b} {
  set dx [expr {max(0, [$a xMin] - [$b xMax], [$b xMin] - [$a xMax])}]
  set dy [expr {max(0, [$a yMin] - [$b yMax], [$b yMin] - [$a yMax])}]
  return [list $dx $dy]
}

# Whether a net has two pins, one over the other at most 3 um apart, so
# that a connection between them lies within 1.5 um of one or the other
proc pins_in_reach {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      lappend pins $iterm
    }
  }
  if {[llength $pins] != 2 || [llength [$net getBTerms]]} {
    return 0
  }
  lassign [pin_gap [[lindex $pins 0] getBBox] [[lindex $pins 1] getBBox]] dx dy
  return [expr {$dx == 0 && $dy <= round(3.0 * [[$net getBlock] getDbUnitsPerMicron])}]
}

proc cell_reaches_bands {inst straps dbu reach} {
  foreach iterm [cell_trunk_pins $inst] {
    if {![pin_reaches_band [$iterm getBBox] $straps $dbu $reach]} {
      return 0
    }
  }
  return 1
}

# The movable cells on the trunks, once each
proc trunk_cells {block} {
  set cells {}
  set seen [dict create]
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$inst isFixed] && ![[$inst getMaster] isBlock] && ![dict exists $seen [$inst getName]]} {
        dict set seen [$inst getName] 1
        lappend cells $inst
      }
    }
  }
  return $cells
}

# Rows by their lower edge, with their orientation and span
proc rows_by_y {block} {
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  return $rows
}

# Whether a box in a row overlaps one of the row's held cells, with a site
# to spare on each side
proc row_overlaps {occupied row_y x0 x1 self margin} {
  if {![dict exists $occupied $row_y]} {
    return 0
  }
  foreach entry [dict get $occupied $row_y] {
    lassign $entry inst ox0 ox1
    if {$inst ne $self && $ox0 < $x1 + $margin && $ox1 > $x0 - $margin} {
      return 1
    }
  }
  return 0
}

# Cells that legalisation will not move, by row: the tree cells, held for
# it, and the fixed cells such as taps
proc held_cells_by_row {block cells} {
  set seen [dict create]
  foreach inst $cells {
    dict set seen [$inst getName] 1
  }
  set occupied [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[dict exists $seen [$inst getName]] || [$inst isFixed]} {
      set box [$inst getBBox]
      dict lappend occupied [$box yMin] [list $inst [$box xMin] [$box xMax]]
    }
  }
  return $occupied
}

# The tree cells whose trunk pins reach no free band move to the nearest
# row, north or south, where they reach one and meet no other tree cell or
# fixed cell. Returns the count of such cells and the number moved.
proc tree_cells_off_straps {reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set straps [metal5_straps $block Metal5]
  set rows [rows_by_y $block]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set cells [trunk_cells $block]
  set occupied [held_cells_by_row $block $cells]
  set before 0
  set moved 0
  foreach inst $cells {
    if {[cell_reaches_bands $inst $straps $dbu $reach]} {
      continue
    }
    incr before
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set width [[$inst getBBox] getDX]
    set height [[$inst getBBox] getDY]
    foreach step {1 -1 2 -2 3 -3} {
      set target [expr {$y + $step * $height}]
      if {![dict exists $rows $target]} {
        continue
      }
      set fits 0
      foreach row [dict get $rows $target] {
        lassign $row rx0 rx1 row_orient
        if {$x >= $rx0 && $x + $width <= $rx1} {
          set fits 1
          break
        }
      }
      if {!$fits || [row_overlaps $occupied $target $x [expr {$x + $width}] $inst $site]} {
        continue
      }
      $inst setOrient $row_orient
      $inst setLocation $x $target
      if {[cell_reaches_bands $inst $straps $dbu $reach]} {
        # The cell now occupies its new row.
        set entries {}
        foreach entry [dict get $occupied $y] {
          if {[lindex $entry 0] ne $inst} {
            lappend entries $entry
          }
        }
        dict set occupied $y $entries
        dict lappend occupied $target [list $inst $x [expr {$x + $width}]]
        incr moved
        break
      }
      $inst setOrient $orient
      $inst setLocation $x $y
    }
  }
  return [list $before $moved]
}

# Count of tree cells whose trunk pins reach no free band, for the reports
proc tree_cells_under_straps {reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set straps [metal5_straps $block Metal5]
  set count 0
  foreach inst [trunk_cells $block] {
    if {![cell_reaches_bands $inst $straps $dbu $reach]} {
      incr count
    }
  }
  return $count
}

# CLOCK GATES AND THEIR BUFFERS
# A clock gate whose output drives one buffer makes a trunk of that short
# net too, and the tree builder put the buffer a row or more from the gate
# with its input pin 2.4 um to the side of the gate's output. The route
# between them then ran on Metal2 to Metal4 beyond 1.5 um of both pins (33
# shapes off the trunk layers in r26), or failed on the trunk layers, where
# the buffer's own trunk takes the band above both pins. The buffer moves to
# the row above or below the gate with its input over the gate's output, so
# that the two pins stand at most 3 um apart and the connection between them
# lies within 1.5 um of one or the other. Returns the number of such pairs
# and the number of buffers moved.
proc pin_centre_x {box} {
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc buffers_to_gates {reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set straps [metal5_straps $block Metal5]
  set rows [rows_by_y $block]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set occupied [held_cells_by_row $block [trunk_cells $block]]
  set pairs 0
  set moved 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set output [$net getFirstOutput]
    set gate [$output getInst]
    set inputs {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {![string match "sg13g2_slgcp*" [[$gate getMaster] getName]] || [llength $inputs] != 1} {
      continue
    }
    set input [lindex $inputs 0]
    set buffer [$input getInst]
    if {![string match "sg13g2_buf*" [[$buffer getMaster] getName]] || [$buffer isFixed]} {
      continue
    }
    incr pairs
    if {[pins_in_reach $net]} {
      continue
    }
    lassign [$buffer getLocation] x y
    set orient [$buffer getOrient]
    set width [[$buffer getBBox] getDX]
    set height [[$gate getBBox] getDY]
    set gate_y [lindex [$gate getLocation] 1]
    set target_x [pin_centre_x [$output getBBox]]
    set placed 0
    foreach step [expr {$y >= $gate_y ? {1 -1} : {-1 1}}] {
      set row_y [expr {$gate_y + $step * $height}]
      if {![dict exists $rows $row_y]} {
        continue
      }
      foreach row [dict get $rows $row_y] {
        lassign $row rx0 rx1 row_orient
        $buffer setOrient $row_orient
        $buffer setLocation $x $row_y
        set shift [expr {$target_x - [pin_centre_x [$input getBBox]]}]
        set new_x [expr {$rx0 + round(($x + $shift - $rx0) / double($site)) * $site}]
        if {$new_x < $rx0 || $new_x + $width > $rx1
            || [row_overlaps $occupied $row_y $new_x [expr {$new_x + $width}] $buffer $site]} {
          continue
        }
        $buffer setLocation $new_x $row_y
        if {[pins_in_reach $net] && [cell_reaches_bands $buffer $straps $dbu $reach]} {
          set placed 1
          break
        }
      }
      if {$placed} {
        break
      }
    }
    if {!$placed} {
      $buffer setOrient $orient
      $buffer setLocation $x $y
      puts "clock gate [$gate getName]: no room for [$buffer getName] over its output"
      continue
    }
    set entries {}
    foreach entry [dict get $occupied $y] {
      if {[lindex $entry 0] ne $buffer} {
        lappend entries $entry
      }
    }
    dict set occupied $y $entries
    dict lappend occupied [lindex [$buffer getLocation] 1] [list $buffer [lindex [$buffer getLocation] 0] \
      [expr {[lindex [$buffer getLocation] 0] + $width}]]
    incr moved
  }
  return [list $pairs $moved]
}
