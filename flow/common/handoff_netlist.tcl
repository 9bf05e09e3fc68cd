read_db $::env(HANDOFF_INPUT)

# Fill cells hold no devices and have no timing model, so both netlists
# leave them out.
set fill {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match "sg13g2_fill_*" [$master getName]] || [string match "sg13g2_decap_*" [$master getName]]} {
      lappend fill [$master getName]
    }
  }
}

# LOGICAL
write_verilog -remove_cells $fill $::env(HANDOFF_NETLIST)

# WITH SUPPLIES
write_verilog -include_pwr_gnd -remove_cells $fill $::env(HANDOFF_POWER_NETLIST)
