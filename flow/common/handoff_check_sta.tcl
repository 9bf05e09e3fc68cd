set dir $::env(HANDOFF_DIR)
set design $::env(DESIGN)
set mode $::env(HANDOFF_MODE)

proc view {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "HANDOFF missing view $path"
  }
  return $path
}

# OpenSTA links a cell that no Liberty view holds as an empty black box
# with a warning, so every cell of the netlist is looked up here.
proc check_linked {netlist} {
  set cells {}
  foreach instance [get_cells *] {
    dict incr cells [get_property $instance ref_name]
  }
  set missing {}
  dict for {cell count} $cells {
    if {[get_lib_cells -quiet */$cell] eq ""} {
      lappend missing "$cell ($count)"
    }
  }
  if {[llength $missing] > 0} {
    error "HANDOFF $netlist: no Liberty view of [join $missing {, }]"
  }
  puts "HANDOFF netlist $netlist: [llength [get_cells *]] instances of [dict size $cells] cells, [llength [get_ports *]] ports"
}

# CORNERS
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
define_corners slow typ fast
foreach corner {slow typ fast} {
  read_liberty -corner $corner [file join $::env(PLATFORM_DIR) lib [dict get $cell_libs $corner].lib]
  foreach macro $::env(MACROS) {
    read_liberty -corner $corner [file join $::env(SRAM_DIR) lib ${macro}_[dict get $sram_libs $corner].lib]
  }
  if {[info exists ::env(PARTITION_DIR)]} {
    read_liberty -corner $corner [view [file join $::env(PARTITION_DIR) $::env(PARTITION)_$corner.lib]]
  }
}

# WITH SUPPLIES
# The kit's Liberty has no supply pins, so OpenSTA warns about every VDD and
# VSS connection of a cell and links the rest.
read_verilog [view $dir/${design}_power.v]
link_design $design
check_linked ${design}_power.v
foreach supply {VDD VSS} {
  if {[get_ports -quiet $supply] eq ""} {
    error "HANDOFF ${design}_power.v has no port $supply"
  }
}

# LOGICAL
read_verilog [view $dir/$design.v]
link_design $design
check_linked $design.v

# PARASITICS
foreach corner {slow typ fast} {
  read_spef -corner $corner [view $dir/${design}_$corner.spef]
}
report_parasitic_annotation

# CONSTRAINTS
read_sdc [view $dir/${design}_$mode.sdc]
check_setup -verbose
report_checks -path_delay max -corner slow -format end -group_path_count 3
report_checks -path_delay min -corner fast -format end -group_path_count 3
foreach corner {slow fast} {
  puts [format "HANDOFF timing %s %s: setup wns %.3f ns, hold wns %.3f ns" $mode $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
