read_db $::env(STAGE_INPUT)
source [file join $::env(FLOW_COMMON) libs.tcl]
source [file join $::env(FLOW_COMMON) rc.tcl]
source [file join $::env(FLOW_COMMON) checks.tcl]
set ::flow_scan_enable_free 1
read_sdc_checked $::env(FUNC_SDC)
set_dont_use $::env(DONT_USE)

set padded [exec python3 scripts/padding.py $::env(KIT_CELL_LEF) $::env(PAD_SIGNAL_PINS)]
set_placement_padding -masters $padded -left $::env(PAD_SITES) -right $::env(PAD_SITES)
set_routing_layers -signal $::env(SIGNAL_ROUTING) -clock $::env(TRUNK_ROUTING)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM CLOCK PINS
# Only the log SRAMs come off mclk. The partitions stay on it as sinks.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(MACROS)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getName] eq $::env(CLOCK_PORT)} {
      lappend sram_pins $iterm
      $iterm disconnect
    }
  }
}
puts "disconnected [llength $sram_pins] SRAM clock pins"

# CLOCK TREE
# The tree builder balances the partitions' mclk pins against the clock
# tree path of their view. A view written from the placed partition, whose
# mclk is still one unbuffered net, reads 7.5 ns there at the slow corner,
# against 1.2 to 1.5 ns for the partition's tree, and its timing arcs carry
# no tree latency at all. Such views are balanced as plain sinks.
set insertion [expr {$::env(CTS_INSERTION_DELAY) ? {} : {-no_insertion_delay}}]
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) -apply_ndr none -dont_use_dummy_load {*}$insertion

# TREE HELPERS
proc is_tree_cell {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match "sg13g2_buf*" $name] || [string match "sg13g2_inv*" $name] \
    || [string match "sg13g2_slgcp*" $name] || [string match "sg13g2_dlygate*" $name]}]
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_ungated {net port} {
  while {[$net getName] ne $port} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![string match "sg13g2_buf*" $master] && ![string match "sg13g2_dlygate*" $master]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}

proc sibling_buffer {net name x y} {
  set block [ord::get_db_block]
  set leaf [[$net getFirstOutput] getInst]
  set parent [[$leaf findITerm A] getNet]
  if {[llength [input_loads $parent]] >= 8} {
    return ""
  }
  set inst [odb::dbInst_create $block [$leaf getMaster] $name]
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  [$inst findITerm A] connect $parent
  [$inst findITerm X] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $output
}

# A buffer of the given master between the input net and a new clock net,
# which it returns.
proc clock_buffer {master name input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $output
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# MIXED CLOCK NETS
# As in the partition: a net that drives tree cells and sinks together
# hands its clock gates to a sibling of its buffer, or where the parent has
# no room, its sinks to a buffer of their own.
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets $net
  }
}
set split 0
foreach net $clock_nets {
  set buffers {}
  set gates {}
  set sinks {}
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    if {[string match "sg13g2_slgcp*" [[$inst getMaster] getName]]} {
      lappend gates $iterm
    } elseif {[is_tree_cell $inst]} {
      lappend buffers $iterm
    } else {
      lappend sinks $iterm
    }
  }
  if {![llength $sinks] || (![llength $buffers] && ![llength $gates])} {
    continue
  }
  set feed ""
  if {![llength $buffers]} {
    lassign [centre [[[lindex $gates 0] getInst] getBBox]] x y
    set feed [sibling_buffer $net clock_gate_feed_$split $x $y]
    set moving $gates
  }
  if {$feed eq ""} {
    lassign [centre [[[lindex $sinks 0] getInst] getBBox]] x y
    set driver [[$net getFirstOutput] getInst]
    set inst [odb::dbInst_create $block [$driver getMaster] clock_sink_feed_$split]
    set feed [odb::dbNet_create $block clock_sink_feed_${split}_clock]
    $feed setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $feed
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set moving $sinks
  }
  foreach iterm $moving {
    $iterm disconnect
    $iterm connect $feed
  }
  puts "[$net getName]: [llength $moving] of its loads moved to [$feed getName]"
  incr split
}

