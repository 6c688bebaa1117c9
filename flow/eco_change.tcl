source [file join [file dirname [info script]] settings.tcl]
set ::eco_flow_dir [file normalize [file dirname [info script]]]
source [file join [file dirname [info script]] timing.tcl]
set_thread_count $threads

set stage $::env(STAGE)
set revision $::env(ECO)
set folder $build/$revision
set max_cells [expr {[info exists ::env(ECO_MAX_CELLS)] ? $::env(ECO_MAX_CELLS) : 200}]
# metal only: the change takes spare cells of the base's islands and adds, removes or moves none
set spares_only [expr {[info exists ::env(ECO_SPARES)] && $::env(ECO_SPARES)}]
if {$spares_only} {
  source [file join [file dirname [info script]] eco_spares.tcl]
}
file mkdir $folder/reports

proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc plain_name {name} {
  string map {\\ {}} $name
}

# function without size and flavour
proc function_of {master_name} {
  regsub {x[0-9p]+f?_ASAP7_75t_[A-Z]+$} $master_name {} base
  return $base
}

proc is_buffer {master_name} {
  expr {[function_of $master_name] in {BUF HB1 HB2 HB3 HB4}}
}

proc is_inverter {master_name} {
  expr {[function_of $master_name] in {INV CKINVDC}}
}

proc is_state {master} {
  expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]}
}

proc new_net {} {
  global block revision new_index touched
  while {[$block findNet ${revision}_net_$new_index] ne "NULL"} {
    incr new_index
  }
  set net [odb::dbNet_create $block ${revision}_net_$new_index]
  dict set touched [$net getName] 1
  return $net
}

proc connect {iterm net} {
  global touched
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] 1
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# a start database without global routes is a trial of the change on a placed base
proc has_routes {block} {
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" || [llength [$net getGuides]]} {
      return 1
    }
  }
  return 0
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

source [file join $::eco_flow_dir held_routes.tcl]

# Extraction reorders the wires of the database it runs on, and a database written after it failed the DRC deck
# (27,024 V1 enclosures on M2) and lost M2 shapes from its GDS. The routed database is therefore written as it
# is, and extracted by a session of its own.
proc extract {database file} {
  global platform folder threads
  write_db $database
  set script $folder/reports/extract.tcl
  set channel [open $script w]
  puts $channel [list read_db $database]
  puts $channel [list set_thread_count $threads]
  puts $channel "define_process_corner -ext_model_index 0 X"
  puts $channel [list extract_parasitics -ext_model_file $platform/rcx_patterns.rules]
  puts $channel [list write_spef $file]
  close $channel
  exec openroad -exit -no_init $script > $folder/reports/extract.log 2>@1
  foreach corner {slow fast} {
    read_spef -corner $corner $file
  }
}

