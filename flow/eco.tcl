source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] timing.tcl]
set_thread_count $threads

# the last setup and hold misses, mended on the routed database with the routed wires' parasitics:
# repair, legalize the new and resized cells, reroute only the nets whose pins changed or moved
read_timing_views
read_db $build/5_route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use
# wire estimates for the nets that the repair adds, until they are routed
source $platform/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_route.spef
}

file mkdir $build/reports
proc slack_figures {} {
  list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
}
set before [slack_figures]

# the stage repairs and reroutes only when the routed database misses, since a detailed reroute after an eco costs
# most of an hour here; on the first routed database this session read setup within 0.1 ps of sign-off's (+0.8 ps)
lassign $before setup_wns setup_tns hold_wns hold_tns
set repair [expr {$setup_wns < 0.0 || $hold_wns < 0.0}]
puts [format "eco: setup WNS %.1f ps, hold WNS %.1f ps: %s" $setup_wns $hold_wns \
  [expr {$repair ? "repairing" : "nothing to repair"}]]

set touched {}
set figures [open $build/reports/route.txt]
set violations [dict get [string trim [read $figures]] violations]
close $figures
if {$repair} {
  # where every cell stands and what it is, to find what the repair touched
  set was {}
  foreach inst [$block getInsts] {
    dict set was [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
  global_route -start_incremental

  # the margins match the earlier stages; setup moves are capped so that a netlist far from the clock keeps the
  # stage's run time, since a large miss here is for the RTL or the placement, not for this stage
  repair_timing -setup -setup_margin 5 -max_iterations 300 -verbose
  repair_timing -hold -setup_margin 0 -hold_margin 10 -verbose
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

  detailed_route \
    -output_drc $build/reports/eco_drc.rpt \
    -drc_report_iter_step 10 \
    -verbose 1
  set violations [detailed_route_num_drvs]
}
write_db $build/5_eco.odb

if {$repair} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/5_eco.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build/5_eco.spef
  }
} else {
  file copy -force $build/5_route.spef $build/5_eco.spef
}
set after [slack_figures]

set figures [open $build/reports/eco.txt w]
foreach label {before after} values [list $before $after] {
  foreach name {setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps} value $values {
    puts $figures [format "%s_%s %.1f" $label $name $value]
  }
}
puts $figures "repaired $repair"
puts $figures "nets_rerouted [dict size $touched]"
puts $figures "violations $violations"
close $figures
