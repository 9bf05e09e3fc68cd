# Runs the fix stage's slew and capacitance fixes
# (flow/common/electrical_fix.tcl) on a database of
# tests/cases/electrical_case.py at the slow corner, on wires estimated
# from placement, and prints the fixes' report and each driver after them.
#   openroad -exit tests/cases/electrical_fix.tcl with CASE_DB, SLOW_LIB,
#   CASE_SLEW and CASE_LOAD (the design's slew and capacitance limits, ns
#   and pF), CASE_SPEF and CASE_REPORT
read_db $::env(CASE_DB)
read_liberty $::env(SLOW_LIB)
source flow/common/checks.tcl
source flow/common/eco.tcl
source flow/common/electrical_fix.tcl
set ::env(FIX_BUFFER) sg13g2_buf_4
set ::env(CLOCK_SPLIT_BUFFER) sg13g2_buf_8
set ::env(CLOCK_MAX_FANOUT) 8
set ::env(FIX_CLOCK_REACH) 30
set_wire_rc -signal -resistance 4.4e-4 -capacitance 1.7e-4
set_wire_rc -clock -resistance 4.4e-4 -capacitance 1.7e-4
create_clock -name clk -period 8 [get_ports clk]
set_propagated_clock [all_clocks]
set_max_transition $::env(CASE_SLEW) [current_design]
set_max_capacitance $::env(CASE_LOAD) [current_design]
# As in the fix stage, the wires come from a SPEF, here written from the
# placement's estimates by a session of its own (CASE_SPEF absent).
if {![file exists $::env(CASE_SPEF)]} {
  estimate_parasitics -placement -spef_file $::env(CASE_SPEF)
  exit
}
estimate_parasitics -placement
read_spef $::env(CASE_SPEF)
set over [fix_violators max_slew]
# With MANGLE_REPORT set, the slew report gains a violation line that the
# fixes cannot read, which must stop them.
if {[info exists ::env(MANGLE_REPORT)]} {
  rename report_check_types report_check_types_kit
  proc report_check_types {args} {
    report_check_types_kit {*}$args
    if {[lsearch $args -max_slew] >= 0} {
      puts "gate_load_0/A  0.5 (VIOLATED) at the far end"
    }
  }
}
set report [open $::env(CASE_REPORT) w]
set edits [fix_electrical $report 0]
close $report
set channel [open $::env(CASE_REPORT)]
puts -nonewline [read $channel]
close $channel
puts "edits $edits"
foreach net [lsort [lmap net [[ord::get_db_block] getNets] {$net getName}]] {
  set net [[ord::get_db_block] findNet $net]
  set driver NULL
  set names {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend names [[$iterm getInst] getName]
    }
  }
  if {$driver ne "NULL" && [llength $names] > 0} {
    puts "net [$net getName] [$net getSigType]: [[$driver getInst] getName] [[[$driver getInst] getMaster] getName] -> [join [lsort $names] { }]"
  }
}
# After the fixes, on wires estimated again.
estimate_parasitics -placement
# Each pin over its slew limit before, and any pin over its load limit.
foreach name $over {
  set slew [get_property [get_pins $name] slew_max_rise]
  puts [format "after %s %.3f %s" $name $slew [expr {$slew > $::env(CASE_SLEW) ? "over" : "met"}]]
}
puts "capacitance violations after [sta::max_capacitance_violation_count]"
report_check_types -max_capacitance -violators