# route stage
# The hold of the change's endpoints is repaired before the route, on placement estimates with the margin that the
# base's global route keeps, so that one detailed route serves: a second route of a repair in the same session
# stopped on a released net whose guide no longer covered its pin (DRT-0218).
if {$stage eq "route"} {
  set touched {}
  set new_index 0
  set ::routed_nets {}
  set ::saved_guides {}
  read_timing_views
  read_db $folder/1_change.odb
  set block [ord::get_db_block]
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

  if {$spares_only} {
    set free_spares [free_spares]
  }
  set incremental [has_routes $block]

  set ::clock_tree_built 1
  read_flow_constraints
  set_propagated_clock [all_clocks]
  set_dont_use $dont_use
  source $platform/setRC.tcl

  # endpoints of the change: inputs of the changed and new registers, and the scan inputs that the splice moved;
  # the repair stays on them, since the base's own misses are not this change's to mend
  set endpoints {}
  set channel [open $folder/reports/change_cells.txt]
  foreach line [split [string trim [read $channel]] \n] {
    lassign $line kind name leaf next
    if {$kind eq "register"} {
      lappend endpoints [get_pins [db_name $name]/D]
    } elseif {$kind eq "clock_and_scan"} {
      lappend endpoints [get_pins [db_name $name]/SI] [get_pins [db_name $next]/SI]
    }
  }
  close $channel

  proc worst_slack {pins delay} {
    set worst 1e30
    foreach pin $pins {
      set path [lindex [find_timing_paths -to $pin -path_delay $delay] 0]
      if {$path ne ""} {
        set worst [expr {min($worst, [get_property $path slack])}]
      }
    }
    return $worst
  }

  # the base's global route repairs hold to 15 ps; the same margin covers the step from placement estimates to
  # extracted wires at the change's short paths
  set hold_margin 15.0
  estimate_parasitics -placement
  set before [list [worst_slack $endpoints max] [worst_slack $endpoints min]]
  set repair_cells 0
  if {[lindex $before 0] < 0 || [lindex $before 1] < $hold_margin} {
    set was {}
    foreach inst [$block getInsts] {
      dict set was [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    set_layer_adjustments
    if {$incremental} {
      global_route -start_incremental
    }
    # sizing and buffering only: pin swaps, clones and buffer removal would change more of the netlist
    if {[lindex $before 0] < 0 && !$spares_only} {
      repair_timing -setup -setup_margin 0 -max_iterations 300 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
    }
    set index 0
    for {set round 0} {$round < 8} {incr round} {
      set short {}
      foreach pin $endpoints {
        if {[worst_slack [list $pin] min] < $hold_margin} {
          lappend short $pin
        }
      }
      if {![llength $short]} {
        break
      }
      foreach pin $short {
        if {$spares_only} {
          take_delay $pin
          incr repair_cells
          continue
        }
        while {[$block findInst ${revision}_hold_$index] ne "NULL"} {
          incr index
        }
        set location [lmap value [sta::pin_location $pin] {sta::distance_sta_ui $value}]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin -location $location \
          -buffer_name ${revision}_hold_$index -net_name ${revision}_hold_net_$index
      }
      estimate_parasitics -placement
    }

    set changed_cells {}
    set locked {}
    foreach inst [expr {$spares_only ? {} : [$block getInsts]}] {
      set name [$inst getName]
      if {[dict exists $was $name] && [dict get $was $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
          $inst setPlacementStatus LOCKED
          lappend locked $inst
        }
      } else {
        lappend changed_cells $inst
        if {![dict exists $was $name]} {
          incr repair_cells
        }
      }
    }
    if {!$spares_only} {
      detailed_placement
      foreach inst $locked {
        $inst setPlacementStatus PLACED
      }
      check_placement -verbose
      set touched {}
    }
    foreach inst $changed_cells {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] 1
        }
      }
    }
    foreach name [dict keys $touched] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    if {$incremental} {
      global_route -end_incremental -congestion_report_file $folder/reports/congestion_repair.rpt
    }
  }
  set repaired [list [worst_slack $endpoints max] [worst_slack $endpoints min]]

  # a trial on a placed base ends with the figures on placement estimates and the database for the next trial
  if {!$incremental} {
    write_db $folder/5_eco.odb
    set figures [open $folder/reports/route.txt w]
    puts $figures "endpoints [llength $endpoints]"
    puts $figures [format "placed_setup_wns_ps %.1f" [lindex $before 0]]
    puts $figures [format "placed_hold_wns_ps %.1f" [lindex $before 1]]
    puts $figures [format "repaired_setup_wns_ps %.1f" [lindex $repaired 0]]
    puts $figures [format "repaired_hold_wns_ps %.1f" [lindex $repaired 1]]
    puts $figures "repair_cells $repair_cells"
    foreach {spare pin} $delays_taken {
      puts $figures "delay_taken $spare $pin"
    }
    close $figures
    exit
  }

  set held [hold_routes]
  set violations [route_changed $folder route]
  release_routes $held
  extract $folder/5_eco.odb $folder/5_eco.spef
  set after [list [worst_slack $endpoints max] [worst_slack $endpoints min]]

  set figures [open $folder/reports/route.txt w]
  puts $figures "endpoints [llength $endpoints]"
  puts $figures [format "placed_setup_wns_ps %.1f" [lindex $before 0]]
  puts $figures [format "placed_hold_wns_ps %.1f" [lindex $before 1]]
  puts $figures [format "repaired_setup_wns_ps %.1f" [lindex $repaired 0]]
  puts $figures [format "repaired_hold_wns_ps %.1f" [lindex $repaired 1]]
  puts $figures [format "routed_setup_wns_ps %.1f" [lindex $after 0]]
  puts $figures [format "routed_hold_wns_ps %.1f" [lindex $after 1]]
  puts $figures "repair_cells $repair_cells"
  if {$spares_only} {
    foreach {spare pin} $delays_taken {
      puts $figures "delay_taken $spare $pin"
    }
  }
  puts $figures "violations $violations"
  puts $figures "nets_routed [dict size $::routed_nets]"
  close $figures
  if {[lindex $after 1] < 0 || [lindex $after 0] < 0} {
    puts "eco: the routed change misses at its endpoints (setup [lindex $after 0], hold [lindex $after 1] ps)"
  }
  exit
}

