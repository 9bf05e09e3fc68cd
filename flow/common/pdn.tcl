# Metal5 straps are 1.0 um wide and centred in free bands at
# y = 1.05 + 1.68 k, which leaves 0.03 um to each reserved lane. pdngen
# counts a stripe's offset from the grid's lower edge to its centre.
proc band_offset {base} {
  set offset [expr {fmod(1.05 - $base, 1.68)}]
  return [expr {$offset < 0 ? $offset + 1.68 : $offset}]
}

# SRAM GRIDS
# The SRAM supply bars run on Metal4. Metal5 straps in every free band
# alternate between VDD and VSS, so each bar meets one of its own net, and
# the level's TopMetal1 straps cross them. Only the SRAMs named in MACROS get
# such a grid, not the hardened partitions.
proc sram_grids {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(MACROS)} {
      continue
    }
    set name [$inst getName]
    set macro_y [expr {[[$inst getBBox] yMin] / double([$block getDbUnitsPerMicron])}]
    # -instances takes a pattern, and the tie cells carry the macro's name too.
    set pattern "^[string map {. \\.} $name]\$"
    define_pdn_grid -name $name -macro -instances $pattern -voltage_domains Core -grid_over_boundary -halo {0 0 0 0}
    add_pdn_stripe -grid $name -layer Metal5 -width 1.0 -spacing 0.68 -pitch 3.36 -offset [band_offset $macro_y]
    add_pdn_connect -grid $name -layers {Metal4 Metal5}
    add_pdn_connect -grid $name -layers {Metal5 TopMetal1}
  }
}
