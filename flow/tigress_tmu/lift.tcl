# The south strip holds the stream ports' buffers and diodes, below the
# partitions, and the buffers that repair puts on the stream paths between
# them and the partitions' pins. Any other cell that a stage places in the
# strip or over a partition is lifted to the row above the partitions
# before legalisation, which would otherwise take the nearer strip for some.
# A stream path buffer over a partition is brought down to the strip's top
# row instead: lifted, a stream input's hold buffer took its net 1.3 mm up
# to the north strip and back, over the partitions. A check after it fails
# on any other cell left in the strip.
proc strip_bounds {} {
  set strip_top ""
  set north_bottom 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::env(PARTITION)} {
      continue
    }
    set box [$inst getBBox]
    if {$strip_top eq "" || [$box yMin] < $strip_top} {
      set strip_top [$box yMin]
    }
    set north_bottom [expr {max($north_bottom, [$box yMax])}]
  }
  return [list $strip_top $north_bottom]
}

# A block diode (flow/common/block_diodes.tcl) for a partition's pin or
# for a gate goes by the strips: one below the north strip's reach takes
# the south strip's top row, named as a port cell, since only port cells
# and stream path buffers stand there (a stream pin behind a hold buffer);
# any other goes no lower than the north strip's bottom row (a pin on a
# partition's north edge). An SRAM's goes just outside its nearest edge.
# The detailed placer finds the site.
proc block_diode_place {x y block master index} {
  if {$block ne "" && [[$block getMaster] getName] ne $::env(PARTITION)} {
    return [block_diode_place_default $x $y $block $master $index]
  }
  lassign [strip_bounds] strip_top north_bottom
  set reach [expr {$::env(DIODE_REACH) * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set x [expr {$x - [$master getWidth] / 2}]
  if {$y < $north_bottom - $reach} {
    return [list $x [expr {$strip_top - [$master getHeight]}] port_block_diode_$index]
  }
  return [list $x [expr {max($y, $north_bottom)}] block_diode_$index]
}

# The buffers and delay cells reached from a port cell through buffers and
# delay cells alone
proc stream_path_cells {} {
  set found [dict create]
  set frontier {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match port_* [$inst getName]]} {
      lappend frontier $inst
    }
  }
  while {[llength $frontier]} {
    set inst [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        set master [[$cell getMaster] getName]
        if {[string match port_* [$cell getName]] || [dict exists $found [$cell getName]]} {
          continue
        }
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
          dict set found [$cell getName] 1
          lappend frontier $cell
        }
      }
    }
  }
  return $found
}

proc lift_out_of_strip {} {
  lassign [strip_bounds] strip_top north_bottom
  set block [ord::get_db_block]
  set partitions {}
  set row_height 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(PARTITION)} {
      lappend partitions [$inst getBBox]
    }
  }
  foreach row [$block getRows] {
    set row_height [[$row getSite] getHeight]
    break
  }
  set stream [stream_path_cells]
  set lifted 0
  set lowered 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [string match port_* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set over 0
    foreach box $partitions {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        set over 1
      }
    }
    if {[dict exists $stream [$inst getName]]} {
      if {$over || ($y >= $strip_top && $y < $north_bottom)} {
        $inst setLocation $x [expr {$strip_top - $row_height}]
        incr lowered
      }
      continue
    }
    if {$y < $strip_top || $over} {
      $inst setLocation $x $north_bottom
      incr lifted
    }
  }
  puts "cells lifted out of the south strip and off the partitions: $lifted"
  puts "stream path buffers brought down to the south strip: $lowered"
}

proc check_strip {} {
  lassign [strip_bounds] strip_top north_bottom
  set stream [stream_path_cells]
  set found 0
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [string match port_* [$inst getName]]} {
      continue
    }
    if {[[$inst getBBox] yMin] < $strip_top} {
      if {[dict exists $stream [$inst getName]]} {
        incr kept
        continue
      }
      incr found
      if {$found <= 10} {
        puts "in the south strip: [$inst getName]"
      }
    }
  }
  if {$found} {
    flow_fail "$found cells other than port cells and stream path buffers lie in the south strip"
  }
  puts "south strip holds port cells and $kept stream path buffers only"
}