# FAR SINKS
# The tree builder's clusters can leave a few sinks far from their leaf
# buffer: in r18 a leaf under the low log macro held a register 335 um west
# of its buffer and two 162 and 172 um east of it, and one under the high
# macro held registers on both sides of it, 312 and 330 um from its buffer.
# Their clock pins then missed the slew limit on the extracted routes, the
# fix stage gave them a buffer of their own on the leaf's parent, and that
# trunk, routed again with the signals, left 136 shapes off the trunk
# layers in r17. A sink more than CTS_LEAF_REACH from its leaf buffer joins
# the nearest leaf of the same gate (or of the port, ungated) whose buffer
# is within that reach of it and has room under the fanout limit of 8;
# where there is none, the far sinks of a leaf get a sibling of its buffer
# at their centre. A leaf buffer left with no sinks is removed.
proc gate_of {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![string match "sg13g2_buf*" $master] && ![string match "sg13g2_dlygate*" $master]} {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc leaf_nets {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    set loads [input_loads $net]
    if {![llength $loads] || ![string match "sg13g2_buf*" [[$driver getMaster] getName]]} {
      continue
    }
    set inst [[lindex $loads 0] getInst]
    if {[is_tree_cell $inst] || [[$inst getMaster] isBlock]} {
      continue
    }
    lappend leaves $net
  }
  return $leaves
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set leaf_reach [expr {round($::env(CTS_LEAF_REACH) * $dbu)}]
set leaves [leaf_nets]
set leaf_gate {}
set leaf_place {}
foreach net $leaves {
  dict set leaf_gate [$net getName] [gate_of $net]
  dict set leaf_place [$net getName] [centre [[[$net getFirstOutput] getInst] getBBox]]
}
set rehomed 0
set sibling_count 0
set far_left 0
foreach net $leaves {
  set name [$net getName]
  set here [dict get $leaf_place $name]
  set stranded {}
  foreach iterm [input_loads $net] {
    set sink [centre [[$iterm getInst] getBBox]]
    set away [distance $sink $here]
    if {$away <= $leaf_reach} {
      continue
    }
    set best ""
    set best_distance 0
    foreach other $leaves {
      if {$other eq $net || [dict get $leaf_gate [$other getName]] ne [dict get $leaf_gate $name]
          || [llength [input_loads $other]] >= 8} {
        continue
      }
      set gap [distance $sink [dict get $leaf_place [$other getName]]]
      if {$gap <= $leaf_reach && ($best eq "" || $gap < $best_distance)} {
        set best $other
        set best_distance $gap
      }
    }
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {$best eq ""} {
      lappend stranded $iterm
      continue
    }
    $iterm disconnect
    $iterm connect $best
    incr rehomed
    puts [format "far sink %s, %.0f um from the buffer of %s, joins %s at %.0f um" $pin_name \
      [expr {$away / double($dbu)}] $name [$best getName] [expr {$best_distance / double($dbu)}]]
  }
  if {[llength $stranded]} {
    set x 0
    set y 0
    foreach iterm $stranded {
      lassign [centre [[$iterm getInst] getBBox]] sx sy
      incr x $sx
      incr y $sy
    }
    set x [expr {$x / [llength $stranded]}]
    set y [expr {$y / [llength $stranded]}]
    set feed [sibling_buffer $net clock_far_$sibling_count $x $y]
    if {$feed eq ""} {
      incr far_left [llength $stranded]
      puts "leaf $name: [llength $stranded] far sinks and no room on its parent, left"
    } else {
      foreach iterm $stranded {
        $iterm disconnect
        $iterm connect $feed
      }
      puts "leaf $name: [llength $stranded] far sinks get [$feed getName] at their centre"
      incr sibling_count
    }
  }
}
set removed 0
foreach net $leaves {
  if {![llength [input_loads $net]]} {
    set driver [[$net getFirstOutput] getInst]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "far sinks: $rehomed joined a nearer leaf, $sibling_count leaf buffers got a sibling, $far_left left, $removed empty leaves removed"

# SRAMS ON THE REGISTER TREE
# Each SRAM's clock pin joins the nearest ungated leaf net with room under
# the fanout limit of 8, else a sibling of a leaf buffer at the pin.
set port $::env(CLOCK_PORT)
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set loads [input_loads $net]
  if {[llength $loads] && ![is_tree_cell [[lindex $loads 0] getInst]] && [is_ungated $net $port]
      && ![[[[lindex $loads 0] getInst] getMaster] isBlock]} {
    lappend leaves $net
  }
}
set macros {}
foreach iterm $sram_pins {
  dict lappend macros [[$iterm getInst] getName] $iterm
}
dict for {name pins} $macros {
  set x 0
  set y 0
  foreach iterm $pins {
    lassign [centre [$iterm getBBox]] pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set x [expr {$x / [llength $pins]}]
  set y [expr {$y / [llength $pins]}]
  set ranked {}
  foreach leaf $leaves {
    lassign [centre [[[$leaf getFirstOutput] getInst] getBBox]] leaf_x leaf_y
    lappend ranked [list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $leaf]
  }
  set target ""
  foreach candidate [lsort -integer -index 0 $ranked] {
    lassign $candidate distance leaf
    if {$distance > $::env(CTS_SRAM_REACH) * $dbu} {
      break
    }
    if {[llength [input_loads $leaf]] + [llength $pins] <= 8} {
      set target $leaf
      set how "joins"
      break
    }
  }
  if {$target eq ""} {
    foreach candidate [lsort -integer -index 0 $ranked] {
      lassign $candidate distance leaf
      set target [sibling_buffer $leaf sram_clock_[string map {. _} $name] $x $y]
      if {$target ne ""} {
        set how "gets a sibling of the buffer of"
        break
      }
    }
  }
  if {$target eq ""} {
    flow_fail "no leaf net has room for the clock of $name"
  }
  foreach iterm $pins {
    $iterm connect $target
  }
  puts [format "%s %s %s, %.1f um away" $name $how [$leaf getName] [expr {$distance / double($dbu)}]]
}

# PARTITION CLOCK PINS
# A view written from the placed partition gives its mclk pin the load of
# the partition's unbuffered clock net, 6.2 pF at the slow corner, so the
# pin's own wire delay is 1.2 to 2.6 ns. Each partition pin takes a buffer
# of its own on the root net, and a delay chain between the root net and
# the rest of the tree delays the top's registers until the partitions'
# pins lead their mean latency at the fast corner. The stream inputs count
# their budget from that mean, and their hold buffers would have no room
# but the south strip.
proc mean_latency {clock corner names} {
  set sum 0.0
  set count 0
  dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
    set wanted [string match "u_group*/mclk" [get_full_name $pin]]
    if {$wanted == ($names eq "partitions")} {
      set sum [expr {$sum + [dict get $corners $corner]}]
      incr count
    }
  }
  return [expr {$sum / $count * 1e9}]
}

set root [[[lindex [input_loads [$block findNet $port]] 0] getInst] getFirstOutput]
set root_net [$root getNet]
set tree_loads [input_loads $root_net]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(PARTITION)} {
    continue
  }
  set pin [$inst findITerm $port]
  lassign [centre [$pin getBBox]] x y
  set name clock_partition_[$inst getName]
  set buffer [odb::dbInst_create $block [$db findMaster $::env(CTS_ROOT_BUFFER)] $name]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  $pin disconnect
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm X] connect $net
  $pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

