# Setup and hold at both corners, one line each, appended to a stage's
# summary under a heading.
proc report_corners {heading path access} {
  set summary [open $path $access]
  puts $summary $heading
  foreach corner {slow fast} {
    foreach {check side} {setup max hold min} {
      puts $summary [format "  %-5s %-4s wns %7.3f ns  tns %9.3f ns" $check $corner \
        [sta::worst_slack -$side -corner $corner] [sta::total_negative_slack -$side -corner $corner]]
    }
  }
  close $summary
}

# Latency and skew of the tree at each corner, and the slowest clock pin.
proc report_clock_latencies {path} {
  sta::redirect_file_begin $path
  foreach corner {slow fast} {
    report_clock_latency -scenes $corner
    report_clock_skew -setup -scenes $corner
    report_clock_skew -hold -scenes $corner
  }
  sta::redirect_file_end
  set worst 0
  set worst_pin ""
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max_rise]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  set channel [open $path a]
  puts $channel [format "slowest clock pin %s, %.3f ns" $worst_pin $worst]
  close $channel
}
