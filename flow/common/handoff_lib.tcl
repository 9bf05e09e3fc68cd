# ONE CORNER
# Only the model's own corner is loaded. With several, every model gets the
# slow corner's delays.
set corner $::env(HANDOFF_CORNER)
set cell_libs {
  slow sg13g2_stdcell_slow_1p08V_125C
  typ sg13g2_stdcell_typ_1p20V_25C
  fast sg13g2_stdcell_fast_1p32V_m40C
}
set sram_libs {
  slow slow_1p08V_125C
  typ typ_1p20V_25C
  fast fast_1p32V_m55C
}
define_corners $corner
read_liberty -corner $corner [file join $::env(PLATFORM_DIR) lib [dict get $cell_libs $corner].lib]
foreach macro $::env(MACROS) {
  read_liberty -corner $corner [file join $::env(SRAM_DIR) lib ${macro}_[dict get $sram_libs $corner].lib]
}
if {[info exists ::env(PARTITION_LIB_DIR)]} {
  read_liberty -corner $corner [file join $::env(PARTITION_LIB_DIR) $::env(PARTITION)_$corner.lib]
}
read_db $::env(HANDOFF_INPUT)
read_spef -corner $corner $::env(HANDOFF_SPEF)

# MODEL CONSTRAINTS
# Only the clocks of the mode's SDC are taken, propagated through the built
# tree. Port budgets, case values and uncertainty are the chip's to set, and
# a driving cell on a clock port would sit in every clock arc of the model.
set channel [open $::env(HANDOFF_MODE_SDC)]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*create_clock\s} $line]} {
    eval $line
  }
}
close $channel
if {[llength [all_clocks]] == 0} {
  error "no create_clock in $::env(HANDOFF_MODE_SDC)"
}
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
report_clock_min_period

# TIMING MODEL
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $::env(HANDOFF_LIB).model
set async_pins {}
foreach pin $::env(ASYNC_INPUTS) {
  lappend async_pins --async-pin $pin
}
puts [exec python3 scripts/top_views.py lib $::env(HANDOFF_LIB).model $::env(HANDOFF_LIB) {*}$async_pins]
file delete $::env(HANDOFF_LIB).model
