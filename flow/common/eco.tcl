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
