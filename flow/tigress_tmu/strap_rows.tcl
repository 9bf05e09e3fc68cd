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

proc cell_reaches_bands {inst straps dbu reach} {
  foreach iterm [cell_trunk_pins $inst] {
    if {![pin_reaches_band [$iterm getBBox] $straps $dbu $reach]} {
      return 0
    }
  }
  return 1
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

# A buffer moved over its clock gate's output (flow/common/gate_buffers.tcl)
# keeps its other trunk pins in reach of a free band.
proc buffer_reaches_bands {straps dbu reach inst} {
  return [cell_reaches_bands $inst $straps $dbu $reach]
}
