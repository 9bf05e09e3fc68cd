read_db $::env(STAGE_INPUT)
source [file join $::env(FLOW_COMMON) libs.tcl]
source [file join $::env(FLOW_COMMON) rc.tcl]
source [file join $::env(FLOW_COMMON) checks.tcl]
set ::flow_scan_enable_free 1
read_sdc_checked $::env(FUNC_SDC)

# PADDING
# One site on each side of every cell with five or more signal pins.
set padded [exec python3 scripts/padding.py $::env(KIT_CELL_LEF) $::env(PAD_SIGNAL_PINS)]
set_placement_padding -masters $padded -left $::env(PAD_SITES) -right $::env(PAD_SITES)

# GLOBAL PLACEMENT
# Placement is timing-driven. It runs before the scan chains are stitched,
# so the scan data and enable pins are still open.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
global_placement -density $::env(PLACE_DENSITY) -routability_driven -timing_driven

report_design_area
write_db $::env(STAGE_OUTPUT)
