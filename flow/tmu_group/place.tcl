read_db $::env(STAGE_INPUT)
source [file join $::env(FLOW_COMMON) libs.tcl]
source [file join $::env(FLOW_COMMON) rc.tcl]
source [file join $::env(FLOW_COMMON) checks.tcl]
set ::flow_scan_enable_free 1
read_sdc_checked $::env(FUNC_SDC)

# PADDING
# One site on each side of every cell with five or more signal pins.
set padded [exec python3 scripts/padding.py $::env(KIT_CELL_LEF) $::env(PAD_SIGNAL_PINS)]
set_placement_padding -masters $padded -left $::env(PAD_SITES) -right $::env(PAD_SITES)

# GLOBAL PLACEMENT
# Placement is timing-driven. It runs before the scan chains are stitched,
# so the scan data and enable pins are still open.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
global_placement -density $::env(PLACE_DENSITY) -routability_driven -timing_driven

# READ FLOPS AND TIE CELLS
# Every SRAM output goes straight into a flop, and the read path binds the
# cycle. The placer pulls those flops towards their loads, up to 300 um
# from the macro, where the output pin's 64 fF limit breaks. Each one is
# put on the core side of its pin, just outside the macro's halo, and
# legalised there with the rest. The tie cells on SRAM inputs go beside
# their pins too: left where the placer put them, up to 480 um away, two of
# them broke the macro's slew limit (0.86 ns against 0.60 ns at the slow
# corner).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($::env(READ_FLOP_REACH) * $dbu)}]

proc put_beside_pin {inst macro_box pin_box reach} {
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set width [[$inst getMaster] getWidth]
  if {$pin_x - [$macro_box xMin] > [$macro_box xMax] - $pin_x} {
    set x [expr {[$macro_box xMax] + $reach}]
  } else {
    set x [expr {[$macro_box xMin] - $reach - $width}]
  }
  $inst setLocation $x $pin_y
}

set moved 0
set ties 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set macro_box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      set inst [$other getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal] && [string match "sg13g2_*df*" $master] && [[$other getMTerm] getName] eq "D"} {
        put_beside_pin $inst $macro_box [$iterm getBBox] $reach
        incr moved
      } elseif {[$iterm isInputSignal] && [string match "sg13g2_tie*" $master]} {
        put_beside_pin $inst $macro_box [$iterm getBBox] $reach
        incr ties
      }
    }
  }
}
puts "read flops put at their SRAM pins: $moved, tie cells: $ties"
if {$moved == 0} {
  flow_fail "no SRAM read flop found"
}

report_design_area
write_db $::env(STAGE_OUTPUT)
