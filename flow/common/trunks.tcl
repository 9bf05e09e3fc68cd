# CLOCK TREE CELLS
# optimize_mirroring after the tree leaves many cells mirrored against their
# row, and a legalisation turns every free cell back to the row's
# orientation. Once the trunks are routed, a flipped tree cell leaves its
# pins away from the wires (DRT-0206), and a moved one takes its trunk off
# Metal4 and Metal5 in the next incremental route. Every legalisation from
# global routing on therefore holds the tree cells.
proc hold_tree_cells {} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held $inst
      }
    }
  }
  return $held
}

proc release_tree_cells {held} {
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# HELD TRUNKS
# The incremental global route of a repair round routes again nets that it
# finds in its way, and a trunk routed again there left the trunk layers:
# at the top onto Metal2 to Metal4, in the partition four gated trees onto
# Metal2 and Metal3 after its first legalisation. The trunks and their tree
# cells are held through timing repair, so that none of them is routed
# again. A clock gate stays touchable: repair buffers its enable, and a
# dont-touch gate stopped the partition's repair_design (RSZ-3006). Returns
# the held nets and cells for release_trunks.
proc on_data_path {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && [$net getSigType] ne "CLOCK" && [$net getNonDefaultRule] eq "NULL"} {
      return 1
    }
  }
  return 0
}

proc hold_trunks {nets} {
  set cells {}
  foreach net $nets {
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$inst isFixed] && [lsearch -exact $cells $inst] < 0} {
        lappend cells $inst
        $inst setPlacementStatus FIRM
        if {![on_data_path $inst]} {
          $inst setDoNotTouch 1
        }
      }
    }
  }
  return [list $nets $cells]
}

proc release_trunks {held} {
  lassign $held nets cells
  foreach net $nets {
    $net setDoNotTouch 0
  }
  foreach inst $cells {
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
  }
}

# TRUNK GUIDES
# Below the trunk layers a trunk may only drop to its pins by via stacks.
# The router takes any layer next to a guide, so the guides of each trunk
# below the trunk layers are cut down to its pins and a reach around them.
# A pin whose lowest trunk-layer guide lies in the next gcell gets a short
# guide on that layer into it.
proc box_list {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

# Whether a guide comes within reach of one of the pins
proc guide_meets_pins {guide pins reach} {
  lassign [box_list [$guide getBox]] gx0 gy0 gx1 gy1
  foreach pin $pins {
    lassign $pin px0 py0 px1 py1
    if {$px0 - $reach < $gx1 && $px1 + $reach > $gx0 && $py0 - $reach < $gy1 && $py1 + $reach > $gy0} {
      return 1
    }
  }
  return 0
}

proc low_guides_at_pins {net pins reach lowest} {
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getRoutingLevel] < $lowest && ![guide_meets_pins $guide $pins $reach]} {
      return 0
    }
  }
  return 1
}

proc trunk_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [box_list [$iterm getBBox]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins [box_list $box]
      }
    }
  }
  return $pins
}

# Trunks that leave the trunk layers away from their pins.
proc low_trunks {block reach lowest} {
  set names {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} {
      continue
    }
    if {![low_guides_at_pins $net [trunk_pins $net] $reach $lowest]} {
      lappend names [$net getName]
    }
  }
  return $names
}

