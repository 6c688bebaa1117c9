source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] timing.tcl]
set ::eco_flow_dir [file normalize [file dirname [info script]]]
set folder $build
set ::saved_guides {}
set ::routed_nets {}
source [file join $::eco_flow_dir held_routes.tcl]
set_thread_count $threads

# the last setup and hold misses, mended on the routed database with the routed wires' parasitics:
# repair, legalize the new and resized cells, reroute only the nets whose pins changed or moved

proc figures {file} {
  set channel [open $file]
  set result {}
  foreach line [split [string trim [read $channel]] \n] {
    dict set result [lindex $line 0] [lrange $line 1 end]
  }
  close $channel
  return $result
}

# slack as sign-off reads it, from the route stage's sessions of one mode and one corner each
set setup_wns Inf
set hold_wns Inf
set electrical 0
foreach mode {func shift} {
  set setup_wns [expr {min($setup_wns, [dict get [figures $build/reports/route_${mode}_slow.txt] setup_wns_ps])}]
  foreach corner {slow typical fast} {
    set corner_figures [figures $build/reports/route_${mode}_$corner.txt]
    set hold_wns [expr {min($hold_wns, [dict get $corner_figures hold_wns_ps])}]
    set electrical [expr {max($electrical, [dict get $corner_figures max_slew_violations] +
      [dict get $corner_figures max_capacitance_violations])}]
  }
}

# the sign-off holds clock pin slew to 60 ps at TT; the route reads it before fill and extraction, so 5 ps are kept
set clock_slew [dict get [figures $build/reports/route_func_typical.txt] clock_pin_slew_ps]
set clock_slew_limit 55.0

# the views are extracted again after fill, which moved slack by well under a picosecond so far
set guard 2.0

# both corners in one session, the parasitics read before the constraints as at sign-off
read_timing_views
read_db $build/5_route.odb
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_route.spef
}
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]

# an ECO reroutes every net near its change, and such a reroute took a scan flop's output slew to 0.323 ns at SS,
# past Liberty's 0.32, on a base whose worst was 0.300; the base therefore keeps its slews within 90% of the limit,
# and the repair below buffers or resizes with a 10% margin
set slew_limit [sta::max_slew_check_limit]
set slew_worst [expr {$slew_limit - [sta::max_slew_check_slack]}]
if {!($slew_limit > 0)} {
  error "eco: no slew limit read from the libraries ($slew_limit)"
}
set slew_share [expr {100.0 * $slew_worst / $slew_limit}]
set slew_keep 90.0

set repair [expr {$setup_wns < $guard || $hold_wns < $guard || $electrical > 0 || $clock_slew > $clock_slew_limit ||
  $slew_share > $slew_keep}]
puts [format "eco: setup WNS %.1f ps at slow, hold WNS %.1f ps, %d pins over a slew or load limit, worst slew %.1f%%\
  of its limit, clock pin slew %.1f ps at TT: %s" $setup_wns $hold_wns $electrical $slew_share $clock_slew \
  [expr {$repair ? "repairing" : "nothing to repair"}]]

file mkdir $build/reports
set figures [open $build/reports/route.txt]
set violations [dict get [string trim [read $figures]] violations]
close $figures
set touched {}
set hold_difference 0.0
set hold_margin 10.0
set before [list $setup_wns $hold_wns]
set after $before

