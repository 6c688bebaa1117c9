source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

set mode $::env(MODE)
set corner $::env(CORNER)
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
set revision [file tail $build]

# one mode and one corner a session, read as report.tcl reads them
source $platform/liberty_suppressions.tcl
define_corners $corner
foreach lib [concat [liberty_files $kit_corner] [macro_liberty_files]] {
  read_liberty -corner $corner $lib
}
read_db $build/5_eco.odb
read_spef -corner $corner $build/5_eco.spef
set ::clock_tree_built 1
read_sdc constraints/jasmine_csid_$mode.sdc
set_propagated_clock [all_clocks]

# endpoints of the change: D of the changed and new registers, the scan inputs of the new registers and of the
# registers behind them in their chains, and the changed output ports
set endpoints {}
set channel [open $build/reports/change_cells.txt]
foreach line [split [string trim [read $channel]] \n] {
  lassign $line kind name leaf next
  if {$kind eq "register"} {
    lappend endpoints [get_pins [string map {[ \\[ ] \\]} $name]/D]
  } elseif {$kind eq "clock_and_scan"} {
    lappend endpoints [get_pins [string map {[ \\[ ] \\]} $name]/SI] [get_pins [string map {[ \\[ ] \\]} $next]/SI]
  }
}
close $channel
set channel [open eco/$revision/registers.txt]
foreach line [split [string trim [read $channel]] \n] {
  lassign $line kind name
  if {$kind eq "port"} {
    lappend endpoints [get_ports $name]
  }
}
close $channel
if {![llength $endpoints]} {
  error "eco_endpoints: no endpoint of the change found"
}

set summary [open $build/reports/endpoints_${mode}_$corner.txt w]
puts $summary "endpoints [llength $endpoints]"
foreach delay {max min} name {setup hold} {
  set worst ""
  set worst_end ""
  foreach endpoint $endpoints {
    if {$endpoint eq ""} {
      error "eco_endpoints: an endpoint of the change is not in the timing graph"
    }
    set path [lindex [find_timing_paths -to $endpoint -path_delay $delay] 0]
    if {$path eq ""} {
      continue
    }
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_end [get_full_name [get_property $path endpoint]]
    }
  }
  if {$worst eq ""} {
    error "eco_endpoints: no $name path ends at the change"
  }
  puts $summary [format "%s_wns_ps %.1f %s" $name $worst $worst_end]
}
close $summary
