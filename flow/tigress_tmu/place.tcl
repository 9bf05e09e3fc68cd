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
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  set strip_top [[$blockage getBBox] yMax]
  odb::dbBlockage_destroy $blockage
}

# LIFT OUT OF THE STRIP
# Global placement can still leave a cell on a port's branch net in the
# strip, and legalisation would then keep it there. Each such cell is lifted
# to the bottom row of the north strip, above the partitions.
set north_bottom 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set north_bottom [expr {max($north_bottom, [[$inst getBBox] yMax])}]
  }
}
set lifted 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [string match port_* [$inst getName]]} {
    continue
  }
  if {[[$inst getBBox] yMin] < $strip_top} {
    $inst setLocation [lindex [$inst getLocation] 0] $north_bottom
    incr lifted
  }
}
puts "cells lifted out of the south strip: $lifted"

report_design_area
write_db $::env(STAGE_OUTPUT)