# report stage
if {$stage eq "report"} {
  set start {}
  set channel [open $folder/start.txt]
  foreach line [split [string trim [read $channel]] \n] {
    lassign $line kind name value
    dict set start $kind $name $value
  }
  close $channel
  set start_cells [dict size [dict get $start cell]]

  read_db $folder/6_final.odb
  set block [ord::get_db_block]
  set final {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP}} {
      dict set final [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
  }
  set figures {cells_added 0 cells_removed 0 cells_resized 0 cells_moved 0 nets_rerouted 0 clock_cells_added 0}
  dict for {name place} $final {
    if {![dict exists $start cell $name]} {
      dict incr figures cells_added
      set output [[$block findInst $name] getFirstOutput]
      if {$output ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        dict incr figures clock_cells_added
      }
      continue
    }
    lassign [dict get $start cell $name] master location orient
    if {$master ne [lindex $place 0]} {
      dict incr figures cells_resized
    }
    if {[list $location $orient] ne [lrange $place 1 2]} {
      dict incr figures cells_moved
    }
  }
  dict for {name place} [dict get $start cell] {
    if {![dict exists $final $name]} {
      dict incr figures cells_removed
    }
  }
  # nets that the detailed routes of the revision wired; every other net keeps its wires
  dict set figures spares_taken 0
  set channel [open $folder/reports/route.txt]
  foreach line [split [read $channel] \n] {
    switch [lindex $line 0] {
      nets_routed {dict set figures nets_rerouted [lindex $line 1]}
      delay_taken {dict incr figures spares_taken}
    }
  }
  close $channel
  set channel [open $folder/reports/change.txt]
  foreach line [split [read $channel] \n] {
    if {[lindex $line 0] eq "spares_taken"} {
      dict incr figures spares_taken [lindex $line 1]
    }
  }
  close $channel

  # spares brought into the function count against the change's cell budget
  set limits [dict create cells_added $max_cells spares_taken $max_cells cells_moved [expr {$start_cells / 100}] \
    clock_cells_added 0]
  set lines [list "start_cells $start_cells"]
  set over {}
  dict for {figure value} $figures {
    if {[dict exists $limits $figure]} {
      set limit [dict get $limits $figure]
      lappend lines "$figure $value max $limit"
      if {$value > $limit} {
        lappend over $figure
      }
    } else {
      lappend lines "$figure $value"
    }
  }
  lappend lines "over_limits [expr {[llength $over] ? [join $over ,] : "none"}]"
  set report [open $folder/reports/eco_change.txt w]
  puts $report [join $lines \n]
  close $report
  puts [join $lines \n]
  if {[llength $over]} {
    error "eco: over the limits on [join $over {, }]"
  }
  exit
}

# changed and new registers; a recipe lists in changed_gates the clock gates whose enable it changes
set changed {}
set changed_gates {}
set added {}
set ports {}
set channel [open $::env(ECO_REGISTERS)]
foreach line [split [read $channel] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign $line kind name
  switch -- $kind {
    changed {lappend changed $name}
    new {lappend added $name}
    port {lappend ports $name}
    default {error "eco: '$line' in $::env(ECO_REGISTERS) is neither changed, new nor port"}
  }
}
close $channel
if {![llength $changed] && ![llength $added]} {
  error "eco: $::env(ECO_REGISTERS) lists no register"
}

read_db $::env(ECO_START)
set db [ord::get_db]
set block [ord::get_db_block]

# start cells and wires for the report stage
set start_cells 0
set listing [open $folder/start.txt w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP}} {
    puts $listing [list cell [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]]
    incr start_cells
  }
}
close $listing

# patched netlist
# yosys writes one pin a line; a bus pin takes a concatenation, most significant bit first
set channel [open $folder/synth.v]
set text [read $channel]
close $channel
set cell ""
foreach line [split $text \n] {
  if {$cell ne ""} {
    if {[regexp {^\s+\.(\w+)\((.*)\),?$} $line -> pin expression]} {
      if {[regexp {^\{(.*)\}$} $expression -> bits]} {
        set bits [lmap bit [split $bits ,] {string trim $bit}]
        set index [llength $bits]
        foreach bit $bits {
          incr index -1
          lappend netlist_pins($cell) "$pin\[$index\]" [plain_name $bit]
        }
      } else {
        lappend netlist_pins($cell) $pin [plain_name [string trim $expression]]
      }
    } elseif {[string trim $line] eq ");"} {
      set cell ""
    }
  } elseif {[regexp {^\s+(\w+) (\\\S+ |\S+) \($} $line -> master name]} {
    set cell [plain_name [string trim $name]]
    set netlist_master($cell) $master
    set netlist_pins($cell) {}
  } elseif {[regexp {^\s+input (?:\[(\d+):(\d+)\] )?(\w+);$} $line -> high low port]} {
    if {$high eq ""} {
      set netlist_driver($port) [list port $port]
    } else {
      for {set bit $low} {$bit <= $high} {incr bit} {
        set netlist_driver($port\[$bit\]) [list port $port\[$bit\]]
      }
    }
  } elseif {[regexp {^\s+assign } $line]} {
    error "eco: the netlist has an assign, which this script does not follow: $line"
  }
}
unset text

# pin directions
foreach cell [array names netlist_master] {
  set master [$db findMaster $netlist_master($cell)]
  if {$master eq "NULL"} {
    error "eco: no master $netlist_master($cell) for $cell"
  }
  foreach {pin net} $netlist_pins($cell) {
    set mterm [$master findMTerm $pin]
    if {$mterm eq "NULL"} {
      error "eco: $netlist_master($cell) has no pin $pin"
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      set netlist_driver($net) [list $cell $pin]
    }
  }
}
puts "eco: [array size netlist_master] cells in the patched netlist"

proc netlist_pin {cell pin} {
  global netlist_pins
  foreach {name net} $netlist_pins($cell) {
    if {$name eq $pin} {
      return $net
    }
  }
  error "eco: $cell has no pin $pin in the netlist"
}

proc netlist_inputs {cell} {
  global netlist_pins netlist_master db
  set master [$db findMaster $netlist_master($cell)]
  set inputs {}
  foreach {pin net} $netlist_pins($cell) {
    if {[[$master findMTerm $pin] getIoType] eq "INPUT"} {
      lappend inputs $pin $net
    }
  }
  return $inputs
}

# combinational fan-in, boundary first
proc cone {net} {
  global netlist_driver netlist_master cone_seen cone_order db
  if {![info exists netlist_driver($net)]} {
    if {$net in {1'h0 1'h1}} {
      return
    }
    error "eco: nothing drives $net in the netlist"
  }
  set cell [lindex $netlist_driver($net) 0]
  if {$cell eq "port" || [info exists cone_seen($cell)]} {
    return
  }
  set cone_seen($cell) 1
  if {[is_state [$db findMaster $netlist_master($cell)]]} {
    return
  }
  foreach {pin input} [netlist_inputs $cell] {
    cone $input
  }
  lappend cone_order $cell
}

# buffer roots
proc root_of {net} {
  global roots
  if {[info exists roots($net)]} {
    return $roots($net)
  }
  set root $net
  set driver [driver_of $net]
  if {$driver ne "" && [is_buffer [[[$driver getInst] getMaster] getName]]} {
    set input [[[$driver getInst] findITerm A] getNet]
    if {$input ne "NULL"} {
      set root [root_of $input]
    }
  }
  set roots($net) $root
  return $root
}

proc buffered_copies {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_buffer [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend nets {*}[buffered_copies $output]
      }
    }
  }
  return $nets
}

