# ECO A by hand: an incrementer on bits 10 to 17 of each lane's low partial product, ahead of the adder, and the revision code
# Resynthesis rebuilds the whole adder of the p stage, so the change is built here instead. The registers give QN,
# so the incrementer works on inverted bits and gives inverted bits: bit k of the rounded product, inverted, is
# q[k] xor (no q below it from bit 10). The carry out of bit 17 is dropped, as in the patched RTL.

proc scan_only {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    if {[is_buffer [[$inst getMaster] getName]] && [scan_only [[$inst findITerm Y] getNet]]} {
      continue
    }
    return 0
  }
  return 1
}

proc feeds_scan {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" ||
        ([is_buffer [[$inst getMaster] getName]] && [feeds_scan [[$inst findITerm Y] getNet]])} {
      return 1
    }
  }
  return 0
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

foreach lane {0 1 2 3} {
  set prefix "u_lane\\\[$lane\\\].u_mac_lane"

  # functional readers of each bit, scan path aside
  array unset q
  array unset readers
  for {set bit 10} {$bit <= 17} {incr bit} {
    set flop [$block findInst "$prefix.amp_pp_lo\\\[$bit\\\]"]
    if {$flop eq "NULL"} {
      error "eco: no register amp_pp_lo\[$bit\] in lane $lane"
    }
    set q($bit) [[$flop findITerm QN] getNet]
    set readers($bit) {}
    foreach iterm [$q($bit) getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer [[$inst getMaster] getName]] && [scan_only [[$inst findITerm Y] getNet]]} {
        continue
      }
      if {[is_buffer [[$inst getMaster] getName]] && [feeds_scan [[$inst findITerm Y] getNet]]} {
        error "eco: [$inst getName] feeds both the scan chain and the adder from amp_pp_lo\[$bit\] of lane $lane"
      }
      lappend readers($bit) $iterm
    }
    if {![llength $readers($bit)]} {
      error "eco: amp_pp_lo\[$bit\] of lane $lane has no functional reader"
    }
  }

  # incrementer
  set rounded(10) [gate INVx1 [list $q(10)]]
  set rounded(11) [gate XNOR2x1 [list $q(11) $q(10)]]
  set rounded(12) [gate XOR2x1 [list $q(12) [gate NOR2x1 [list $q(10) $q(11)]]]]
  set rounded(13) [gate XOR2x1 [list $q(13) [gate NOR3x1 [list $q(10) $q(11) $q(12)]]]]
  set below14 [gate OR4x1 [list $q(10) $q(11) $q(12) $q(13)]]
  set rounded(14) [gate XNOR2x1 [list $q(14) $below14]]
  set rounded(15) [gate XNOR2x1 [list $q(15) [gate OR5x1 [list $q(10) $q(11) $q(12) $q(13) $q(14)]]]]
  set rounded(16) [gate XNOR2x1 [list $q(16) [gate OR3x1 [list $below14 $q(14) $q(15)]]]]
  set rounded(17) [gate XNOR2x1 [list $q(17) [gate OR4x1 [list $below14 $q(14) $q(15) $q(16)]]]]

  for {set bit 10} {$bit <= 17} {incr bit} {
    foreach iterm $readers($bit) {
      connect $iterm $rounded($bit)
    }
  }
}

# revision code 2 in ID bits 15:8, at offset 0 of the low page: bit 8 is cleared and bit 9 set ahead of their
# port buffers, so the read multiplexer stays as it is
proc register_output {name} {
  global block
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: no register $name in the database"
  }
  return [[$inst findITerm QN] getNet]
}

set id_read [gate AND5x1 [list [register_output u_ahb_regs.data_profile] [register_output {u_ahb_regs.data_offset[3]}] \
  [register_output {u_ahb_regs.data_offset[2]}] [register_output {u_ahb_regs.data_offset[1]}] \
  [register_output {u_ahb_regs.data_offset[0]}]]]
foreach bit {8 9} {
  set port [[$block findBTerm "ahb_hrdata\[$bit\]"] getNet]
  set driver [driver_of $port]
  if {$driver eq "" || ![is_buffer [[[$driver getInst] getMaster] getName]]} {
    error "eco: ahb_hrdata\[$bit\] has no port buffer to insert the revision code ahead of"
  }
  set input [[$driver getInst] findITerm A]
  if {$bit == 8} {
    connect $input [gate AND2x2 [list [$input getNet] [gate INVx1 [list $id_read]]]]
  } else {
    connect $input [gate OR2x2 [list [$input getNet] $id_read]]
  }
}

set copied_changed {}
set copied_added {}
set rewired $changed
set cone_order [dict keys $created]
puts "eco: [dict size $created] cells, the incrementers ahead of the p adders of four lanes and the revision code"
