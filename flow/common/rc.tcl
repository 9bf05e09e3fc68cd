# WIRES
# Layer resistance and capacitance fitted to each level's own extraction by
# scripts/rc_fit.py (routed nets of 100 um and more, nominal SPEF). The
# platform's values put 0.086 fF/um on Metal5 where the top extracts 0.187,
# and 2.1 to 2.5 ohm/um on Metal2 to Metal5 where both levels extract 0.44,
# the kit's 0.103 ohm/sq at minimum width. Vias take the kit's 20 ohm.
# The partition's global route guides run 6.5% longer than its routed wires
# (estimate over extraction 1.065 on 4,139 nets of r04 with the fitted
# values), so its layer capacitance is taken 6% below the fit. At the top
# the estimate came to 0.970 of the extraction and stands as fitted.
set layer_fit {
  tmu_group {
    Metal2 {4.400E-04 1.677E-04}
    Metal3 {4.410E-04 1.773E-04}
    Metal4 {4.391E-04 1.817E-04}
    Metal5 {4.398E-04 1.415E-04}
  }
  tigress_tmu {
    Metal2 {4.505E-04 0.988E-04}
    Metal3 {4.457E-04 2.099E-04}
    Metal4 {4.368E-04 1.579E-04}
    Metal5 {4.339E-04 1.872E-04}
  }
}

# The placement estimate takes each level's mix of layers: 0.185 fF/um in
# the partition and 0.177 fF/um at the top. Clock nets run on the trunk
# layers.
set wire_fit {
  tmu_group {signal {4.40E-04 1.85E-04} clock {4.40E-04 1.72E-04}}
  tigress_tmu {signal {4.42E-04 1.77E-04} clock {4.35E-04 1.87E-04}}
}

# The slow and fast corners scale capacitance as the extraction does.
set corner_scale {slow 1.12 typ 1.0 fast 0.88}

if {![dict exists $layer_fit $::env(DESIGN)]} {
  error "no wire parasitics for $::env(DESIGN)"
}
foreach name [sta::scenes] {
  if {![dict exists $corner_scale $name]} {
    error "no capacitance scale for corner $name"
  }
  set scale [dict get $corner_scale $name]
  dict for {layer values} [dict get $layer_fit $::env(DESIGN)] {
    lassign $values resistance capacitance
    set_layer_rc -corner $name -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
  set_layer_rc -corner $name -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
  dict for {kind values} [dict get $wire_fit $::env(DESIGN)] {
    lassign $values resistance capacitance
    set_wire_rc -corner $name -$kind -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -corner $name -via $via -resistance 20.0E-3
  }
  set_layer_rc -corner $name -via TopVia1 -resistance 4.0E-3
  set_layer_rc -corner $name -via TopVia2 -resistance 2.2E-3
}