# head of a repair buffer chain
proc chain_head {iterm} {
  while 1 {
    set net [$iterm getNet]
    set driver [driver_of $net]
    if {$driver eq "" || [llength [$net getITerms]] > 2 || [llength [$net getBTerms]]} {
      return $iterm
    }
    set inst [$driver getInst]
    if {![is_buffer [[$inst getMaster] getName]]} {
      return $iterm
    }
    set iterm [$inst findITerm A]
  }
}

# interchangeable inputs
proc pin_groups {function pins} {
  if {[regexp {^(N?AND|N?OR|XN?OR|MAJI?|HA|FA)\d*$} $function]} {
    return [list $pins]
  }
  set groups {}
  foreach pin $pins {
    regsub {\d+$} $pin {} letter
    dict lappend groups $letter $pin
  }
  return [dict values $groups]
}

# structural match, buffers and pin order aside
proc matching_gate {master_name inputs} {
  set function [function_of $master_name]
  set roots {}
  foreach {pin net} $inputs {
    dict set roots $pin [root_of $net]
  }
  set pins [dict keys $roots]
  set candidates {}
  foreach net [buffered_copies [dict get $roots [lindex $pins 0]]] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [function_of [[$inst getMaster] getName]] eq $function} {
        lappend candidates $inst
      }
    }
  }
  foreach inst [lsort -unique $candidates] {
    set found {}
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        set found ""
        break
      }
      dict set found $pin [root_of [$iterm getNet]]
    }
    if {$found eq ""} {
      continue
    }
    set same 1
    foreach group [pin_groups $function $pins] {
      set ours [lsort [lmap pin $group {dict get $roots $pin}]]
      set theirs [lsort [lmap pin $group {dict get $found $pin}]]
      if {$ours ne $theirs} {
        set same 0
        break
      }
    }
    if {$same} {
      return $inst
    }
  }
  return ""
}

set new_index 0
# incremental routing from here
if {!$spares_only} {
  remove_fillers
}
set register_alias {}
set taken {}
if {$spares_only} {
  set free_spares [free_spares]
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_layer_adjustments
set incremental [has_routes $block]
if {$incremental} {
  global_route -start_incremental
}

set touched {}
set created {}
set reused {}
set dead {}
set was {}
foreach inst [$block getInsts] {
  dict set was [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# new registers as scan flops
foreach name $added {
  if {![info exists netlist_master($name)]} {
    error "eco: new register $name is not in the patched netlist"
  }
  if {[$block findInst [db_name $name]] ne "NULL"} {
    error "eco: new register $name is in the start database already"
  }
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $netlist_master($name) -> size flavour]} {
    error "eco: new register $name is a $netlist_master($name), which has no scan twin"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] [db_name $name]]
  dict set created [$inst getName] $inst
  connect [$inst findITerm QN] [new_net]
}

