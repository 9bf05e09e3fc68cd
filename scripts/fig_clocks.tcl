set level $::env(LEVEL)
set corner $::env(CORNER)

proc figures_fail {message} {
  puts "FIGURES FAIL clocks $::level $::corner: $message"
  exit 1
}

# LIBRARIES
# One corner a session, so that every arrival belongs to that corner. The
# typical and fast cell libraries sit beside the slow one.
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty [string map [list slow_1p08V_125C $cell_corner] $::env(SLOW_LIB)]
foreach macro $::env(MACROS) {
  read_liberty [file join $::env(SRAM_DIR) lib ${macro}_$sram_corner.lib]
}
if {$level eq "top"} {
  read_liberty [file join $::env(PARTITION_LIB_DIR) $::env(PARTITION)_$corner.lib]
}

# DESIGN AND PARASITICS
# The flat chip block has the partition's own netlist and SPEF in every
# copy, as in the flat timing.
set owners {}
if {$level eq "flat"} {
  read_verilog $::env(GROUP_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design $::env(DESIGN)
  read_spef $::env(SPEF_PREFIX)_$corner.spef
  set partitions [get_cells -filter "ref_name == $::env(PARTITION)" *]
  if {![llength $partitions]} {
    figures_fail "no instance of $::env(PARTITION) in $::env(DESIGN)"
  }
  foreach partition $partitions {
    read_spef -path [get_name $partition] $::env(GROUP_SPEF_PREFIX)_$corner.spef
    lappend owners [get_name $partition]
  }
} else {
  read_db $::env(DATABASE)
  read_spef $::env(SPEF_PREFIX)_$corner.spef
}

# CONSTRAINTS
# Functional mode through the built tree. The OCV derates are removed, so
# that an arrival is the tree's own delay.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
unset_timing_derate
foreach clock $::env(CLOCKS) {
  if {![llength [get_clocks -quiet $clock]]} {
    figures_fail "no clock $clock"
  }
  if {![get_property [get_clocks $clock] is_propagated]} {
    figures_fail "$clock is not propagated"
  }
}

# CLOCK PINS
# Flops go by their clock. Macros and partitions are listed apart, since
# their clocks are placed on purpose away from the mean. In the flat block
# each partition's flops are listed once more under its instance.
set partition_name [expr {[info exists ::env(PARTITION)] ? $::env(PARTITION) : ""}]
set unclocked {}
set clock_pins [all_registers -edge_triggered -clock_pins]
foreach pin $clock_pins {
  set lib_cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
  set clocks [get_property $pin clocks]
  set arrival [get_property $pin arrival_max_rise]
  if {![llength $clocks] || $arrival eq ""} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  if {[get_property $lib_cell is_memory]} {
    set kind macro
  } elseif {[get_name $lib_cell] eq $partition_name} {
    set kind partition
  } else {
    set kind register
  }
  set owner [lindex [split [get_full_name $pin] /] 0]
  foreach clock $clocks {
    lappend arrivals($kind,[get_name $clock]) [list $arrival [get_full_name $pin]]
    if {$kind eq "register" && $owner in $owners} {
      lappend arrivals($owner,[get_name $clock]) [list $arrival [get_full_name $pin]]
    }
  }
}
if {[llength $unclocked]} {
  figures_fail "[llength $unclocked] of [llength $clock_pins] register clock pins have no clock arrival,\
    such as [lindex $unclocked 0]"
}

# FIGURES
set report [open $::env(REPORT) w]
puts $report "$level, corner $corner, mode func, extracted parasitics, no OCV derate, arrivals in ns"
if {$level eq "flat"} {
  puts $report "[llength $owners] partitions with their own netlist and SPEF"
}
puts $report [format "%-10s %-5s %6s %7s %7s %7s %7s %7s %7s" kind clock pins min max mean skew sigma spread]
set figures {}
foreach kind [list register partition macro {*}$owners] {
  foreach clock $::env(CLOCKS) {
    if {![info exists arrivals($kind,$clock)]} {
      if {$kind eq "register"} {
        figures_fail "no register on $clock"
      }
      continue
    }
    set sorted [lsort -real -index 0 $arrivals($kind,$clock)]
    set values [lmap item $sorted {lindex $item 0}]
    set count [llength $values]
    set low [lindex $values 0]
    set high [lindex $values end]
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    set square 0.0
    foreach value $values {
      set square [expr {$square + ($value - $mean) ** 2}]
    }
    set sigma [expr {sqrt($square / $count)}]
    # The spread is the larger distance of an extreme arrival from the mean.
    set spread [expr {max($high - $mean, $mean - $low)}]
    puts $report [format "%-10s %-5s %6d %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f" $kind $clock $count \
      $low $high $mean [expr {$high - $low}] $sigma $spread]
    puts $report "  earliest [lindex $sorted 0 1], latest [lindex $sorted end 1]"
    if {$kind eq "partition"} {
      foreach item $sorted {
        puts $report [format "  %-30s %7.3f" [lindex $item 1] [lindex $item 0]]
      }
    }
    if {$kind in {register partition}} {
      set name [expr {$kind eq "register" ? "clock_${level}" : "clock_${level}_partition_pins"}]
      lappend figures "${name}_${clock}_${corner}_min_ns [format %.3f $low]" \
        "${name}_${clock}_${corner}_max_ns [format %.3f $high]" \
        "${name}_${clock}_${corner}_mean_ns [format %.3f $mean]" \
        "${name}_${clock}_${corner}_skew_ns [format %.3f [expr {$high - $low}]]" \
        "${name}_${clock}_${corner}_spread_ns [format %.3f $spread]"
    }
  }
}
foreach figure $figures {
  puts $report "FIGURE $figure"
  puts "FIGURE $figure"
}
close $report
