# Metal5 straps are 1.0 um wide and centred in free bands at
# y = 1.05 + 1.68 k, which leaves 0.03 um to each reserved lane. pdngen
# counts a stripe's offset from the grid's lower edge to its centre.
proc band_offset {base} {
  set offset [expr {fmod(1.05 - $base, 1.68)}]
  return [expr {$offset < 0 ? $offset + 1.68 : $offset}]
}

# SRAM GRIDS
# The SRAM supply bars run on Metal4, across a macro turned by a quarter.
# Each bar gets one Metal5 strap of its own net, in the free band nearest
# its middle, and the level's TopMetal1 straps cross them. The other bands
# over the macro stay free for signals. Only the SRAMs named in MACROS get
# such a grid, not the hardened partitions.
proc sram_bands {inst} {
  set block [$inst getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set bands {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [[$iterm getNet] getName]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach bar [$mpin getGeometry] {
        # A quarter turn maps the master's x onto the placed y.
        switch $orient {
          R90 {
            set low [expr {([$box yMin] + [$bar xMin]) / double($dbu)}]
            set high [expr {([$box yMin] + [$bar xMax]) / double($dbu)}]
          }
          R270 {
            set low [expr {([$box yMax] - [$bar xMax]) / double($dbu)}]
            set high [expr {([$box yMax] - [$bar xMin]) / double($dbu)}]
          }
          default {
            error "SRAM [$inst getName] is $orient, not turned by a quarter"
          }
        }
        set centre [expr {1.05 + 1.68 * round(((($low + $high) / 2) - 1.05) / 1.68)}]
        while {$centre - 0.5 < $low && $centre + 0.5 + 1.68 <= $high} {
          set centre [expr {$centre + 1.68}]
        }
        while {$centre + 0.5 > $high && $centre - 0.5 - 1.68 >= $low} {
          set centre [expr {$centre - 1.68}]
        }
        if {$centre - 0.5 < $low || $centre + 0.5 > $high} {
          error "no free band fits inside the $net bar of [$inst getName] at $low to $high um"
        }
        dict set bands [format %.2f $centre] $net
      }
    }
  }
  return $bands
}

proc sram_grids {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(MACROS)} {
      continue
    }
    set name [$inst getName]
    set bottom [expr {[[$inst getBBox] yMin] / double($dbu)}]
    set height [expr {[[$inst getBBox] getDY] / double($dbu)}]
    # -instances takes a pattern, and the tie cells carry the macro's name too.
    set pattern "^[string map {. \\.} $name]\$"
    define_pdn_grid -name $name -macro -instances $pattern -voltage_domains Core -grid_over_boundary -halo {0 0 0 0}
    if {[$inst getOrient] in {R0 R180 MX MY}} {
      # An upright macro's bars run north to south. A VDD and a VSS strap
      # stand in neighbouring free bands, so each bar meets its own, and one
      # pair in two is left out: with a strap in every band, Metal5 had no
      # room over the top's log macros, and the global route overflowed
      # there after repair.
      add_pdn_stripe -grid $name -layer Metal5 -width 1.0 -spacing 0.68 -pitch 6.72 -offset [band_offset $bottom]
    } else {
      dict for {centre net} [sram_bands $inst] {
        add_pdn_stripe -grid $name -layer Metal5 -width 1.0 -pitch $height -number_of_straps 1 \
          -offset [expr {$centre - $bottom}] -nets $net
      }
    }
    add_pdn_connect -grid $name -layers {Metal4 Metal5}
    add_pdn_connect -grid $name -layers {Metal5 TopMetal1}
  }
}
