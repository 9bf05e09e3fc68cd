# Usage: tcl share.tcl TOP ORIGINAL MUTANT SITE
#
# Keeps one copy of everything in TOP that the mutation in MUTANT.SITE (an
# instance or a register) cannot reach. The other registers of MUTANT take
# those of ORIGINAL, and MUTANT reads the arrays of ORIGINAL, whose writes
# TOP asserts to be equal.
yosys -import

lassign $argv top original mutant site

proc names {args} {
  set text [tee -q -s result.string select -list {*}$args]
  set result {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line ne ""} {
      lappend result [string range $line [expr {[string first / $line] + 1}] end]
    }
  }
  return $result
}

# RTLIL signal of a cell port, in the syntax of the connect command
proc port_signal {cell port} {
  set text [tee -q -s result.string dump $cell]
  if {![regexp -line "^ *connect \\\\$port (.*)\$" $text -> signal]} {
    error "no port $port on $cell"
  }
  set signal [string trim $signal]
  if {[string index $signal 0] eq "\{"} {
    set signal [string range $signal 1 end-1]
  }
  set parts {}
  foreach token [regexp -all -inline {\S+} $signal] {
    if {[string index $token 0] eq "\["} {
      lset parts end "[lindex $parts end]$token"
    } else {
      lappend parts $token
    }
  }
  return [join $parts ,]
}

yosys cd $top

# SITE
# The cells of the mutated instance or register, taken while buffers still
# part its nets from those of its parent.
set site_cells [names *$mutant.$site *$mutant.$site.* %u %x1:-\$buf t:* %i]
if {[llength $site_cells] == 0} {
  error "nothing found in $mutant.$site"
}

# The design's own assertions are neither proved nor assumed here.
chformal -remove t:\$check a:src=*tmu_* %i

procs
opt_expr -keepdc
opt_clean
formalff -declockgate
opt_clean
select -assert-none t:\$dlatch

# Registers and logic are cut into slices by the use of their bits, so that
# the cone follows bits rather than whole words.
set count 0
while {[set cells [llength [names t:*]]] != $count} {
  set count $cells
  splitcells -format __-
  opt_clean
}

# ARRAYS
set reads {}
foreach memory [names m:$original.*] {
  dict set reads $memory [llength [names t:\$memrd* r:MEMID=\\$memory %i]]
}

set arrays 0
foreach memory [names m:$mutant.*] {
  set twin [string map [list "$mutant." "$original."] $memory]
  if {[llength [names m:$twin]] != 1} {
    error "no array $twin"
  }
  foreach cell [names t:\$memrd* r:MEMID=\\$memory %i] {
    setparam -set MEMID "\"\\$twin\"" $cell
  }
  delete t:\$memwr* r:MEMID=\\$memory %i
  delete m:$memory
  incr arrays
}

# CONE
# Followed on a copy whose nets are cut like the cells, since a selection
# takes in a whole net. The copy is dropped afterwards, because split nets
# confuse the witness of a counterexample.
set sources {}
foreach cell [names t:*] {
  foreach name $site_cells {
    if {$cell eq $name || [string first "${name}_" $cell] == 0} {
      lappend sources $cell
      break
    }
  }
}
design -push-copy
yosys cd $top
splitnets -driver
select -set site {*}$sources
set cone [names @site %co* t:\$*ff* %i]
design -pop
yosys cd $top
log "share: [llength $sources] cells in $mutant.$site, [llength $cone] registers in its cone"

# REGISTERS
set shared 0
foreach cell [names t:\$*ff*] {
  if {[string first "$mutant." $cell] < 0} {
    continue
  }
  if {![string match "\$driver\$$mutant.*" $cell]} {
    error "register $cell has no name to pair it by"
  }
  if {[lsearch -exact $cone $cell] >= 0} {
    continue
  }
  set twin [string map [list "\$driver\$$mutant." "\$driver\$$original."] $cell]
  if {[llength [names $twin]] != 1} {
    error "no register $twin"
  }
  set mutant_q [port_signal $cell Q]
  set original_q [port_signal $twin Q]
  delete $cell
  connect -set $mutant_q $original_q
  incr shared
}

opt_clean
log "share: $arrays arrays and $shared registers shared, [llength [names t:\$*ff* *$mutant.* %i]] registers kept in $mutant"

# A read that both copies share can take any value, as long as it is the
# same in both. The array is then left out, which keeps the model small.
opt_merge
foreach memory [dict keys $reads] {
  set cells [names t:\$memrd* r:MEMID=\\$memory %i]
  if {[llength $cells] == [dict get $reads $memory]} {
    foreach cell $cells {
      cutpoint $cell
    }
    delete t:\$memwr* r:MEMID=\\$memory %i
    delete m:$memory
    log "share: reads of $memory left free"
  } else {
    log "share: $memory kept, since the copies read it apart"
  }
}
opt_clean

yosys cd ..
