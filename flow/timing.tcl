set func_sdc constraints/jasmine_csid_func.sdc

# the functional constraints as the flow repairs them, with the scan enable free
proc read_flow_constraints {} {
  global func_sdc
  read_sdc $func_sdc
  # shift paths get their hold repair in this mode too; scan_en itself settles long before a shift clock
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
  # in shift mode rst_n bypasses its synchronizer and is timed as a clk input, so its hold to the first stage is a
  # true check there; the wire is the same in this mode, so the flow repairs that hold here as well
  unset_path_exceptions -hold -from [get_ports rst_n]
  set_max_fanout 24 [current_design]
}

# repair_timing leaves the hold of a scan input alone when the register before it is setup-critical, although a
# buffer on the SI branch does not load the functional path; those inputs get delay buffers here, one a round
proc pad_scan_inputs {hold_margin parasitics} {
  set block [ord::get_db_block]
  set inserted 0
  set index 0
  for {set round 0} {$round < 8} {incr round} {
    set short {}
    foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if {[get_property $pin lib_pin_name] eq "SI"} {
        lappend short $pin
      }
    }
    if {![llength $short]} {
      break
    }
    foreach pin $short {
      while {[$block findInst scan_hold_$index] ne "NULL"} {
        incr index
      }
      set location [lmap value [sta::pin_location $pin] {sta::distance_sta_ui $value}]
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin -location $location \
        -buffer_name scan_hold_$index -net_name scan_hold_net_$index
      incr inserted
    }
    # on a routed database the new nets keep no wire estimate until they are routed
    if {$parasitics ne "none"} {
      estimate_parasitics -$parasitics
    }
  }
  puts "hold: $inserted buffers on scan inputs"
}

# registers that launch to or capture from a port in func, by the side of the die that the port sits on; the test
# ports count, since scan_in and scan_out are timed in func as well
proc port_register_sides {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set near [expr {2 * [$block getDbUnitsPerMicron]}]
  set registers {}
  set ports_of {}
  # by name, since a pattern reads the brackets of a bus bit as a character class
  set port_objects {}
  foreach port [get_ports *] {
    dict set port_objects [get_full_name $port] $port
  }
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in {clk hclk test_mode scan_en} || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    if {$x - [$die xMin] < $near} {
      set side west
    } elseif {[$die xMax] - $x < $near} {
      set side east
    } elseif {$y - [$die yMin] < $near} {
      set side south
    } else {
      set side north
    }
    dict lappend ports_of [list $side [$bterm getIoType]] [dict get $port_objects $name]
  }
  dict for {key ports} $ports_of {
    lassign $key side direction
    if {$direction eq "INPUT"} {
      set paths [find_timing_paths -from $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1]
      set pins [lmap path $paths {get_property $path endpoint}]
    } else {
      set paths [find_timing_paths -to $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1]
      set pins [lmap path $paths {get_property $path startpoint}]
    }
    foreach pin $pins {
      if {[get_property $pin is_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst ne "NULL" && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        dict set registers [$inst getName] $side 1
      }
    }
  }
  return $registers
}

# each port register of the clock, with its latency against the mean at the slow corner in ps, its sides and pin
proc port_register_offsets {registers clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set mean [dict get $means slow]
  set offsets {}
  dict for {pin corners} $pins {
    set inst [[sta::sta_to_db_inst [$pin instance]] getName]
    if {[dict exists $registers $inst]} {
      dict set offsets $inst [list [sta::time_sta_ui [expr {[dict get $corners slow] - $mean}]] [dict keys [dict get $registers $inst]] $pin]
    }
  }
  return $offsets
}

# lowest and highest offset on each side, one line a side
proc port_offset_lines {offsets} {
  set lines {}
  foreach side {west east north south} {
    set values {}
    dict for {inst entry} $offsets {
      if {$side in [lindex $entry 1]} {
        lappend values [lindex $entry 0]
      }
    }
    if {[llength $values]} {
      lappend lines [format "%s %d registers, lowest %+.1f ps, highest %+.1f ps" $side [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
  }
  return $lines
}