if {$repair} {
  set_dont_use $dont_use
  # wire estimates for the nets that the repair adds, until they are routed
  source $platform/setRC.tcl

  # with both corners loaded the port delays take one reference register for both, so hold at the fast corner
  # reads differently from the session of that corner alone; the repair margin covers the largest difference
  # over the worst endpoints of each mode
  set compared 0
  foreach mode {func shift} {
    set channel [open $build/reports/route_${mode}_fast_hold_ends.txt]
    foreach line [split [string trim [read $channel]] \n] {
      lassign $line endpoint alone
      set pin [sta::find_pin $endpoint]
      if {$pin eq "NULL" || $pin eq ""} {
        error "eco: no pin $endpoint in the routed database"
      }
      set here [get_property [lindex [find_timing_paths -path_delay min -to $pin -scenes fast] 0] slack]
      set hold_difference [expr {max($hold_difference, $here - $alone)}]
      incr compared
    }
    close $channel
  }
  set hold_margin [expr {$hold_margin + $hold_difference}]
  puts [format "eco: this session reads hold up to %.1f ps better than one corner alone (%d endpoints), margin %.1f ps" \
    $hold_difference $compared $hold_margin]

  # where every cell stands and what it is, to find what the repair touched
  set was {}
  foreach inst [$block getInsts] {
    dict set was [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
  set_layer_adjustments
  global_route -start_incremental

  # clock pins over the limit: the tree's buffers that drive them are doubled; this session has SS and FF, so the
  # TT limit is scaled by the ratio of the worst clock pin here to the worst at TT
  set clock_buffers_sized 0
  if {$clock_slew > $clock_slew_limit} {
    set pin_slews {}
    foreach pin [all_registers -clock_pins] {
      set slew 0.0
      foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
          set slew [expr {max($slew, [$vertex slew_scenes_string $edge [sta::scenes] max 0 3])}]
        }
      }
      dict set pin_slews [get_full_name $pin] $slew
    }
    set threshold [expr {$clock_slew_limit * [tcl::mathfunc::max {*}[dict values $pin_slews]] / $clock_slew}]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "BUFx12_ASAP7_75t_L"} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
      }
      set worst 0.0
      foreach iterm [$net getITerms] {
        set key "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
        if {[$iterm isInputSignal] && [dict exists $pin_slews $key]} {
          set worst [expr {max($worst, [dict get $pin_slews $key])}]
        }
      }
      if {$worst > $threshold} {
        replace_cell [get_cells [$inst getName]] BUFx24_ASAP7_75t_L
        puts [format "eco: clock buffer %s sized up, its registers at %.1f ps against %.1f ps" [$inst getName] $worst \
          $threshold]
        incr clock_buffers_sized
      }
    }
    # what no BUFx12 drives is left for the sign-off's clocks check to judge
    if {!$clock_buffers_sized} {
      puts [format "eco: clock pin slew %.1f ps at TT, but no BUFx12 of the tree drives a register over %.1f ps" \
        $clock_slew $threshold]
    }
  }

  # setup moves are capped so that a netlist far from the clock keeps the stage's run time, since a large miss
  # here is for the rtl or the placement, not for this stage
  # a routed net can take a pin past Liberty's slew limit (a scan flop's QN at 345 ps against 320 on the spare-island
  # base), or near it: buffered or resized to within 90% of the limit, on the routed parasitics
  repair_design -slew_margin [expr {100.0 - $slew_keep}] -cap_margin 5 -verbose
  # no gate is cloned, so that every reader of the walker's job take stays on the gate that ECO B gates
  repair_timing -setup -skip_gate_cloning -setup_margin 5 -max_iterations 300 -verbose
  repair_timing -hold -setup_margin 0 -hold_margin $hold_margin -verbose
  pad_scan_inputs $hold_margin none
  detailed_placement
  check_placement -verbose

  # nets of new, resized or moved cells lose their wires and are routed again
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $was $name] &&
        [dict get $was $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  set rewired 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rewired
    }
  }
  puts "eco: [dict size $touched] nets touched, $rewired of them had wires"
  global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt

  # the router sees the rerouted nets and those near them, every other wire held, as in the route's mend
  set held [hold_routes]
  set violations [route_changed $folder eco]
  release_routes $held
  write_db $build/5_eco.odb

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/5_eco.spef
  set after {}
} else {
  # file copy keeps the source's date, which would leave the copy older than this stage's inputs and make run
  # the stage again on every call
  foreach suffix {odb spef} {
    file copy -force $build/5_route.$suffix $build/5_eco.$suffix
    file mtime $build/5_eco.$suffix [clock seconds]
  }
}

# after a repair, the figures come from the eco stage's own report sessions
set figures [open $build/reports/eco.txt w]
puts $figures [format "before_setup_wns_ps %.1f" [lindex $before 0]]
puts $figures [format "before_hold_wns_ps %.1f" [lindex $before 1]]
puts $figures "repaired $repair"
puts $figures "electrical_before $electrical"
puts $figures [format "slew_share_before_pct %.1f" $slew_share]
puts $figures [format "hold_difference_ps %.1f" $hold_difference]
puts $figures [format "hold_margin_ps %.1f" $hold_margin]
puts $figures "nets_rerouted [dict size $touched]"
puts $figures [format "clock_pin_slew_before_ps %.1f" $clock_slew]
puts $figures "clock_buffers_sized [expr {$repair ? $clock_buffers_sized : 0}]"
puts $figures "violations $violations"
close $figures
