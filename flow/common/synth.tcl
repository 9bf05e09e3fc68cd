yosys -import

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_DIR)
set cell_lib $::env(SYNTH_LIBERTY)

# LIBRARIES
read_liberty -overwrite -setattr liberty_cell -lib $cell_lib
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set dont_use {}
foreach cell $::env(SYNTH_DONT_USE) {
  lappend dont_use -dont_use $cell
}

# ELABORATION
# The kit's cells and the SRAMs are already loaded as black boxes, so slang
# must not look for their source.
set blackboxes {}
foreach module [tee -q -s result.string select -list-mod =A:liberty_cell] {
  lappend blackboxes --blackboxed-module $module
}
# Hardened partitions are black boxes too. Their RTL stays in the file list
# for their ports, and the netlist instantiates them as cells.
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    lappend blackboxes --blackboxed-module $module
  }
}
read_slang -D SYNTHESIS --ignore-assertions --keep-hierarchy --top $top \
  {*}$blackboxes {*}$::env(SYNTH_FILES)
setattr -unset init

hierarchy -check -top $top
synth -top $top -flatten -run :fine
opt -purge
# Adders get a parallel-prefix carry, because the ripple carry of the wide
# accumulators and time differences is far too slow for the clock.
synth -top $top -run fine:check -extra-map +/choices/han-carlson.v

# Register names survive mapping, so equivalence can pair them.
yosys rename -wire -suffix _reg {t:$_*DFF*}

# FLOPS
dfflibmap -liberty $cell_lib {*}$dont_use
opt

# LOGIC
setundef -zero
set constraints [file join $out_dir abc.constr]
set channel [open $constraints w]
puts $channel "set_driving_cell $::env(SYNTH_DRIVER)"
puts $channel "set_load $::env(SYNTH_LOAD)"
close $channel
abc -script $::env(SYNTH_ABC_SCRIPT) -liberty $cell_lib {*}$dont_use \
  -constr $constraints -D $::env(SYNTH_PERIOD_PS)

splitnets
opt_clean -purge

# TIES
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge

# REPORTS
tee -o [file join $out_dir synth_check.txt] check -assert -mapped
set stat_libs [list -liberty $cell_lib]
foreach lib $::env(SYNTH_MACRO_LIBS) {
  lappend stat_libs -liberty $lib
}
tee -o [file join $out_dir synth_stat.txt] stat {*}$stat_libs
tee -q -o [file join $out_dir synth_stat.json] stat -json {*}$stat_libs

write_verilog -noattr -noexpr -nohex -nodec $::env(SYNTH_NETLIST)