set chain_end [odb::dbInst_create $block [$db findMaster $::env(CTS_ROOT_BUFFER)] clock_delay_end]
set chain_net [odb::dbNet_create $block clock_delay_end_clock]
$chain_net setSigType CLOCK
foreach iterm $tree_loads {
  $iterm disconnect
  $iterm connect $chain_net
}
[$chain_end findITerm X] connect $chain_net
[$chain_end findITerm A] connect $root_net
lassign [centre [$root getBBox]] root_x root_y
$chain_end setLocation $root_x $root_y
$chain_end setPlacementStatus PLACED

set_propagated_clock [all_clocks]
set stages 0
while {1} {
  estimate_parasitics -placement
  set gaps {}
  foreach corner {slow fast} {
    lappend gaps [expr {[mean_latency mclk $corner partitions] - [mean_latency mclk $corner registers]}]
  }
  puts [format "delay chain of %d cells: partitions ahead of the registers by %.3f ns slow, %.3f ns fast" \
    $stages {*}$gaps]
  if {[lindex $gaps 1] <= -$::env(CTS_PARTITION_LEAD) || $stages >= 20} {
    break
  }
  # One more delay cell at the head of the chain
  set head [[$chain_end findITerm A] getNet]
  set cell [odb::dbInst_create $block [$db findMaster $::env(CTS_DELAY_CELL)] clock_delay_$stages]
  set net [odb::dbNet_create $block clock_delay_${stages}_clock]
  $net setSigType CLOCK
  [$chain_end findITerm A] disconnect
  [$chain_end findITerm A] connect $net
  [$cell findITerm A] connect $head
  [$cell findITerm X] connect $net
  $cell setLocation $root_x $root_y
  $cell setPlacementStatus PLACED
  incr stages
}