# a recipe of the revision's own makes the parts of the change that copying the resynthesized cones would
# rebuild at a larger size; it names in copied_changed and copied_added the registers whose cones are still
# copied, and leaves its rewired registers in rewired
set recipe [expr {[info exists ::env(ECO_RECIPE)] ? $::env(ECO_RECIPE) : ""}]
set copied_changed $changed
set copied_added $added
set rewired {}
set cone_order {}
if {$recipe ne ""} {
  source $recipe
}
if {[llength $copied_changed] || [llength $copied_added]} {
  # fan-in cones of the changed and new registers
  set cone_order {}
  foreach name [concat $copied_changed $copied_added] {
    if {![info exists netlist_master($name)]} {
      error "eco: register $name is not in the patched netlist"
    }
    cone [netlist_pin $name D]
  }
  puts "eco: [llength $cone_order] cells in the fan-in cones of [llength $changed] changed and [llength $added] new registers"

  # whatever reads a new register must lie in the listed cones, since nothing else of the database is rewired
  if {[llength $copied_added] && $recipe eq ""} {
    set listed [concat $changed $added]
    foreach cell $cone_order {
      set in_cone($cell) 1
    }
    foreach name $added {
      foreach {pin net} $netlist_pins($name) {
        if {[info exists netlist_driver($net)] && [lindex $netlist_driver($net) 0] eq $name} {
          set output($net) $name
        }
      }
    }
    foreach cell [array names netlist_master] {
      foreach {pin net} [netlist_inputs $cell] {
        if {[info exists output($net)] && ![info exists in_cone($cell)] && ($cell ni $listed || $pin ne "D")} {
          error "eco: $cell reads new register $output($net) outside the listed cones; list the registers it feeds"
        }
      }
    }
  }

  # cone boundary by name
  proc mapped_net {net} {
    global mapped netlist_driver block
    if {[info exists mapped($net)]} {
      return $mapped($net)
    }
    if {$net in {1'h0 1'h1}} {
      error "eco: a constant reaches the cone at $net, which this script does not tie"
    }
    lassign $netlist_driver($net) cell pin
    if {$cell eq "port"} {
      set bterm [$block findBTerm $pin]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "eco: no port $pin in the database"
      }
      # the base buffers every input port, and sign-off fails a port that meets logic without one (ECO B read
      # bit 2 of ahb_hwdata so), so a copied cone reads the port buffer's output, as the port's other readers do
      set port_net [$bterm getNet]
      set loads {}
      foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] == 1 && [is_buffer [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        foreach iterm [[[lindex $loads 0] getInst] getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set port_net [$iterm getNet]
          }
        }
      }
      set mapped($net) $port_net
    } else {
      set inst [$block findInst [db_name $cell]]
      if {$inst eq "NULL"} {
        error "eco: $cell bounds a cone but is not in the database; a new register must be listed as new"
      }
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] eq "NULL"} {
        connect $iterm [new_net]
      }
      set mapped($net) [$iterm getNet]
    }
    return $mapped($net)
  }

  # cone copy
  set cell_index 0
  foreach cell $cone_order {
    set master_name $netlist_master($cell)
    set inputs {}
    foreach {pin net} [netlist_inputs $cell] {
      lappend inputs $pin [mapped_net $net]
    }
    set outputs {}
    foreach {pin net} $netlist_pins($cell) {
      if {![dict exists $inputs $pin]} {
        lappend outputs $pin $net
      }
    }
    if {[is_buffer $master_name]} {
      set mapped([dict get $outputs Y]) [dict get $inputs A]
      continue
    }
    if {[string match TIE* $master_name]} {
      error "eco: tie cell $cell in a cone, which this script does not copy"
    }
    set inst [matching_gate $master_name $inputs]
    if {$inst ne ""} {
      dict set reused [$inst getName] $cell
    } else {
      while {[$block findInst ${revision}_$cell_index] ne "NULL"} {
        incr cell_index
      }
      set inst [odb::dbInst_create $block [$db findMaster $master_name] ${revision}_$cell_index]
      dict set created [$inst getName] $inst
      dict for {pin net} $inputs {
        connect [$inst findITerm $pin] $net
      }
    }
    foreach {pin net} $outputs {
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] eq "NULL"} {
        connect $iterm [new_net]
      }
      set mapped($net) [$iterm getNet]
    }
  }

  # a net that nothing reads any more goes; the gates that drove only it are disconnected and kept aside, so that
  # new gates of the same function can take their place
  proc sweep {net} {
    global dead touched
    if {[llength [$net getBTerms]] || [$net isSpecial]} {
      return
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      set driver $iterm
    }
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    if {[is_state [$inst getMaster]]} {
      return
    }
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [$other isSpecial]} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        foreach reader [$other getITerms] {
          if {[$reader isInputSignal]} {
            return
          }
        }
        lappend outputs $other
      } else {
        lappend inputs $other
        dict set touched [$other getName] 1
        $iterm disconnect
      }
    }
    dict set dead [$inst getName] $inst
    foreach output $outputs {
      odb::dbNet_destroy $output
    }
    foreach input [lsort -unique $inputs] {
      sweep $input
    }
  }

  # rewire ahead of repair buffers
  foreach name $copied_changed {
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} {
      error "eco: changed register $name is not in the start database"
    }
    set target [mapped_net [netlist_pin $name D]]
    set head [chain_head [$inst findITerm D]]
    set old [$head getNet]
    if {[root_of $old] eq [root_of $target]} {
      continue
    }
    connect $head $target
    lappend rewired $name
    sweep $old
  }
  foreach name $copied_added {
    connect [[$block findInst [db_name $name]] findITerm D] [mapped_net [netlist_pin $name D]]
  }
}