# The global router gives the clock layers only to a clock net that clocks
# no register, and a clock gate's clock pin counts as a register's, so the
# top's trunks into the limit checks' gates came out on Metal2 to Metal4
# (9 trunks). Each guide of a trunk below the trunk layers that meets none
# of its pins is lifted onto every trunk layer, in the same gcells, so that
# the detailed router takes the trunk layers where the global route ran.
# Returns the number of trunks lifted.
proc lift_low_trunk_guides {block reach lowest highest} {
  set tech [$block getTech]
  set lifted 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} {
      continue
    }
    set pins [trunk_pins $net]
    set away {}
    set at_pins {}
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getRoutingLevel] >= $lowest} {
        continue
      }
      if {[guide_meets_pins $guide $pins $reach]} {
        lappend at_pins $guide
      } else {
        lappend away $guide
      }
    }
    if {![llength $away]} {
      continue
    }
    # The gcells at the pins get every layer up to the trunk layers too, so
    # that the lifted guides meet the via stacks at the pins (without them
    # three of the top's lifted trunks stopped the router with DRT-0218).
    set made [dict create]
    foreach guide [concat $away $at_pins] {
      set first [expr {[lsearch -exact $at_pins $guide] < 0 ? $lowest : [[$guide getLayer] getRoutingLevel] + 1}]
      for {set level $first} {$level <= $highest} {incr level} {
        set key [list $level {*}[box_list [$guide getBox]]]
        if {[dict exists $made $key]} {
          continue
        }
        dict set made $key 1
        set layer [$tech findRoutingLayer $level]
        odb::dbGuide_create $net $layer $layer [$guide getBox] 0
      }
    }
    foreach guide $away {
      odb::dbGuide_destroy $guide
    }
    incr lifted
  }
  return $lifted
}

proc clip_trunk_guides {block reach lowest} {
  set clipped 0
  set kept 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} {
      continue
    }
    set pins [trunk_pins $net]
    set uppers {}
    set upper_guide ""
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getRoutingLevel] == $lowest} {
        lappend uppers [box_list [$guide getBox]]
        set upper_guide $guide
      }
    }
    # A trunk with all its pins in one gcell and no guide on the lowest
    # trunk layer keeps its guides: cut down to its pins they would no
    # longer meet. The clock port nets are cut down too, now that no
    # Metal4 pin stands under the partition's mclk pin: kept whole, the
    # partition's mclk net ran 10 shapes on Metal2 and Metal3 beside its root
    # buffer.
    if {![llength $uppers] || ![low_guides_at_pins $net $pins $reach $lowest]} {
      incr kept
      continue
    }
    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      if {[$layer getRoutingLevel] >= $lowest} {
        continue
      }
      lassign [box_list [$guide getBox]] gx0 gy0 gx1 gy1
      set boxes {}
      foreach pin $pins {
        lassign $pin px0 py0 px1 py1
        set x0 [expr {max($px0 - $reach, $gx0)}]
        set y0 [expr {max($py0 - $reach, $gy0)}]
        set x1 [expr {min($px1 + $reach, $gx1)}]
        set y1 [expr {min($py1 + $reach, $gy1)}]
        if {$x0 < $x1 && $y0 < $y1} {
          lappend boxes [list $x0 $y0 $x1 $y1]
        }
      }
      if {![llength $boxes]} {
        continue
      }
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set best ""
        set best_gap 0
        foreach upper $uppers {
          lassign $upper ux0 uy0 ux1 uy1
          set gap [expr {max(0, $ux0 - $x1, $x0 - $ux1) + max(0, $uy0 - $y1, $y0 - $uy1)}]
          if {$best eq "" || $gap < $best_gap} {
            set best $upper
            set best_gap $gap
          }
        }
        set rect [$guide getBox]
        $rect init {*}$box
        set new [odb::dbGuide_create $net $layer [$guide getViaLayer] $rect [$guide isCongested]]
        $new setIsConnectedToTerm [$guide isConnectedToTerm]
        if {$best ne "" && $best_gap > 0 && [$layer getRoutingLevel] == $lowest - 1} {
          lassign $best ux0 uy0 ux1 uy1
          set cx [expr {min(max(($x0 + $x1) / 2, $ux0), $ux1)}]
          set cy [expr {min(max(($y0 + $y1) / 2, $uy0), $uy1)}]
          set bridge [$guide getBox]
          $bridge init [expr {min($x0, $cx)}] [expr {min($y0, $cy)}] [expr {max($x1, $cx)}] [expr {max($y1, $cy)}]
          odb::dbGuide_create $net [$upper_guide getLayer] [$upper_guide getViaLayer] $bridge 0
        }
      }
      odb::dbGuide_destroy $guide
      incr clipped
    }
  }
  puts "trunks whose guides stay whole: $kept"
  return $clipped
}
