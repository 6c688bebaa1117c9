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
    estimate_parasitics -$parasitics
  }
  puts "hold: $inserted buffers on scan inputs"
}