# initial places
proc middle_of {inst} {
  global placed
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 32} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [info exists placed($neighbour)]} {
        lassign $placed($neighbour) px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
        incr count
      }
    }
  }
  if {!$count} {
    return ""
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc spread {cells} {
  global placed
  foreach inst $cells {
    unset -nocomplain placed($inst)
  }
  set waiting $cells
  for {set round 0} {[llength $waiting] && $round < 50} {incr round} {
    set still {}
    set middles {}
    foreach inst $waiting {
      set middle [middle_of $inst]
      if {$middle eq ""} {
        lappend still $inst
      } else {
        dict set middles $inst $middle
      }
    }
    dict for {inst middle} $middles {
      set placed($inst) $middle
    }
    set waiting $still
  }
  if {[llength $waiting]} {
    error "eco: [llength $waiting] new cells meet no placed cell"
  }
}

foreach inst [$block getInsts] {
  if {![dict exists $created [$inst getName]] && [$inst isPlaced]} {
    set placed($inst) [centre $inst]
  }
}
spread [dict values $created]

# a dead gate of the same function within reach takes the place of a new one, nearest first; it keeps its name,
# place and size, so the patch adds and removes fewer cells and moves none
set reach [expr {20 * [$block getDbUnitsPerMicron]}]
set recycled {}
foreach name [dict keys $created] {
  set inst [dict get $created $name]
  set function [function_of [[$inst getMaster] getName]]
  if {[regexp {^(DFF|SDF)} $function]} {
    continue
  }
  lassign $placed($inst) x y
  set best ""
  dict for {dead_name candidate} $dead {
    if {[function_of [[$candidate getMaster] getName]] ne $function} {
      continue
    }
    lassign [centre $candidate] cx cy
    set far [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$far <= $reach && ($best eq "" || $far < $best_distance)} {
      set best $candidate
      set best_distance $far
    }
  }
  if {$best eq ""} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      $iterm disconnect
      [$best findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  unset placed($inst)
  odb::dbInst_destroy $inst
  dict unset created $name
  dict unset dead [$best getName]
  dict set recycled [$best getName] $name
  set placed($best) [centre $best]
}
spread [dict values $created]

if {$spares_only} {
  puts "eco: [to_island_types] gates rebuilt from the islands' types"
  spread [dict values $created]

  # new registers first, then the gates, each on the free spare of its type nearest its place
  set paired {}
  foreach {first second} [register_pairs $added] {
    lassign [nearest_pair [spare_domain $first] $placed([$block findInst [db_name $first]])] first_spare second_spare
    dict set paired $first $first_spare
    dict set paired $second $second_spare
  }
  foreach name $added {
    set inst [$block findInst [db_name $name]]
    if {[dict exists $paired $name]} {
      set spare [dict get $paired $name]
    } else {
      set spare [nearest_spare flop_[spare_domain $name] $placed($inst)]
    }
    take_spare_flop $inst $spare $name
    unset placed($inst)
    dict unset created [$inst getName]
    odb::dbInst_destroy $inst
    set placed($spare) [centre $spare]
    dict set register_alias [$spare getName] $name
    dict set taken [$spare getName] [list flop $name]
  }
  foreach name [dict keys $created] {
    set inst [dict get $created $name]
    set middle [middle_of $inst]
    if {$middle eq ""} {
      set middle $placed($inst)
    }
    set type [dict get [lreverse $spare_masters] [regsub {_ASAP7_75t_L$} [[$inst getMaster] getName] {}]]
    set spare [nearest_spare $type $middle]
    take_spare $inst $spare
    unset placed($inst)
    dict unset created $name
    odb::dbInst_destroy $inst
    set placed($spare) [centre $spare]
    dict set taken [$spare getName] [list $type $name]
  }

  # dead gates keep their places with their inputs tied low
  dict for {name inst} $dead {
    tie_dead $inst
  }
  set dead {}
}

set removed {}
dict for {name inst} $dead {
  dict set removed $name [[$inst getMaster] getName]
  unset placed($inst)
  odb::dbInst_destroy $inst
}
global_connect
puts "eco: [llength $rewired] registers rewired, [dict size $reused] gates reused, [dict size $recycled] dead gates\
  recycled, [dict size $created] cells added, [dict size $removed] removed"

# the database's new cones against the netlist's, simulated over random register values; buffers and repair cells
# pass through, so a wrong pin or a wrong reuse shows as a register that differs
source $platform/liberty_suppressions.tcl
foreach lib [liberty_files SS] {
  read_liberty $lib
}
set width 2048
set ones [expr {(1 << $width) - 1}]
expr {srand(1)}

proc random_word {} {
  global width ones
  set word 0
  for {set bit 0} {$bit < $width} {incr bit 30} {
    set word [expr {($word << 30) | int(rand() * (1 << 30))}]
  }
  expr {$word & $ones}
}

proc source_value {key} {
  global source_values
  if {![info exists source_values($key)]} {
    set source_values($key) [random_word]
  }
  return $source_values($key)
}

proc evaluate {master_name pin inputs} {
  global functions ones
  set key $master_name/$pin
  if {![info exists functions($key)]} {
    set port [lindex [get_lib_pins */$key] 0]
    if {$port eq ""} {
      error "eco: no liberty function for $key"
    }
    set function [string map {! ~ * & + |} [$port function]]
    regsub -all {\m([A-Za-z]\w*)\M} $function {$in(\1)} function
    set functions($key) "($function) & \$ones"
  }
  array set in $inputs
  expr $functions($key)
}

proc netlist_value {net} {
  global netlist_driver netlist_master netlist_values ones db
  if {[info exists netlist_values($net)]} {
    return $netlist_values($net)
  }
  lassign $netlist_driver($net) cell pin
  if {$cell eq "port"} {
    set value [source_value $pin]
  } elseif {[is_state [$db findMaster $netlist_master($cell)]]} {
    set value [source_value $cell/$pin]
  } elseif {[string match TIEHI* $netlist_master($cell)]} {
    set value $ones
  } elseif {[string match TIELO* $netlist_master($cell)]} {
    set value 0
  } else {
    set inputs {}
    foreach {input input_net} [netlist_inputs $cell] {
      lappend inputs $input [netlist_value $input_net]
    }
    set value [evaluate $netlist_master($cell) $pin $inputs]
  }
  set netlist_values($net) $value
}

proc database_value {net} {
  global database_values ones
  if {[info exists database_values($net)]} {
    return $database_values($net)
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    set bterm [lindex [$net getBTerms] 0]
    if {$bterm eq "" || [$bterm getIoType] ne "INPUT"} {
      error "eco: nothing drives [$net getName] in the database"
    }
    set value [source_value [plain_name [$bterm getName]]]
  } else {
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    if {[is_state [$inst getMaster]]} {
      set register [plain_name [$inst getName]]
      if {[dict exists $::register_alias $register]} {
        set register [dict get $::register_alias $register]
      }
      set value [source_value $register/$pin]
    } elseif {[string match TIEHI* $master_name]} {
      set value $ones
    } elseif {[string match TIELO* $master_name]} {
      set value 0
    } else {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          if {[$iterm getNet] eq "NULL"} {
            error "eco: [$inst getName]/[[$iterm getMTerm] getName] is open"
          }
          lappend inputs [[$iterm getMTerm] getName] [database_value [$iterm getNet]]
        }
      }
      set value [evaluate $master_name $pin $inputs]
    }
  }
  set database_values($net) $value
}

