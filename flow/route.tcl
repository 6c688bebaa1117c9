source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# detailed routing takes an hour or more, so a block far from closing setup stops here; routing usually gains
# 20 to 45 ps over the global route estimate, hence a floor of about 5% of the clk period
# the floor holds the clock groups only; the set_max_delay group holds the crossings and rst_n, which the eco stage
# mends with the rest; a few hold misses are cheap to mend later
set figures [open $build/reports/global_route.txt]
set global [string trim [read $figures]]
close $figures
foreach group {clk hclk} {
  if {[dict get $global ${group}_setup_wns_ps] < -45.0} {
    error "route: $group setup at global route is too far off for detailed routing ($global)"
  }
}

read_db $build/5_grt.odb
if {![grt::have_routes]} {
  error "route: 5_grt.odb holds no global route"
}

# the technology lef has no antenna rules, so there is nothing to repair
# The router stops after its eighth pass (0 to 7). On the spare-island base it held 24 markers from the sixth pass
# on, and its ninth pass, the second on stubborn tiles, grew from 35 to 45 GB, past the machine. What is left
# after the eighth pass is mended in the next stage (route_mend.tcl). -droute_end_iter names the last pass, not
# the count: 5 ran passes 0 to 5.
set last_pass 7
file mkdir $build/reports
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
detailed_route \
  -output_drc $build/reports/route_drc.rpt \
  -output_maze $build/reports/route_maze.log \
  -drc_report_iter_step 1 \
  -droute_end_iter $last_pass \
  -verbose 1

write_db $build/5_drt.odb
set figures [open $build/reports/detailed_route.txt w]
puts $figures "passes [expr {$last_pass + 1}]"
puts $figures "violations [detailed_route_num_drvs]"
close $figures
