# Runs the repair rounds' fanout split (flow/common/eco.tcl) on a database
# of tests/cases/fanout_case.py at the slow corner, and prints each
# buffer's loads after it.
#   openroad -exit tests/cases/fanout_split.tcl with CASE_DB and SLOW_LIB
read_db $::env(CASE_DB)
read_liberty $::env(SLOW_LIB)
source flow/common/checks.tcl
source flow/common/eco.tcl
# With MANGLE_REPORT set, the fanout report gains a violation line that
# the split cannot read, which must stop it.
if {[info exists ::env(MANGLE_REPORT)]} {
  rename report_check_types report_check_types_kit
  proc report_check_types {args} {
    report_check_types_kit {*}$args
    puts "driver/X  8  10  -2 (VIOLATED) at the far end"
  }
}
puts "split [eco_split_fanout sg13g2_buf_2 fanout_split]"
foreach inst [lsort [lmap inst [[ord::get_db_block] getInsts] {$inst getName}]] {
  set inst [[ord::get_db_block] findInst $inst]
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm X] getNet]
    set loads [llength [lsearch -all [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]]
    puts "buffer [$inst getName] [[$inst getMaster] getName] loads $loads"
  }
}