proc register_inst {name} {
  global block register_alias
  dict for {spare register} $register_alias {
    if {$register eq $name} {
      return [$block findInst $spare]
    }
  }
  return [$block findInst [db_name $name]]
}

set differing {}
foreach name [concat $changed $added] {
  set net [[[register_inst $name] findITerm D] getNet]
  if {[database_value $net] != [netlist_value [netlist_pin $name D]]} {
    lappend differing $name
  }
}
foreach name $changed_gates {
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL" || ![string match ICG* [[$inst getMaster] getName]]} {
    error "eco: $name is not a clock gate of the database"
  }
  if {[database_value [[$inst findITerm ENA] getNet]] != [netlist_value [netlist_pin $name ENA]]} {
    lappend differing $name
  }
}
foreach name $ports {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [database_value [$bterm getNet]] != [netlist_value $name]} {
    lappend differing $name
  }
}
if {[llength $differing]} {
  error "eco: [llength $differing] registers or ports take another function than in the netlist: [lrange $differing 0 9]"
}
puts "eco: [llength $changed] changed and [llength $added] new registers, [llength $changed_gates] clock gates and\
  [llength $ports] ports agree with the netlist over $width random values"

# new registers join the nearest leaf of their clock's tree and go into the scan chain in front of the
# nearest scan flop on that leaf, so that no register of another clock sits between them
proc clock_leaves {net inverted} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[is_buffer $master_name] || [is_inverter $master_name]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend leaves {*}[clock_leaves $output [expr {$inverted ^ [is_inverter $master_name]}]]
      }
    } elseif {!$inverted && [string match SDFH* $master_name] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend leaves $net
    }
  }
  return [lsort -unique $leaves]
}

