read_db $::env(STAGE_INPUT)
source [file join $::env(FLOW_COMMON) libs.tcl]
source [file join $::env(FLOW_COMMON) checks.tcl]
source [file join $::env(FLOW_COMMON) pdn.tcl]

# SCAN FLOPS
# scan_replace crashes on this kit once the power grid exists, so every flop
# of the top becomes a scan flop here. The partitions bring their own.
set_dft_config -max_chains $::env(SCAN_CHAINS) -clock_mixing no_mix
scan_replace
report_design_area

# TIES
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO

# SUPPLIES
add_global_connection -net VDD -power -pin_pattern {^VDD$}
add_global_connection -net VSS -ground -pin_pattern {^VSS$}
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# CORE GRID
# The Metal5 straps keep out of the band that holds the partitions' north
# edge, because the top's mclk trunk reaches the partitions' pins there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [ord::get_core_area] core_x core_y
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PARTITION)} {
    lappend partitions $inst
  }
}
set partition_top [expr {[[[lindex $partitions 0] getBBox] yMax] / double($dbu)}]
set edge_band [expr {round(($partition_top - 1.05) / 1.68)}]
set first_band [expr {int(ceil(($core_y - 1.05) / 1.68 - 1e-6))}]
set shift 0
while {($first_band + $shift) % 6 == $edge_band % 6} {
  incr shift
}
define_pdn_grid -name core -voltage_domains Core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# Metal4 straps stand twice as dense as in the partition, because many rail
# segments end at a macro halo or a channel, short of the next strap.
add_pdn_stripe -grid core -layer Metal4 -width 1.2 -spacing 8.88 -pitch 20.16 -offset 5.04
add_pdn_stripe -grid core -layer Metal5 -width 1.0 -spacing 9.08 -pitch 20.16 \
  -offset [expr {[band_offset $core_y] + 1.68 * $shift}]

# TOPMETAL1 OVER THE PARTITIONS
# Above each partition the top's TopMetal1 straps lie exactly on the
# partition's own, from the south strip to the north edge, so they join its
# supply pins. The pitch and first strap are read from its abstract.
set partition_straps {}
foreach inst $partitions {
  set straps {}
  foreach net {VSS VDD} {
    foreach mpin [[[$inst getMaster] findMTerm $net] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "TopMetal1"} {
          lappend straps [list [expr {[lindex [$inst getLocation] 0] + [$box xMin]}] [expr {[$box xMax] - [$box xMin]}] $net]
        }
      }
    }
  }
  set straps [lsort -integer -index 0 $straps]
  if {[llength $straps] < 4} {
    flow_fail "[$inst getName] has [llength $straps] TopMetal1 supply straps"
  }
  lassign [lindex $straps 0] first width first_net
  set pitch [expr {[lindex $straps 2 0] - $first}]
  set half [expr {[lindex $straps 1 0] - $first}]
  if {2 * $half != $pitch} {
    flow_fail "[$inst getName] has uneven TopMetal1 straps"
  }
  set width_um [expr {$width / double($dbu)}]
  set spacing_um [expr {($half - $width) / double($dbu)}]
  set pitch_um [expr {$pitch / double($dbu)}]
  set centre_um [expr {($first + $width / 2.0) / double($dbu)}]
  set count [expr {[llength $straps] / 2}]
  set starts [expr {$first_net eq "VDD" ? "POWER" : "GROUND"}]
  add_pdn_stripe -grid core -layer TopMetal1 -width $width_um -spacing $spacing_um -pitch $pitch_um \
    -offset [expr {$centre_um - $core_x}] -number_of_straps $count -starts_with $starts

  dict set partition_straps [$inst getName] $straps
}

add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

sram_grids

pdngen

# STRAPS ACROSS THE PARTITIONS
# pdngen keeps the core grid off the partitions, so each strap is carried
# across a partition by a shape of its own on the partition's pin. It
# overlaps the strip straps at both ends, and it is a supply pin of the top
# as well.
set layer [[ord::get_db_tech] findLayer TopMetal1]
foreach inst $partitions {
  set box [$inst getBBox]
  foreach strap [dict get $partition_straps [$inst getName]] {
    lassign $strap x width net_name
    set net [$block findNet $net_name]
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire $layer $x [$box yMin] [expr {$x + $width}] [$box yMax] STRIPE
    set bpin [odb::dbBPin_create [$block findBTerm $net_name]]
    odb::dbBox_create $bpin $layer $x [$box yMin] [expr {$x + $width}] [$box yMax]
    $bpin setPlacementStatus FIRM
  }
}

# CHECKS
check_supplies 0

write_db $::env(STAGE_OUTPUT)
