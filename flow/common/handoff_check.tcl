set dir $::env(HANDOFF_DIR)
set design $::env(DESIGN)

proc view {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "HANDOFF missing view $path"
  }
  return $path
}

# LEF
read_lef $::env(TECH_LEF)
read_lef [view $dir/$design.lef]
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "HANDOFF $design.lef holds no macro $design"
}
set signal 0
set gate 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal
  if {[$mterm hasDefaultAntennaModel]} {
    incr gate
  }
}
puts [format "HANDOFF LEF %s.lef: %.2f x %.2f um, %d signal pins, %d with gate data" $design \
  [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] $signal $gate]

# LIBERTY
# Every view names its library after the design and corner.
foreach corner {slow typ fast} {
  read_liberty [view $dir/${design}_$corner.lib]
  if {[get_lib_cells -quiet ${design}_$corner/$design] eq ""} {
    error "HANDOFF ${design}_$corner.lib holds no cell $design in a library ${design}_$corner"
  }
  puts [format "HANDOFF Liberty %s_%s.lib: %d pins" $design $corner [llength [get_lib_pins -quiet ${design}_$corner/$design/*]]]
}
