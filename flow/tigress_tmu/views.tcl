set_thread_count $::env(FLOW_THREADS)
read_db $::env(VIEW_INPUT)

# ABSTRACT
# Every layer that holds a shape of the partition is covered whole, except
# TopMetal1, which carries only the supply straps. Those are pins, and the
# top's straps run over them.
if {$::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF).cover

  # The signal pins get the gate and diffusion area behind them, so that
  # the top's antenna check sees the partition's gates. The cells' antenna
  # data is read from the database in OpenROAD's Python.
  puts [exec [info nameofexecutable] -python -no_init -no_splash -threads 1 -exit scripts/top_views.py lef \
    $::env(VIEW_LEF).cover $::env(VIEW_LEF) --database $::env(VIEW_INPUT) --open-layer TopMetal1 2>@1]
  file delete $::env(VIEW_LEF).cover
  exit
}

# ONE CORNER
# Only the view's own corner is loaded. With several, every view gets the
# slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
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

# PARASITICS
source [file join $::env(FLOW_COMMON) rc.tcl]
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  read_spef -corner $corner $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

# A routed partition is timed through its tree, so that the tree's latency
# is in every clock arc of the view.
set ::clock_tree_built [expr {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""}]
read_sdc $::env(VIEW_SDC)
report_clock_min_period

# TIMING MODEL
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $::env(VIEW_LIB).model
set async_pins {}
foreach pin $::env(VIEW_ASYNC_PINS) {
  lappend async_pins --async-pin $pin
}
puts [exec python3 scripts/top_views.py lib $::env(VIEW_LIB).model $::env(VIEW_LIB) {*}$async_pins]
file delete $::env(VIEW_LIB).model
