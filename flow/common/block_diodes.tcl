# BLOCK DIODES
# A hardened block's abstract shows none of the metal inside it: an SRAM's
# antenna data leaves out its own wire, up to 41% of the limit, and the
# abstract of a partition has no antenna data at all. check_antennas then
# cannot see a wire that charges a gate inside a block, nor a gate outside
# that only the block's driver would discharge, and the GDS can break the
# rule where the checker passes. Each input of a block gets a diode beside
# its pin, and each gate that a block output drives gets one beside it.
# A diode of the same net within DIODE_REACH serves, and so does a tie cell
# that drives the net from within DIODE_REACH, since its output diffusion
# discharges the net there. An SRAM's pin (one of MACROS) has the reach
# SRAM_DIODE_REACH: the rows stop at the macro's halo, and the rows beside
# its pins hold its read flops and tie cells, so the legaliser put the
# diodes of a pin column up to 60 um from their pins (the partition's tree
# database at dcdab06). The pass runs before the global route and again
# after every repair that adds cells, since a buffer that a repair puts
# behind a block is a new gate that the block drives. Each diode that a
# pass adds names its target in the property block_diode_for, and serves
# that target wherever the legaliser puts it: a later pass adds no second
# diode to a net whose first one was moved beyond reach, which would only
# route that net again.

proc block_diode_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc block_diode_key {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The target that a diode was added for, or "" for any other diode.
proc block_diode_for {inst} {
  set property [odb::dbStringProperty_find $inst block_diode_for]
  if {$property eq "NULL"} {
    return ""
  }
  return [$property getValue]
}

# Each target as {net x y block key}: the net, the pin that its diode must
# stand beside, the block whose input that pin is ("" for a gate that a
# block drives), and the pin's name as instance/pin.
proc block_diode_targets {} {
  set targets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend targets [list $net {*}[block_diode_centre [$iterm getBBox]] $inst [block_diode_key $iterm]]
        continue
      }
      if {![$iterm isOutputSignal]} {
        continue
      }
      foreach load [$net getITerms] {
        set master [[$load getInst] getMaster]
        if {[$load isInputSignal] && ![$master isBlock] && [$master getName] ne $::env(ANTENNA_CELL)} {
          lappend targets [list $net {*}[block_diode_centre [$load getBBox]] "" [block_diode_key $load]]
        }
      }
    }
  }
  return $targets
}

# The reach of a target's diode, in database units.
proc block_diode_reach {owner} {
  set reach $::env(DIODE_REACH)
  if {$owner ne "" && [[$owner getMaster] getName] in $::env(MACROS)} {
    set reach $::env(SRAM_DIODE_REACH)
  }
  return [expr {$reach * [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# How a target is served: "reach" if a diode, or a tie cell driving the
# net, stands within reach; "own" if only the diode added for this target
# serves it, beyond reach; "" if nothing serves it.
proc block_diode_served {net x y reach key} {
  set served ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set diode [expr {[$master getName] eq $::env(ANTENNA_CELL)}]
    if {$diode || ([string match sg13g2_tie* [$master getName]] && [$iterm isOutputSignal])} {
      lassign [block_diode_centre [$iterm getBBox]] diode_x diode_y
      if {abs($diode_x - $x) + abs($diode_y - $y) <= $reach} {
        return reach
      }
      if {$diode && [block_diode_for $inst] eq $key} {
        set served own
      }
    }
  }
  return $served
}

# Where a diode goes, as {x y name} with x and y its lower left corner: a
# block's pin lies inside the block, so its diode goes just outside the
# nearest edge; a gate's goes on the gate, for the legaliser to move to the
# nearest free site. A level may define its own block_diode_place, which
# this file then leaves as it is.
proc block_diode_place_default {x y block master index} {
  set width [$master getWidth]
  set height [$master getHeight]
  if {$block ne ""} {
    set box [$block getBBox]
    set edges [list [list [expr {$x - [$box xMin]}] west] [list [expr {[$box xMax] - $x}] east] \
                 [list [expr {$y - [$box yMin]}] south] [list [expr {[$box yMax] - $y}] north]]
    switch [lindex [lsort -integer -index 0 $edges] 0 1] {
      west  { return [list [expr {[$box xMin] - $width}] [expr {$y - $height / 2}] block_diode_$index] }
      east  { return [list [$box xMax] [expr {$y - $height / 2}] block_diode_$index] }
      south { return [list [expr {$x - $width / 2}] [expr {[$box yMin] - $height}] block_diode_$index] }
      north { return [list [expr {$x - $width / 2}] [$box yMax] block_diode_$index] }
    }
  }
  return [list [expr {$x - $width / 2}] [expr {$y - $height / 2}] block_diode_$index]
}

if {[info procs block_diode_place] eq ""} {
  proc block_diode_place {x y block master index} {
    return [block_diode_place_default $x $y $block $master $index]
  }
}

# Adds the diodes that the blocks' pins and the gates behind them lack, and
# returns them. The caller legalises and connects their supplies.
proc block_diodes {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
  set added {}
  set served 0
  set index 0
  foreach target [block_diode_targets] {
    lassign $target net x y owner key
    if {[block_diode_served $net $x $y [block_diode_reach $owner] $key] ne ""} {
      incr served
      continue
    }
    while 1 {
      lassign [block_diode_place $x $y $owner $master $index] diode_x diode_y name
      incr index
      if {[$block findInst $name] eq "NULL"} {
        break
      }
    }
    set diode [odb::dbInst_create $block $master $name]
    [$diode findITerm A] connect $net
    odb::dbStringProperty_create $diode block_diode_for $key
    $diode setLocation $diode_x $diode_y
    $diode setPlacementStatus PLACED
    lappend added $diode
  }
  puts "block diodes: [llength $added] added, $served targets served already"
  return $added
}

# Legalises the given cells with every other cell locked, and gives the
# others their status back.
proc block_diodes_legalise {added} {
  set new [dict create]
  foreach inst $added {
    dict set new [$inst getName] 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $new [$inst getName]] && [$inst getPlacementStatus] in {PLACED FIRM}} {
      lappend locked [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
}

# Once the diodes are legalised, prints the targets that nothing serves
# (none are expected) and those that only their own diode serves, from
# beyond reach: the legaliser takes a diode there where the sites beside a
# pin are full. Counts and the first few nets; returns the first count.
proc block_diodes_unserved {} {
  set unserved {}
  set far {}
  foreach target [block_diode_targets] {
    lassign $target net x y owner key
    switch [block_diode_served $net $x $y [block_diode_reach $owner] $key] {
      ""  { lappend unserved [$net getName] }
      own { lappend far [$net getName] }
    }
  }
  puts "block diode targets with no diode: [llength $unserved] [lrange $unserved 0 9]"
  puts "block diode targets served only by their own diode beyond reach: [llength $far] [lrange $far 0 9]"
  return [llength $unserved]
}
