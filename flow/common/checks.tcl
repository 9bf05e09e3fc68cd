# Flow checks that stop the run. Each prints what it found before failing.

proc flow_fail {message} {
  puts "FLOW CHECK FAILED: $message"
  exit 1
}

# Reads an SDC and fails on any name in it that matches nothing.
proc read_sdc_checked {path} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 [list read_sdc $path]} result]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$failed} {
    flow_fail "reading $path: $result"
  }
  set unmatched [regexp -all -line {^\[WARNING STA-\d+\] .* not found\.$} $messages]
  if {$unmatched} {
    flow_fail "$unmatched names in $path match nothing"
  }
}

# Fails on unconstrained endpoints, unclocked registers, ports without a
# delay, loops and clock problems. Asynchronous inputs, which the SDC bounds
# with set_max_delay instead of an input delay, are passed as exempt.
proc check_constraints {{exempt {}}} {
  set found 0
  foreach finding [sta::check_timing_cmd 1 1 1 1 1 1 1] {
    set names {}
    foreach name [lrange $finding 1 end] {
      if {$name ni $exempt} {
        lappend names $name
      }
    }
    if {[llength $names]} {
      puts "[lindex $finding 0]: [llength $names], such as [lrange $names 0 9]"
      incr found [llength $names]
    }
  }
  if {$found} {
    flow_fail "check_setup finds $found unconstrained items"
  }
  puts "check_setup clean"
}

# Fails on any supply pin without a net and on a grid that does not reach
# every supply pin. Before placement only the grid itself is checked.
proc check_supplies {{placed 1}} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} {
          puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open} {
    flow_fail "$open supply pins are not connected"
  }
  foreach net {VDD VSS} {
    set options [expr {$placed ? {} : {-floorplanning}}]
    if {[catch {check_power_grid -net $net {*}$options} message]} {
      flow_fail "grid of $net: $message"
    }
  }
  puts "supplies connected"
}
