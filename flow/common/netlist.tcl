read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach macro $::env(MACROS) {
  read_lef [file join $::env(SRAM_DIR) lef $macro.lef]
}
source [file join $::env(FLOW_COMMON) libs.tcl]
read_verilog $::env(STAGE_INPUT)
link_design $::env(DESIGN)

report_design_area
write_db $::env(STAGE_OUTPUT)
