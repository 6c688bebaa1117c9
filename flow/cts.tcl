source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] timing.tcl]
set_thread_count $threads

read_timing_views
read_db $build/4_place.odb
set block [ord::get_db_block]
read_flow_constraints

source $platform/setRC.tcl
# the platform's clock estimate (51 ohm/um) is well above the M5 that the trunks use
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_dont_use $dont_use

# srams off the clock
# the tree builder would give the macros a tree of their own, clocked well before the registers
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_pins $pin
    $pin disconnect
  }
}

# clock trees
set clock_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis \
  -root_buf BUFx24_ASAP7_75t_L \
  -buf_list $clock_buffer \
  -sink_clustering_enable \
  -balance_levels \
  -repair_clock_nets

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# registers left on branch nets
# the tree builder hangs a cluster of one register on the branch above without a leaf buffer, up to 35 um from the
# branch's driver, where its clock pin saw 65 ps of slew at TT; such a register moves to the nearest leaf buffer
# of the same branch
set moved 0
foreach net [$block getNets] {
  set registers {}
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers $iterm
    } elseif {$master eq "${clock_buffer}" && [string match clkbuf_leaf_* [$inst getName]]} {
      lappend leaves $inst
    }
  }
  if {![llength $registers] || ![llength $leaves]} {
    continue
  }
  foreach iterm $registers {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set nearest ""
    foreach buffer $leaves {
      lassign [$buffer getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $buffer
        set nearest_distance $distance
      }
    }
    $iterm disconnect
    $iterm connect [[$nearest findITerm Y] getNet]
    puts "cts: [[$iterm getInst] getName] moved from branch [$net getName] to [$nearest getName]"
    incr moved
  }
}
puts "cts: $moved registers moved from branch nets to leaf buffers"

# srams onto the register tree
# each sram gets a leaf buffer of its own beside its clock pin, fed from the net that feeds the ungated leaf buffer
# nearest to the pin; hung straight on a leaf net, the far srams saw 80 ps of clock slew at TT
set drivers {}
set leaf_nets {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {![$iterm isInputSignal]} {
      dict set drivers $net [$iterm getInst]
    } elseif {[string match BUF* $master]} {
      # the tree builder's dummy loads leave their outputs open
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    } elseif {[string match SDF* $master]} {
      dict set leaf_nets $net 1
    }
  }
}
set leaf_buffers [lmap net [dict keys $leaf_nets] {dict get $drivers $net}]