# PORT REGISTERS
# The top's registers on mclk port paths (the run pins' registers and the
# ends of the top's mclk scan chains) must each arrive within 0.5 ns of the
# mean of the top's registers at every corner. Left in the tree they landed
# up to 1.08 ns away. They take their clock from buffers of their own,
# siblings of leaf buffers whose registers arrive near that mean, at most
# eight pins a buffer, placed at their registers.
proc clock_port_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_tree_cell [$driver getInst]]} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    set net [$input getNet]
  }
  return ""
}

# The registers are found from the ports through the logic between them.
proc port_registers {net direction {depth 0}} {
  set found {}
  if {$depth > 16 || $net eq "NULL"} {
    return $found
  }
  if {$direction eq "in"} {
    set iterms [input_loads $net]
  } else {
    set iterms [list [$net getFirstOutput]]
  }
  foreach iterm $iterms {
    if {$iterm eq "NULL"} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [is_tree_cell $inst] && ![string match "sg13g2_buf*" [[$inst getMaster] getName]]} {
      continue
    }
    if {[$inst findITerm CLK] ne "NULL"} {
      lappend found [$inst findITerm CLK]
      continue
    }
    foreach next [$inst getITerms] {
      if {[$next getSigType] in {POWER GROUND}} {
        continue
      }
      if {($direction eq "in" && [$next isOutputSignal]) || ($direction eq "out" && [$next isInputSignal])} {
        lappend found {*}[port_registers [$next getNet] $direction [expr {$depth + 1}]]
      }
    }
  }
  return [lsort -unique $found]
}

set port_clock_pins {}
foreach {patterns direction} [list $::env(PORT_INPUTS) in $::env(PORT_OUTPUTS) out] {
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]]} {
        continue
      }
      foreach clock_pin [port_registers [$bterm getNet] $direction] {
        if {[clock_port_of $clock_pin] eq $port && $clock_pin ni $port_clock_pins} {
          lappend port_clock_pins $clock_pin
        }
      }
    }
  }
}
set port_register_names {}
foreach clock_pin $port_clock_pins {
  lappend port_register_names [[$clock_pin getInst] getName]
}
puts "mclk port registers: [llength $port_clock_pins], [lsort $port_register_names]"
if {![llength $port_clock_pins]} {
  flow_fail "no mclk port registers found from $::env(PORT_INPUTS) and $::env(PORT_OUTPUTS)"
}

# Mean of the top's other registers, and of the registers of each ungated
# leaf net
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] mclk]
set sum 0.0
set count 0
set leaf_sum {}
set leaf_count {}
dict for {pin corners} $latencies {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm in $port_clock_pins} {
    continue
  }
  set latency [dict get $corners slow]
  set sum [expr {$sum + $latency}]
  incr count
  set net [$iterm getNet]
  if {[is_ungated $net $port]} {
    set name [$net getName]
    dict incr leaf_count $name
    set before [expr {[dict exists $leaf_sum $name] ? [dict get $leaf_sum $name] : 0.0}]
    dict set leaf_sum $name [expr {$before + $latency}]
  }
}
set mean [expr {$sum / $count}]

