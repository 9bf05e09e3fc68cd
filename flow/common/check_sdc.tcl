read_db $::env(STAGE_INPUT)
source [file join $::env(FLOW_COMMON) libs.tcl]
source [file join $::env(FLOW_COMMON) checks.tcl]

# One mode's constraints as sign-off reads them, without the flow's own
# variables.
read_sdc_checked $::env(CHECK_SDC)
check_constraints $::env(ASYNC_INPUTS)
