source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] timing.tcl]
set_thread_count $threads

read_timing_views
read_db $build/5_cts.odb
set block [ord::get_db_block]
# wire estimates ahead of the constraints, which take their port reference register from the clock arrivals
source $platform/setRC.tcl
estimate_parasitics -placement
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_layer_adjustments
set_dont_use $dont_use

# global route; congestion left after its iterations stops the stage here
file mkdir $build/reports
pin_access
global_route -congestion_report_file $build/reports/congestion.rpt -verbose

# repair on routed wires
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
# slews and loads are kept within 90% of Liberty's limits, as flow/eco.tcl keeps them on the routed database, so that
# the detailed route and an ECO's reroute of nearby nets have room (a beam bank word's QN read 93.7% after the route)
repair_design -slew_margin 10 -cap_margin 5
# no gate is cloned, so that every reader of the walker's job take stays on the gate that ECO B gates
repair_timing -setup -skip_gate_cloning -setup_margin 10 -max_iterations 600 -verbose
# routing moved fast-corner hold by up to 12 ps against this estimate on the first routed database
repair_timing -hold -setup_margin 0 -hold_margin 15 -verbose
pad_scan_inputs 15 global_routing

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repaired.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_tns
set figures [open $build/reports/global_route.txt w]
puts $figures [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $figures [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $figures [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $figures [format "hold_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
foreach group {clk hclk} {
  set path [find_timing_paths -path_delay max -path_group $group]
  puts $figures [format "%s_setup_wns_ps %.1f" $group [get_property $path slack]]
}
close $figures

write_guides $build/5_grt.guide
write_db $build/5_grt.odb
