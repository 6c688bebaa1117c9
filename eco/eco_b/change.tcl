# ECO B by hand where the change meets the walker's existing logic
# The new registers' cones and the command sender's are copied from the patched netlist. The walker's job take
# is gated on the net that synthesis keeps for it, the hold is ORed into the D input of flushed, and the
# status bits, the resume's pending bit and the revision code are ORed into their read data bits, so none of the
# walker's or the read multiplexer's existing logic is resynthesized.

proc register_output {name} {
  global block
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: no register $name in the database"
  }
  return [[$inst findITerm QN] getNet]
}

set gate_index 0
proc gate {function inputs} {
  global block db revision created gate_index
  while {[$block findInst ${revision}_$gate_index] ne "NULL"} {
    incr gate_index
  }
  set inst [odb::dbInst_create $block [$db findMaster ${function}_ASAP7_75t_L] ${revision}_$gate_index]
  dict set created [$inst getName] $inst
  foreach pin {A B C D E} net $inputs {
    if {$net ne ""} {
      connect [$inst findITerm $pin] $net
    }
  }
  set output [new_net]
  connect [$inst findITerm Y] $output
  return $output
}

# registers that a net reaches through logic, by name
proc reached {net} {
  global reach_seen
  set names {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_state [$inst getMaster]]} {
      if {[[$iterm getMTerm] getName] ne "SI"} {
        lappend names [plain_name [$inst getName]]
      }
      continue
    }
    if {[info exists reach_seen($inst)]} {
      continue
    }
    set reach_seen($inst) 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend names {*}[reached [$output getNet]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    lappend names port:[$bterm getName]
  }
  return [lsort -unique $names]
}

set hold_name [lindex $added [lsearch -glob $added *parity_hold]]
set hold_inverted [register_output $hold_name]
set hold [gate INVx1 [list $hold_inverted]]

# job take, gated at its valid input: synthesis maps the gate that drives the walker's take_job, an AND of the job
# queue's valid register and the walker's state, in a module of its own, so that every reader takes its output, and
# the flow's repairs clone no gate. The hold is ANDed into that gate's input from the valid register, which arrives
# early, so the state's path to the take and the buffers of the take's net stay as they are. The registers and clock
# gates that the take reaches change.
set take_gate [$block findInst [db_name u_walker.take_job_gate]]
if {$take_gate eq "NULL"} {
  error "eco: no gate u_walker.take_job_gate in the database"
}
proc from_register {net} {
  set driver [driver_of $net]
  if {$driver eq ""} {
    return 0
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[is_state $master]} {
    return 1
  }
  if {[is_buffer [$master getName]] || [is_inverter [$master getName]]} {
    return [from_register [[$inst findITerm A] getNet]]
  }
  return 0
}
set valid_pin ""
foreach iterm [$take_gate getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [from_register [$iterm getNet]]} {
    if {$valid_pin ne ""} {
      error "eco: two inputs of u_walker.take_job_gate come from registers"
    }
    set valid_pin $iterm
  }
}
if {$valid_pin eq ""} {
  error "eco: no input of u_walker.take_job_gate comes from the job queue's valid register"
}
connect $valid_pin [gate AND2x2 [list [$valid_pin getNet] $hold_inverted]]
array unset reach_seen
set take_reached [reached [[$take_gate getFirstOutput] getNet]]
foreach name $take_reached {
  set reader [$block findInst [db_name $name]]
  if {$reader ne "NULL" && [string match ICG* [[$reader getMaster] getName]]} {
    if {$name ni $changed_gates} {
      lappend changed_gates $name
    }
    continue
  }
  if {$name ni $changed} {
    lappend changed $name
  }
  if {$name ni $rewired} {
    lappend rewired $name
  }
}
puts "eco: the walker's job take gated at [$take_gate getName]/[[$valid_pin getMTerm] getName], [llength $take_reached] registers\
  and clock gates behind it"

