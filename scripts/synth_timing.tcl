source [file join [file dirname [info script]] .. flow settings.tcl]

# the synthesized netlist at SS in func mode, with ideal clocks and no wires
set netlist $build/synth.v
if {![file readable $netlist]} {
  error "synth timing: no netlist $netlist"
}
foreach lib [concat [liberty_files SS] [macro_liberty_files]] {
  read_liberty $lib
}
read_verilog $netlist
link_design $design
read_sdc constraints/${design}_func.sdc

# endpoints by slack
set bounds {0 100 150 200}
set counts [lrepeat [llength $bounds] 0]
set worst ""
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 200] {
  set slack [get_property $path slack]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
  for {set index 0} {$index < [llength $bounds]} {incr index} {
    if {$slack < [lindex $bounds $index]} {
      lset counts $index [expr {[lindex $counts $index] + 1}]
    }
  }
}
foreach bound $bounds count $counts {
  puts "synth timing: endpoints under $bound ps: $count"
}
if {$worst eq ""} {
  puts "synth timing: no endpoint under 200 ps"
} else {
  puts "synth timing: worst slack [format %.1f $worst] ps"
}
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format end -digits 1
