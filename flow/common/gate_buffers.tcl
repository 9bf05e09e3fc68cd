# CLOCK GATES AND THEIR BUFFERS
# A clock gate whose output drives one buffer makes a trunk of that short
# net too, and the tree builder puts the buffer a row or more from the gate.
# At the top the buffer's input stood 2.4 um to the side of the gate's
# output, and the route between them ran on Metal2 to Metal4 beyond 1.5 um
# of both pins (33 shapes off the trunk layers in r26) or failed on the
# trunk layers, where the buffer's own trunk takes the band above both pins.
# The buffer moves to the row above or below the gate with its input over
# the gate's output, or else beside the gate in its own row, so that the two
# pins stand at most 3 um apart and the connection between them lies within
# 1.5 um of one or the other. Other
# tree cells and fixed cells keep their places, and a legalisation with the
# tree cells held must follow. Command prefix accept, if given, judges the
# buffer at its new place (at the top, whether its other trunk pins still
# reach a free Metal5 band). Returns the number of such pairs and the number
# of buffers moved.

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

proc pin_gap {a b} {
  set dx [expr {max(0, [$a xMin] - [$b xMax], [$b xMin] - [$a xMax])}]
  set dy [expr {max(0, [$a yMin] - [$b yMax], [$b yMin] - [$a yMax])}]
  return [list $dx $dy]
}

# Whether a net has two pins, one over the other or beside it, at most 3 um
# apart, so that a connection between them lies within 1.5 um of one or
# the other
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
  set reach [expr {round(3.0 * [[$net getBlock] getDbUnitsPerMicron])}]
  return [expr {($dx == 0 && $dy <= $reach) || ($dy == 0 && $dx <= $reach)}]
}

proc pin_centre_x {box} {
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc buffers_to_gates {{accept {}}} {
  set block [ord::get_db_block]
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
    # The buffer's own row orientation with its input centred over the
    # output comes first, in both rows. Then the buffer flipped, so that
    # its body lies on the other side of its input, and shifted a site or
    # two either way while the pins still overlap. Last, in the gate's own
    # row, a site to either side of the gate (stacked gates leave no room
    # above or below).
    set gate_box [$gate getBBox]
    set tries {}
    foreach step [expr {$y >= $gate_y ? {1 -1} : {-1 1}}] {
      lappend tries [list $step 0 0]
    }
    foreach step [expr {$y >= $gate_y ? {1 -1} : {-1 1}}] {
      foreach flip {0 1} {
        foreach sites {0 -1 1 -2 2} {
          if {$flip || $sites} {
            lappend tries [list $step $flip $sites]
          }
        }
      }
    }
    foreach flip {0 1} {
      foreach side {right left} {
        lappend tries [list 0 $flip $side]
      }
    }
    foreach try $tries {
      lassign $try step flip sites
      set row_y [expr {$gate_y + $step * $height}]
      if {![dict exists $rows $row_y]} {
        continue
      }
      foreach row [dict get $rows $row_y] {
        lassign $row rx0 rx1 row_orient
        if {$flip} {
          set row_orient [dict get {R0 MY MX R180} $row_orient]
        }
        $buffer setOrient $row_orient
        $buffer setLocation $x $row_y
        if {$sites eq "right"} {
          set new_x [expr {[$gate_box xMax] + $site}]
        } elseif {$sites eq "left"} {
          set new_x [expr {[$gate_box xMin] - $site - $width}]
        } else {
          set shift [expr {$target_x - [pin_centre_x [$input getBBox]]}]
          set new_x [expr {$rx0 + (round(($x + $shift - $rx0) / double($site)) + $sites) * $site}]
        }
        if {$new_x < $rx0 || $new_x + $width > $rx1
            || [row_overlaps $occupied $row_y $new_x [expr {$new_x + $width}] $buffer $site]} {
          continue
        }
        $buffer setLocation $new_x $row_y
        if {[pins_in_reach $net] && ($accept eq {} || [{*}$accept $buffer])} {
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