proc clock_root {name} {
  global netlist_driver netlist_master block db
  set net [netlist_pin $name CLK]
  while 1 {
    lassign $netlist_driver($net) cell pin
    if {$cell ne "port" && [is_buffer $netlist_master($cell)]} {
      set net [netlist_pin $cell A]
      continue
    }
    break
  }
  if {$cell eq "port"} {
    return [[$block findBTerm $pin] getNet]
  }
  set inst [$block findInst [db_name $cell]]
  if {$inst eq "NULL" || ![string match ICG* $netlist_master($cell)]} {
    error "eco: the clock of $name comes from $cell, which is neither a port nor a clock gate of the database"
  }
  return [[$inst findITerm $pin] getNet]
}

proc distance {inst point} {
  lassign [centre $inst] x y
  lassign $point px py
  expr {abs($x - $px) + abs($y - $py)}
}

set spliced {}
foreach name [expr {$spares_only ? {} : $added}] {
  set flop [$block findInst [db_name $name]]
  set point $placed($flop)
  set best ""
  foreach leaf [clock_leaves [clock_root $name] 0] {
    set driver [driver_of $leaf]
    if {$driver eq ""} {
      continue
    }
    set far [distance [$driver getInst] $point]
    if {$best eq "" || $far < $best_distance} {
      set best $leaf
      set best_distance $far
    }
  }
  if {$best eq ""} {
    error "eco: no clock leaf found for $name"
  }
  connect [$flop findITerm CLK] $best

  set next ""
  foreach iterm [$best getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $flop && [string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      set far [distance $inst $point]
      if {$next eq "" || $far < $next_distance} {
        set next $inst
        set next_distance $far
      }
    }
  }
  set head [chain_head [$next findITerm SI]]
  connect [$flop findITerm SI] [$head getNet]
  connect $head [[$flop findITerm QN] getNet]
  connect [$flop findITerm SE] [[$next findITerm SE] getNet]
  lappend spliced "$name [$best getName] [$next getName]"
}

# legalize the new cells only
if {!$spares_only} {
  foreach inst [dict values $created] {
    lassign $placed($inst) x y
    set master [$inst getMaster]
    $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $created [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# moves and size changes
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $created $name] || ![dict exists $was $name]} {
    continue
  }
  lassign [dict get $was $name] location master_name
  if {$location ne [$inst getLocation]} {
    incr moved
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
  if {$master_name ne [[$inst getMaster] getName]} {
    incr resized
  }
}

# reroute
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
if {$incremental} {
  global_route -end_incremental -congestion_report_file $folder/reports/congestion_change.rpt
}
set guided 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getGuides]]} {
    incr guided
  }
}

write_db $folder/1_change.odb

# reports
set report [open $folder/reports/change.txt w]
puts $report "start_cells $start_cells"
puts $report "simulated_values $width"
puts $report "registers_changed [llength $rewired]"
puts $report "registers_unchanged [expr {[llength $changed] - [llength $rewired]}]"
puts $report "registers_added [llength $added]"
puts $report "cone_cells [llength $cone_order]"
puts $report "cells_reused [dict size $reused]"
puts $report "cells_recycled [dict size $recycled]"
puts $report "cells_added [dict size $created]"
puts $report "spares_taken [dict size $taken]"
set taken_types {}
dict for {spare use} $taken {
  dict incr taken_types [lindex $use 0]
}
dict for {type count} $taken_types {
  puts $report "spares_taken_$type $count"
}
puts $report "cells_removed [dict size $removed]"
puts $report "cells_resized $resized"
puts $report "cells_moved $moved"
puts $report "nets_rerouted $rerouted"
puts $report "nets_guided $guided"
close $report

set listing [open $folder/reports/change_cells.txt w]
foreach name [concat $rewired $added] {
  puts $listing "register [plain_name [[register_inst $name] getName]]"
}
if {$spares_only} {
  foreach {gate master_name} $rebuilt_gates {
    puts $listing "rebuilt [plain_name $gate] $master_name [dict get $island_parts $gate]"
  }
}
dict for {spare use} $taken {
  puts $listing "taken [plain_name $spare] [plain_name $use]"
}
foreach inst [dict values $created] {
  puts $listing "added [plain_name [$inst getName]] [[$inst getMaster] getName]"
}
dict for {name master_name} $removed {
  puts $listing "removed [plain_name $name] $master_name"
}
dict for {name cell} $recycled {
  puts $listing "recycled [plain_name $name] [[[$block findInst $name] getMaster] getName]"
}
foreach line $spliced {
  puts $listing "clock_and_scan [plain_name $line]"
}
close $listing

if {[dict size $created] + [dict size $taken] > $max_cells} {
  error "eco: [dict size $created] cells added and [dict size $taken] spares taken, over the budget of $max_cells"
}
if {$moved > $start_cells / 100} {
  error "eco: $moved cells moved, over 1% of the start's $start_cells"
}
