read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach macro $::env(MACROS) {
  read_lef [file join $::env(SRAM_DIR) lef $macro.lef]
}
if {[info exists ::env(PARTITION_LEF)]} {
  read_lef $::env(PARTITION_LEF)
}
source [file join $::env(FLOW_COMMON) libs.tcl]
read_verilog $::env(STAGE_INPUT)
link_design $::env(DESIGN)

# SYNTHESIS BUFFERS
# ABC leaves long chains of buffers on high-fanout nets. They are removed
# here, and repair_design buffers those nets again from the placement.
remove_buffers

report_design_area
write_db $::env(STAGE_OUTPUT)
