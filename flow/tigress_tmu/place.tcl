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
# The south strip is already filled with the port buffers and diodes, so
# the top's own cells go to the north strip. Placement starts from the
# floorplan's seeds, each group's units above their partition.
set_routing_layers -signal $::env(SIGNAL_ROUTING) -clock $::env(CLOCK_ROUTING)
global_placement -density $::env(PLACE_DENSITY) -routability_driven -skip_initial_place

# The strip's blockage only serves global placement. The detailed placer
# would count the port cells under it as off their rows.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

report_design_area
write_db $::env(STAGE_OUTPUT)