# CLUSTERS
# The port registers lie at the ends of the scan chains, all along the
# north strip. Split by x into two groups of seven, each behind one buffer,
# they had 0.6 to 1.5 mm of clock wire a buffer, and at sign-off a clock
# slew of 368 ps at the typical corner and a register 0.585 ns from the
# mean. They are now clustered by place: registers within
# PORT_CLUSTER_REACH of one another share a buffer, at most eight a buffer.
set reach [expr {int($::env(PORT_CLUSTER_REACH) * [$block getDbUnitsPerMicron])}]
set clusters {}
foreach clock_pin $port_clock_pins {
  lassign [centre [[$clock_pin getInst] getBBox]] x y
  set joined -1
  for {set index 0} {$index < [llength $clusters]} {incr index} {
    set members [lindex $clusters $index]
    if {[llength $members] >= 8} {
      continue
    }
    foreach member $members {
      lassign $member mx my
      if {abs($mx - $x) + abs($my - $y) <= $reach} {
        set joined $index
        break
      }
    }
    if {$joined >= 0} {
      break
    }
  }
  if {$joined < 0} {
    lappend clusters [list [list $x $y $clock_pin]]
  } else {
    lset clusters $joined [concat [lindex $clusters $joined] [list [list $x $y $clock_pin]]]
  }
}

# TAPS
# Each cluster's buffer is a sibling of a leaf buffer whose registers
# arrive near the mean and whose parent has room, and stands at its
# registers, so that the parent trunk runs out to it. In r17 the nearest
# tap within 0.25 ns of the mean stood 1,017 um from its register, which
# then arrived 0.600 ns after the mean at sign-off. A tap within
# PORT_TAP_REACH comes first: the nearest within PORT_TAP_WINDOW of the
# mean, else the one closest to the mean within PORT_TAP_LIMIT. Only where
# no such tap has room does a farther one within the window serve, and
# where none is within the window either, the nearest within the limit,
# as for a register at the far west end of the strip, 387 um from its
# nearest such tap while every leaf arrived 0.29 to 0.34 ns before the mean.
set window [expr {$::env(PORT_TAP_WINDOW) * 1e-9}]
set limit [expr {$::env(PORT_TAP_LIMIT) * 1e-9}]
set tap_reach [expr {int($::env(PORT_TAP_REACH) * [$block getDbUnitsPerMicron])}]
set taps {}
dict for {name leaves} $leaf_count {
  set off [expr {abs([dict get $leaf_sum $name] / $leaves - $mean)}]
  if {$off <= $limit} {
    set net [$block findNet $name]
    set leaf [[$net getFirstOutput] getInst]
    lappend taps [list $net {*}[centre [$leaf getBBox]] $off]
  }
}
if {![llength $taps]} {
  flow_fail "no leaf net arrives within $::env(PORT_TAP_LIMIT) ns of the mean of [format %.3f [expr {$mean * 1e9}]] ns"
}
set added [dict create]
set index 0
foreach members $clusters {
  set x 0
  set y 0
  foreach member $members {
    incr x [lindex $member 0]
    incr y [lindex $member 1]
  }
  set x [expr {$x / [llength $members]}]
  set y [expr {$y / [llength $members]}]
  set best ""
  set best_rank {}
  foreach candidate $taps {
    lassign $candidate net tx ty off
    set parent [[[[$net getFirstOutput] getInst] findITerm A] getNet]
    set extra [expr {[dict exists $added [$parent getName]] ? [dict get $added [$parent getName]] : 0}]
    if {[llength [input_loads $parent]] + $extra >= 8} {
      continue
    }
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$distance <= $tap_reach && $off <= $window} {
      set rank [list 0 $distance]
    } elseif {$distance <= $tap_reach} {
      set rank [list 1 $off]
    } elseif {$off <= $window} {
      set rank [list 2 $distance]
    } else {
      set rank [list 3 $distance]
    }
    if {$best eq "" || [lindex $rank 0] < [lindex $best_rank 0] \
        || ([lindex $rank 0] == [lindex $best_rank 0] && [lindex $rank 1] < [lindex $best_rank 1])} {
      set best $candidate
      set best_rank $rank
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    flow_fail "no leaf net near the mean has room for port register buffer $index"
  }
  lassign $best net tx ty off
  set parent [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  dict incr added [$parent getName]
  set feed [sibling_buffer $net clock_port_$index $x $y]
  foreach member $members {
    set clock_pin [lindex $member 2]
    $clock_pin disconnect
    $clock_pin connect $feed
  }
  puts [format "port register buffer %d: %d registers, tap %s %.0f um away, %.3f ns from the mean of %.3f ns" \
    $index [llength $members] [$net getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}] \
    [expr {$off * 1e9}] [expr {$mean * 1e9}]]
  incr index
}
puts "port register buffers: $index"

