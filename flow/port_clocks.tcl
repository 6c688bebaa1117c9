source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] timing.tcl]
set ::eco_flow_dir [file normalize [file dirname [info script]]]
set folder $build
set ::saved_guides {}
set ::routed_nets {}
source [file join $::eco_flow_dir held_routes.tcl]
set_thread_count $threads

# A port register whose clk arrives late against the mean at SS is moved from its leaf net to the net that feeds
# its leaf buffer, which the tree routes to within a micron or two of the register, so that it skips one buffer. Only
# the two nets are routed again. The eco stage's reroute had taken pr_rdata[41], which feeds scan_out[0], from
# +39.1 to +44.6 ps against the sign-off's 44.4.

read_timing_views
read_db $build/5_eco.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_eco.spef
}
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]

set offset_limit 40.0
set reach [expr {5 * $dbu}]

proc offsets_of {} {
  return [port_register_offsets [port_register_sides] clk]
}

set before [offsets_of]
set late {}
dict for {inst entry} $before {
  if {[lindex $entry 0] > $offset_limit} {
    lappend late $inst
  }
}
puts "port_clocks: [llength $late] port registers over $offset_limit ps after the mean clk arrival at SS"

set moved {}
if {[llength $late]} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
  set_layer_adjustments
  global_route -start_incremental
  set touched {}
  foreach name $late {
    set inst [$block findInst $name]
    set clock_pin [$inst findITerm CLK]
    set from [$clock_pin getNet]
    set leaf_buffer ""
    foreach iterm [$from getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf_buffer [$iterm getInst]
      }
    }
    if {![string match clknet_leaf_*_clk_regs [$from getName]] || $leaf_buffer eq "" ||
        [[$leaf_buffer getMaster] getName] ni {BUFx12_ASAP7_75t_L BUFx24_ASAP7_75t_L}} {
      puts "port_clocks: $name hangs on [$from getName], which no leaf buffer of the register tree drives, and is left"
      continue
    }
    set to [[$leaf_buffer findITerm A] getNet]
    lassign [$inst getLocation] x y
    lassign [$leaf_buffer getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance > $reach} {
      puts [format "port_clocks: %s is %.1f um from its leaf buffer, and is left" $name [expr {double($distance) / $dbu}]]
      continue
    }
    $clock_pin disconnect
    $clock_pin connect $to
    puts [format "port_clocks: %s at %+.1f ps moved from %s to %s" $name [lindex [dict get $before $name] 0] \
      [$from getName] [$to getName]]
    lappend moved $name
    dict set touched [$from getName] $from
    dict set touched [$to getName] $to
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $build/reports/congestion_port_clocks.rpt
}

set violations 0
if {[llength $moved]} {
  set held [hold_routes]
  set violations [route_changed $folder port_clocks]
  release_routes $held
  write_db $build/5_port.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/5_port.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build/5_port.spef
  }
  dict for {inst entry} [offsets_of] {
    if {$inst in $moved} {
      puts [format "port_clocks: %s now %+.1f ps from the mean" $inst [lindex $entry 0]]
    }
  }
} else {
  # file copy keeps the source's date, which would leave the copy older than this stage's inputs and make run
  # the stage again on every call
  foreach suffix {odb spef} {
    file copy -force $build/5_eco.$suffix $build/5_port.$suffix
    file mtime $build/5_port.$suffix [clock seconds]
  }
}

set figures [open $build/reports/port_clocks.txt w]
puts $figures "over_limit [llength $late]"
puts $figures "moved [llength $moved]"
puts $figures "nets_routed [dict size $::routed_nets]"
puts $figures "violations $violations"
close $figures