# the hold drops the report being walked: flushed is set while a hold starts or lasts
set parity_event [gate NAND2x1 [list [register_output {ev_parity[0]}] [register_output {ev_parity[1]}]]]
set hold_start [gate AND2x2 [list $parity_event [register_output u_walker.flushed]]]
set holding [gate OR2x2 [list $hold_start $hold]]
set flushed_input [chain_head [[$block findInst [db_name u_walker.flushed]] findITerm D]]
connect $flushed_input [gate OR2x2 [list [$flushed_input getNet] $holding]]
foreach list {rewired changed} {
  if {"u_walker.flushed" ni [set $list]} {
    lappend $list u_walker.flushed
  }
}

# status bits 9 and 10, read at offset 2 of the low page
set status_read [gate AND4x1 [list [register_output u_ahb_regs.data_profile] [register_output {u_ahb_regs.data_offset[3]}] \
  [register_output {u_ahb_regs.data_offset[2]}] [register_output {u_ahb_regs.data_offset[0]}]]]
set offset_bit [gate INVx1 [list [register_output {u_ahb_regs.data_offset[1]}]]]
foreach bit {9 10} name [list [lindex $added [lsearch -glob $added *hold_status]] \
    [lindex $added [lsearch -glob $added *hold_level]]] {
  set value [gate INVx1 [list [register_output $name]]]
  set port [[$block findBTerm "ahb_hrdata\[$bit\]"] getNet]
  set driver [driver_of $port]
  if {$driver eq "" || ![is_buffer [[[$driver getInst] getMaster] getName]]} {
    error "eco: ahb_hrdata\[$bit\] has no port buffer to insert the status bit ahead of"
  }
  set input [[$driver getInst] findITerm A]
  connect $input [gate OR2x2 [list [$input getNet] [gate AND3x1 [list $status_read $offset_bit $value]]]]
}

# CTRL bit 3, the resume pending, read at offset 1 of the low page
set control_read [gate AND5x1 [list [register_output u_ahb_regs.data_profile] [register_output {u_ahb_regs.data_offset[3]}] \
  [register_output {u_ahb_regs.data_offset[2]}] [register_output {u_ahb_regs.data_offset[1]}] \
  [gate INVx1 [list [register_output {u_ahb_regs.data_offset[0]}]]]]]
set resume_queued [gate INVx1 [list [register_output {u_cfg_cdc.cmd_queue[2]}]]]
set resume_carried [gate NOR2x1 [list [register_output u_cfg_cdc.cmd_request] \
  [register_output {u_cfg_cdc.cmd_carried[2]}]]]
set resume_pending [gate OR2x2 [list $resume_queued $resume_carried]]

# revision code 3 in ID bits 15:8: bit 8 is set again at offset 0 of the low page, beside ECO A's bit 9
set id_read [gate AND5x1 [list [register_output u_ahb_regs.data_profile] [register_output {u_ahb_regs.data_offset[3]}] \
  [register_output {u_ahb_regs.data_offset[2]}] [register_output {u_ahb_regs.data_offset[1]}] \
  [register_output {u_ahb_regs.data_offset[0]}]]]

foreach bit {3 8} term [list [gate AND2x2 [list $control_read $resume_pending]] $id_read] {
  set port [[$block findBTerm "ahb_hrdata\[$bit\]"] getNet]
  set driver [driver_of $port]
  if {$driver eq "" || ![is_buffer [[[$driver getInst] getMaster] getName]]} {
    error "eco: ahb_hrdata\[$bit\] has no port buffer to insert the read bit ahead of"
  }
  set input [[$driver getInst] findITerm A]
  connect $input [gate OR2x2 [list [$input getNet] $term]]
}

# the new registers' cones and the command sender's come from the netlist
set copied_changed [lsearch -all -inline -glob $changed u_cfg_cdc.*]
set copied_added $added