unset_propagated_clock [all_clocks]

# FANOUT LIMIT
# Below about 200 sinks the tree builder clusters no leaves, and the small
# trees behind the clock gates and of hclk come out with a net of 16 to 32
# pins. Each such net hands its loads, in groups of at most 8 from west to
# east, to buffers of their own, until no clock net has more than 8 pins.
set split_count 0
set over 1
while {$over} {
  set over 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set loads [input_loads $net]
    if {[llength $loads] <= 8} {
      continue
    }
    set over 1
    set ranked {}
    foreach iterm $loads {
      lappend ranked [list {*}[centre [[$iterm getInst] getBBox]] $iterm]
    }
    set ranked [lsort -integer -index 0 $ranked]
    set groups [expr {([llength $ranked] + 7) / 8}]
    set size [expr {([llength $ranked] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $ranked]} {incr first $size} {
      set group [lrange $ranked $first [expr {$first + $size - 1}]]
      set x 0
      set y 0
      foreach item $group {
        incr x [lindex $item 0]
        incr y [lindex $item 1]
      }
      set feed [clock_buffer $::env(CTS_SPLIT_BUFFER) clock_split_$split_count $net \
        [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
      foreach item $group {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $feed
      }
      incr split_count
    }
    puts "[$net getName]: [llength $loads] loads split over $groups buffers"
  }
}
puts "buffers added for the fanout limit: $split_count"

# TRUNK RULE
# Every clock net that drives a tree cell is a trunk, with the double
# spacing rule. The global router keeps it on the trunk layers, Metal5 and
# TopMetal1.
set rule [$block findNonDefaultRule $::env(TRUNK_NDR)]
if {$rule eq "NULL"} {
  flow_fail "no non-default rule $::env(TRUNK_NDR)"
}
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set tree_loads 0
  set sinks 0
  foreach iterm [input_loads $net] {
    if {[is_tree_cell [$iterm getInst]]} {
      incr tree_loads
    } else {
      incr sinks
    }
  }
  if {$tree_loads && $sinks} {
    flow_fail "clock net [$net getName] drives both tree cells and sinks"
  }
  if {[llength [input_loads $net]] > 8} {
    flow_fail "clock net [$net getName] drives [llength [input_loads $net]] pins, over the fanout limit of 8"
  }
  if {$tree_loads} {
    $net setNonDefaultRule $rule
    incr trunks
  }
}
puts "trunk rule $::env(TRUNK_NDR) on $trunks nets"

# LIFT OUT OF THE STRIP
# Tree cells over a partition are lifted to the bottom row of the north
# strip, so that legalisation keeps them out of the port cells' strip.
source [file join [file dirname [info script]] lift.tcl]
lift_out_of_strip
detailed_placement

# Tree cells whose trunk pins reach no free Metal5 band move a row or two,
# and are held while the other cells make room for them.
source [file join $::env(FLOW_COMMON) trunks.tcl]
source [file join $::env(FLOW_COMMON) gate_buffers.tcl]
source [file join [file dirname [info script]] strap_rows.tcl]
lassign [tree_cells_off_straps $::env(TRUNK_PIN_REACH)] under moved
set straps [metal5_straps $block Metal5]
lassign [buffers_to_gates [list buffer_reaches_bands $straps $dbu $::env(TRUNK_PIN_REACH)]] pairs paired
set held [hold_tree_cells]
detailed_placement
release_tree_cells $held
puts "tree cells with trunk pins under Metal5 straps: $under, moved $moved, left [tree_cells_under_straps $::env(TRUNK_PIN_REACH)]"
puts "clock gates that drive one buffer: $pairs, buffers moved over the gate's output: $paired"
check_placement -verbose
check_strip

report_clock_skew
write_db $::env(STAGE_OUTPUT)
