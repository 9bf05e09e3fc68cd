# Removes the strings of single-load buffers that repair_timing leaves on
# side paths. A buffer is taken when it drives exactly one pin and that pin is
# another buffer of repair_timing's own. Returns the number removed.
proc remove_buffer_chains {{prefix rebuffer}} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "${prefix}*" [$inst getName]]} {
      continue
    }
    set output [$inst getFirstOutput]
    if {$output eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 1 && [llength [[$output getNet] getBTerms]] == 0} {
      set next [[lindex $loads 0] getInst]
      if {[string match "${prefix}*" [$next getName]]} {
        lappend chained [$inst getName]
      }
    }
  }
  # One buffer a call: remove_buffers with no names strips every buffer of
  # the design, and given two neighbours of one chain at once it crashed in
  # the global router (signal 11 in GlobalRouter::removeNet, the partition's
  # second setup round at global route), since the first removal destroys
  # the net between them.
  foreach name $chained {
    remove_buffers $name
  }
  return [llength $chained]
}
