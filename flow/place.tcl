source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] timing.tcl]
set_thread_count $threads

read_timing_views
read_db $build/3_gpl.odb
set block [ord::get_db_block]

read_flow_constraints

source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_dont_use $dont_use

# ports and electrical rules
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# setup repair by sizing, buffering and flavour swap, with a little margin for the clock tree
# no gate is cloned, so that every reader of the walker's job take stays on the gate that ECO B gates
repair_timing -setup -skip_gate_cloning -setup_margin 10

detailed_placement
check_placement -verbose
global_connect

write_db $build/4_place.odb

# reports
file mkdir $build/reports
estimate_parasitics -placement
set report $build/reports/place_timing.rpt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report

# placed standard cells, taps aside, and their flavours
set cells 0
set slvt 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set summary [open $build/reports/place_cells.txt w]
puts $summary "cells $cells"
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "cell_area_um2 %.1f" $area]
puts $summary [format "worst_setup_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "worst_hold_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $summary

# the grid reaches every pin on the supply nets; pins on no net are left to the check after global placement
foreach net [list $power_net $ground_net] {
  check_power_grid -net $net -dont_require_terminals
}

# static drop at the bump feeds, an estimate from the timer's default activity
# the kit gives M8 and M9 no resistance, so they take the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set feeds [open $build/power_sources.txt]
set lines [split [string trim [read $feeds]] \n]
close $feeds
utl::redirectStringBegin
foreach net [list $power_net $ground_net] volts {0.63 0.0} {
  set sources [open $build/reports/$net.vsrc w]
  foreach line $lines {
    lassign $line feed_net layer x y
    if {$feed_net eq $net} {
      puts $sources "$x, $y, 2.0, $volts"
    }
  }
  close $sources
  analyze_power_grid -net $net -corner slow -vsrc $build/reports/$net.vsrc
}
set drop_report [utl::redirectStringEnd]
set file [open $build/reports/place_ir.rpt w]
puts $file $drop_report
close $file
puts $drop_report
