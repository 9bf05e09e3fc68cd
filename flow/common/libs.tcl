set_thread_count $::env(FLOW_THREADS)

# CORNERS
define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB)
read_liberty -corner fast $::env(FAST_LIB)
foreach macro $::env(MACROS) {
  read_liberty -corner slow [file join $::env(SRAM_DIR) lib ${macro}_slow_1p08V_125C.lib]
  read_liberty -corner fast [file join $::env(SRAM_DIR) lib ${macro}_fast_1p32V_m55C.lib]
}

# A level that holds hardened partitions times them by their views.
if {[info exists ::env(PARTITION_LIB_DIR)]} {
  read_liberty -corner slow [file join $::env(PARTITION_LIB_DIR) $::env(PARTITION)_slow.lib]
  read_liberty -corner fast [file join $::env(PARTITION_LIB_DIR) $::env(PARTITION)_fast.lib]
}
