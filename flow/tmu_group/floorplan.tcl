read_db $::env(STAGE_INPUT)
source [file join $::env(FLOW_COMMON) libs.tcl]
source [file join $::env(FLOW_COMMON) checks.tcl]

# SCAN FLOPS
# scan_replace crashes on this kit once the power grid exists, so every flop
# becomes a scan flop here. The chains are stitched after global placement.
set_dft_config -max_chains $::env(SCAN_CHAINS) -clock_mixing no_mix
scan_replace
report_design_area

# TIES
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO

# SUPPLIES
add_global_connection -net VDD -power -pin_pattern {^VDD$}
add_global_connection -net VSS -ground -pin_pattern {^VSS$}
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# CORE GRID
# Metal5 straps are 1.0 um wide and centred in free bands at
# y = 1.05 + 1.68 k, which leaves 0.03 um to each reserved lane. pdngen
# counts a stripe's offset from the grid's lower edge to its centre.
proc band_offset {base} {
  set offset [expr {fmod(1.05 - $base, 1.68)}]
  return [expr {$offset < 0 ? $offset + 1.68 : $offset}]
}

set core_y [lindex [ord::get_core_area] 1]
define_pdn_grid -name core -voltage_domains Core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width 1.2 -spacing 18.96 -pitch 40.32 -offset 10.08
add_pdn_stripe -grid core -layer Metal5 -width 1.0 -spacing 9.08 -pitch 20.16 -offset [band_offset $core_y]
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 16.52 -pitch 37.44 -offset 8.0
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRIDS
# The SRAM supply bars run across the turned macros on Metal4. Metal5 straps
# in every free band alternate between VDD and VSS, so each bar meets one of
# its own net, and the core's TopMetal1 straps cross them.
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set macro_y [expr {[[$inst getBBox] yMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  # -instances takes a pattern, and the tie cells carry the macro's name too.
  set pattern "^[string map {. \\.} $name]\$"
  define_pdn_grid -name $name -macro -instances $pattern -voltage_domains Core -grid_over_boundary -halo {0 0 0 0}
  add_pdn_stripe -grid $name -layer Metal5 -width 1.0 -spacing 0.68 -pitch 3.36 -offset [band_offset $macro_y]
  add_pdn_connect -grid $name -layers {Metal4 Metal5}
  add_pdn_connect -grid $name -layers {Metal5 TopMetal1}
}

pdngen

# CHECKS
check_supplies 0

write_db $::env(STAGE_OUTPUT)
