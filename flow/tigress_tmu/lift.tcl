# The south strip holds the stream ports' buffers and diodes, below the
# partitions. Cells that a stage places in the strip or over a partition
# are lifted to the row above the partitions before legalisation, which
# would otherwise take the nearer strip for some. A check after it fails on
# any other cell left in the strip.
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

proc lift_out_of_strip {} {
  lassign [strip_bounds] strip_top north_bottom
  set partitions {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::env(PARTITION)} {
      lappend partitions [$inst getBBox]
    }
  }
  set lifted 0
  foreach inst [[ord::get_db_block] getInsts] {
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
    if {$y < $strip_top || $over} {
      $inst setLocation $x $north_bottom
      incr lifted
    }
  }
  puts "cells lifted out of the south strip and off the partitions: $lifted"
}

proc check_strip {} {
  lassign [strip_bounds] strip_top north_bottom
  set found 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [string match port_* [$inst getName]]} {
      continue
    }
    if {[[$inst getBBox] yMin] < $strip_top} {
      incr found
      if {$found <= 10} {
        puts "in the south strip: [$inst getName]"
      }
    }
  }
  if {$found} {
    flow_fail "$found cells other than port cells lie in the south strip"
  }
  puts "south strip holds port cells only"
}
