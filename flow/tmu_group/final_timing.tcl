read_db $::env(STAGE_INPUT)
source [file join $::env(FLOW_COMMON) libs.tcl]
source [file join $::env(FLOW_COMMON) checks.tcl]
source [file join $::env(FLOW_COMMON) report.tcl]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF_PREFIX)_$corner.spef
}

# One mode as sign-off reads it, with the tree built and without the
# flow's own variables.
set ::clock_tree_built 1
read_sdc_checked $::env(MODE_SDC)
check_constraints $::env(ASYNC_INPUTS)

set mode [file rootname [file tail $::env(MODE_SDC)]]
set reports [file join $::env(BUILD_DIR) reports]
report_corners "$mode, extracted" $reports/6_final.txt a
report_checks -corner slow -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $reports/6_final_${mode}_setup.txt
report_checks -corner fast -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $reports/6_final_${mode}_hold.txt
report_checks -corner slow -path_delay max -from [get_cells -hierarchical *u_macro] -group_path_count 4 \
  -endpoint_path_count 1 -format full_clock_expanded -digits 3 > $reports/6_final_${mode}_sram.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_${mode}_electrical.txt
report_clock_latencies $reports/6_final_${mode}_clock.txt
