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
source [file join $::env(FLOW_COMMON) pdn.tcl]
set core_y [lindex [ord::get_core_area] 1]
define_pdn_grid -name core -voltage_domains Core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width 1.2 -spacing 18.96 -pitch 40.32 -offset 10.08
add_pdn_stripe -grid core -layer Metal5 -width 1.0 -spacing 9.08 -pitch 20.16 -offset [band_offset $core_y]
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 16.52 -pitch 37.44 -offset 8.0
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

sram_grids

pdngen

# CHECKS
check_supplies 0

write_db $::env(STAGE_OUTPUT)
