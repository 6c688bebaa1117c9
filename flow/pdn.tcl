source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_db $build/2_floorplan.odb

# supply nets
add_global_connection -net $power_net -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# The gate that drives the walker's job take is the one that ECO B gates. It is not held dont_touch, since the
# resizer stops when a buffer it inserts would feed a dont_touch pin; the repairs may resize it and buffer its net but
# do not clone gates, so every reader still hangs on its output.
set take_gate [[ord::get_db_block] findInst u_walker.take_job_gate]
if {$take_gate eq "NULL"} {
  error "pdn: no gate u_walker.take_job_gate in the netlist"
}

# core grid: rails on M1 and M2, straps on M5 and M6, narrow straps on M7, wide straps on M8 and M9 for the bumps
# the rails carry most of the drop, so the M5 straps stand at half the kit's pitch and 0.216 um wide, and the M6
# straps, which feed them, every 2.5 um for each net, so that every SRAM, 6 um tall, has M6 of both nets over it;
# a 0.12 um M5 and M6 every 10 um left the beam-bank SRAMs' ground 4.2% down at sign-off
# M7 runs north-south and its shapes may be at most 0.64 um wide across, so M6 reaches M8 through M7 straps at their
# crossings; stacking M6 to M8 directly, where both run east-west, left strap-long M7 bars that break that rule
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.962 -pitch 2.5 -offset 1.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.956 -pitch 5.0 -offset 1.0
# the south beam banks sit 31 um from the nearest ground bump and M8 and M9 are at the kit's 2 um width limit, so
# the ground gets a second M6 strap a pitch over the south 40 um, and two more M7 straps a pitch over the bank column
add_pdn_stripe -grid core -layer M6 -nets $ground_net -width 0.288 -pitch 2.5 -offset 1.625 -number_of_straps 16
add_pdn_stripe -grid core -layer M7 -nets $ground_net -width 0.544 -pitch 5.0 -offset 87.25 -number_of_straps 11
add_pdn_stripe -grid core -layer M7 -nets $ground_net -width 0.544 -pitch 5.0 -offset 89.75 -number_of_straps 11
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 0.144
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default via arrays break the cut spacing from V6 up
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# srams: their rails lie on M4, joined to the core's M5 straps that pass over them
define_pdn_grid -name srams -macro -cells $macros -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

# every supply pin reaches the grid
foreach net [list $power_net $ground_net] {
  check_power_grid -net $net -dont_require_terminals
}

# bump feeds: each rail's bumps stand on a 40 um lattice anchored on the die's south-west corner, the ground
# lattice shifted by half a pitch both ways, so that the feeds move only when the outline crosses a lattice line;
# a bump's 16 um pad feeds every M9 strap of its net that runs under it
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set bump_pitch 40.0
set pad_width 16.0
set feeds [open $build/power_sources.txt w]
foreach net [list $power_net $ground_net] first_x {10.0 30.0} first_y {15.0 35.0} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  set straps [lsort -unique -real $straps]
  for {set x $first_x} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
    for {set y $first_y} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
      foreach strap $straps {
        if {abs($strap - $x) <= $pad_width / 2} {
          puts $feeds [format "%s M9 %.3f %.3f" $net $strap $y]
        }
      }
    }
  }
}
close $feeds

write_db $build/3_pdn.odb
