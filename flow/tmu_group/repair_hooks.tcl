# A setup miss that sizing leaves is usually a cell with no larger size in
# the kit (nand3, a221oi, o21ai) driving a long wire. The round's own
# buffering builds its trees from the global routes, which no longer reach
# every pin of a net that the detailed route has finished (RSZ-0074), so
# such a driver gets a buffer beside it here instead.
set ::eco_slew_limit 0.5

proc eco_slow_driver {path_end} {
  set worst_slew $::eco_slew_limit
  set worst_pin {}
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    # Clock tree cells and sized buffers are left to the tree and the repair.
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match *lgcp* $master]} {
      continue
    }
    if {[get_property [get_property $cell liberty_cell] is_buffer] && $master ne "sg13g2_buf_1"} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin $pin
    }
  }
  return $worst_pin
}

proc level_after_repair {} {
  if {[sta::worst_slack -max -corner slow] >= 0} {
    return
  }
  set buffered {}
  foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max 0 -group_path_count 20 -endpoint_path_count 1] {
    set pin [eco_slow_driver $path_end]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set name [get_full_name $net]
    if {$name in $buffered} {
      continue
    }
    lappend buffered $name
    set inst [[sta::sta_to_db_pin $pin] getInst]
    lassign [$inst getLocation] x y
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    insert_buffer -buffer_cell sg13g2_buf_4 -net $name -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_slow_driver_[llength $buffered]
    puts "buffered [get_full_name $pin] ([get_property [get_cells -of_objects $pin] ref_name], [format %.3f [get_property $pin slew_max]] ns)"
  }
  puts "[llength $buffered] slow drivers buffered"
}