set buffer_master [[ord::get_db] findMaster $clock_buffer]
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach pin $sram_pins {
  lassign [$pin getAvgXY] found pin_x pin_y
  set nearest ""
  foreach buffer $leaf_buffers {
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $buffer
      set nearest_distance $distance
    }
  }
  set feed [[$nearest findITerm A] getNet]

  set name sram_clock_buffer_$index
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net

  # outside the macro edge that carries the pin, for the legalizer to settle
  set macro_box [[$pin getInst] getBBox]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set x [expr {[$macro_box xMin] - 3 * $dbu}]
  } else {
    set x [expr {[$macro_box xMax] + 2 * $dbu}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s/clk on %s, fed from %s" [[$pin getInst] getName] $name [$feed getName]]
  incr index
}

detailed_placement
estimate_parasitics -placement

# port budgets now count from the built tree
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# port registers to the mean
# the tree builder balances port registers as plain leaves, so those at the far edges and the scan chain ends came
# out 35 to 45 ps from the mean arrival; an early group gets a buffer in front of its clock pins, and a late group
# is driven from one level further up the tree by a buffer of its own, one step a round
set band 12.0
set sides [port_register_sides]
set offsets [port_register_offsets $sides clk]
set before [port_offset_lines $offsets]
foreach line $before {
  puts "cts: port registers before balancing, $line"
}
set clock_buffer_master [[ord::get_db] findMaster $clock_buffer]
set added 0
set serial 0
set trials {}
set stuck {}
for {set round 0} {$round < 4} {incr round} {
  set groups {}
  dict for {inst entry} $offsets {
    lassign $entry offset side pin
    if {abs($offset) <= $band} {
      continue
    }
    set iterm [[$block findInst $inst] findITerm CLK]
    if {[dict exists $stuck $iterm]} {
      continue
    }
    dict lappend groups [list [[$iterm getNet] getName] [expr {$offset < 0 ? "early" : "late"}]] $iterm
  }
  if {![dict size $groups]} {
    break
  }
  dict for {key iterms} $groups {
    lassign $key net_name direction
    set x 0
    set y 0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    set x [expr {$x / [llength $iterms]}]
    set y [expr {$y / [llength $iterms]}]
    set name port_clock_$serial
    incr serial
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $clock_buffer_master $name]
    if {$direction eq "early"} {
      [$buffer findITerm A] connect [$block findNet $net_name]
    } else {
      # two buffers up where the tree has them, so that the group's path is one buffer shorter; only through
      # buffers, so that the level above carries the same gated clock
      set feed [$block findNet $net_name]
      for {set level 0} {$level < 2} {incr level} {
        set driver ""
        foreach candidate [$feed getITerms] {
          if {[$candidate isOutputSignal]} {
            set driver [$candidate getInst]
          }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
          break
        }
        set feed [[$driver findITerm A] getNet]
      }
      if {$level == 0} {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        continue
      }
      [$buffer findITerm A] connect $feed
    }
    [$buffer findITerm Y] connect $net
    set before_offset 0.0
    foreach iterm $iterms {
      set before_offset [expr {max($before_offset, abs([lindex [dict get $offsets [[$iterm getInst] getName]] 0]))}]
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set trials $name [list $net_name $iterms $before_offset]
    incr added
  }
  detailed_placement
  estimate_parasitics -placement
  set offsets [port_register_offsets $sides clk]

  # a step that left its group no nearer the mean is taken back, since a buffer further up can arrive later
  # than the leaf it replaces where the level above is far away
  set reverted 0
  dict for {name trial} $trials {
    lassign $trial net_name iterms before_offset
    set after_offset 0.0
    foreach iterm $iterms {
      set after_offset [expr {max($after_offset, abs([lindex [dict get $offsets [[$iterm getInst] getName]] 0]))}]
    }
    if {$after_offset < $before_offset} {
      continue
    }
    set buffer [$block findInst $name]
    set net [[$buffer findITerm Y] getNet]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect [$block findNet $net_name]
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    foreach iterm $iterms {
      dict set stuck $iterm 1
    }
    incr added -1
    incr reverted
  }
  set trials {}
  if {$reverted} {
    estimate_parasitics -placement
    set offsets [port_register_offsets $sides clk]
  }
  puts "cts: balancing round $round, $added buffers kept, $reverted steps taken back"
}
# late port registers under clock gates
# a gated subtree is a level deeper than the leaves around it, and a buffer of its own cannot climb above the gate,
# so a gate with late port registers below it is fed from one buffer further up; the move is kept only where every
# such register comes nearer the mean
set gates {}
dict for {inst entry} $offsets {
  lassign $entry offset side pin
  if {$offset <= $band} {
    continue
  }
  set net [[[$block findInst $inst] findITerm CLK] getNet]
  for {set level 0} {$level < 4} {incr level} {
    set driver [clock_driver $net]
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      dict lappend gates [$driver getName] $inst
      break
    }
    if {![string match BUF* $master]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
}
set gate_moves {}
dict for {gate registers} $gates {
  set clock_pin [[$block findInst $gate] findITerm CLK]
  set net [$clock_pin getNet]
  set driver [clock_driver $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set before_offset [tcl::mathfunc::max {*}[lmap register $registers {lindex [dict get $offsets $register] 0}]]
  $clock_pin disconnect
  $clock_pin connect [[$driver findITerm A] getNet]
  dict set gate_moves $gate [list $net $before_offset]
}
set kept 0
if {[dict size $gate_moves]} {
  estimate_parasitics -placement
  set offsets [port_register_offsets $sides clk]
  set reverted 0
  dict for {gate move} $gate_moves {
    lassign $move net before_offset
    set after_offset [tcl::mathfunc::max {*}[lmap register [dict get $gates $gate] \
      {expr {abs([lindex [dict get $offsets $register] 0])}}]]
    if {$after_offset < $before_offset} {
      puts [format "cts: clock gate %s fed one buffer up, its port registers %+.1f ps at most, %+.1f before" \
        $gate $after_offset $before_offset]
      incr kept
      continue
    }
    set clock_pin [[$block findInst $gate] findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $net
    incr reverted
  }
  if {$reverted} {
    estimate_parasitics -placement
    set offsets [port_register_offsets $sides clk]
  }
}
puts "cts: [dict size $gate_moves] clock gates with late port registers fed one buffer up, $kept kept"

file mkdir $build/reports
set channel [open $build/reports/cts_port_registers.txt w]
foreach line [port_offset_lines $offsets] {
  puts "cts: port registers after balancing, $line"
  puts $channel "after $line"
}
foreach line $before {
  puts $channel "before $line"
}
puts $channel "buffers $added"
close $channel

# slvt on the setup-critical cells
# repair_timing swaps one cell a move and spent over half an hour on the lanes' datapath without moving its worst slack,
# so the lvt gates with a failing output go to slvt at once, worst first, while slvt stays under 30% of the cells
# (the specification allows 32%); flops stay lvt and keep the tree's loads
set setup_margin 15
set cells 0
set slvt 0
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  if {![regexp {^(.*)_ASAP7_75t_L$} [$master getName] -> base] || [regexp {^(SDF|DFF)} $base]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ne "CLOCK"} {
      set slack [get_property [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
      if {$slack ne "" && $slack < $setup_margin} {
        lappend candidates [list [$inst getName] ${base}_ASAP7_75t_SL $slack]
        break
      }
    }
  }
}
set allowed [expr {max(0, int(0.30 * $cells) - $slvt)}]
set swaps [lrange [lsort -real -index 2 $candidates] 0 [expr {$allowed - 1}]]
foreach swap $swaps {
  replace_cell [get_cells [lindex $swap 0]] [lindex $swap 1]
}
puts "cts: [llength $swaps] of [llength $candidates] critical cells swapped to slvt, $slvt of $cells cells were slvt before"
estimate_parasitics -placement
report_worst_slack -max
report_tns

# setup and hold at both corners
# setup repair stops after a fixed number of moves, so the stage keeps its run time when the netlist is short of the clock
# no gate is cloned, so that every reader of the walker's job take stays on the gate that ECO B gates
repair_timing -setup -skip_gate_cloning -setup_margin $setup_margin -max_iterations 1200 -verbose
# the hold margin covers the few ps that flat timing in the soc reads worse than the block alone
set hold_margin 10
repair_timing -hold -setup_margin 0 -hold_margin $hold_margin -verbose
pad_scan_inputs $hold_margin placement

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $build/5_cts.odb
