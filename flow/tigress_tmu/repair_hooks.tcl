source [file join [file dirname [info script]] lift.tcl]

# As after the tree: scan_en is held in both of sign-off's modes, and the
# flow's multicycle hold on it asks 32 ns of the hclk registers.
proc level_constraints {} {
  set_false_path -hold -from [get_ports scan_en] -to [get_clocks hclk]
}

# Changed cells are lifted out of the south strip before legalisation.
proc level_after_repair {} {
  lift_out_of_strip
}

proc level_after_legalise {} {
  check_strip
}
