source [file join $::env(FLOW_COMMON) libs.tcl]
read_db $::env(HANDOFF_INPUT)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(HANDOFF_SPEF_PREFIX)_$corner.spef
}

# The mode as the final timing and sign-off read it: the tree is built and
# no flow variable is set. OpenSTA writes it back resolved to the netlist's
# objects, so that the copy needs neither the flow's variables nor the
# arrival helper that the source SDC reads.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
write_sdc -no_timestamp -digits 4 $::env(HANDOFF_SDC)
