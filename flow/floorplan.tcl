source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] scan.tcl]
set_thread_count $threads

foreach lef $lefs {
  read_lef $lef
}
read_verilog $build/synth.v
link_design $design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan flops
set scan_enable [[$block findBTerm scan_en] getNet]
puts "scan: [swap_scan_flops $block $scan_enable] registers swapped for SDFH"

# areas after the swap
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline fixed at rtl freeze: die 262.44 x 131.22 um, core inset by 20 sites and 4 rows
set die_width 262.44
set die_height 131.22
set site_width 0.054
set row_height 0.27
set margin_x [expr {20 * $site_width}]
set margin_y [expr {4 * $row_height}]
set halo 2.0
set tap_distance 25

proc insts_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      dict set found [$inst getName] $inst
    }
  }
  return [lmap name [lsort -dictionary [dict keys $found]] {dict get $found $name}]
}

proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

proc place_macros {block core} {
  lassign $core x0 y0 x1 y1
  set dbu [$block getDbUnitsPerMicron]

  # payload banks: srams 0 and 1 in the south-west corner, 2 and 3 in the north-west
  # the outer sram is mirrored so that both pin edges face the channel between them
  set payload [insts_of $block fakeram7_256x34]
  if {[llength $payload] != 4} {
    error "floorplan: [llength $payload] payload srams, four expected"
  }
  set master [[lindex $payload 0] getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  # 20 um leaves 16 um of rows between the halos, wide enough for taps and the hold buffers of the sram inputs
  set payload_channel 20.0
  foreach {outer inner} $payload y [list $y0 [expr {$y1 - $height}]] {
    place_at $outer $x0 $y MY
    place_at $inner [expr {$x0 + $width + $payload_channel}] $y R0
  }

  # beam banks: two columns of six back to back, pins facing away from each other
  # six to a column with 14 um between them where the core is tall enough, else in abutted pairs
  set beam [insts_of $block fakeram7_64x28]
  if {[llength $beam] != 12} {
    error "floorplan: [llength $beam] beam srams, twelve expected"
  }
  set master [[lindex $beam 0] getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  set spare [expr {$y1 - $y0 - 6 * $height}]
  set stack 1
  if {$spare / 5 < 14.0} {
    set stack 2
  }
  set gap [expr {$spare / (6 / $stack - 1)}]
  if {$gap < 14.0} {
    error "floorplan: [format %.1f $gap] um between beam srams, the core is too short"
  }
  set middle [expr {$x0 + 0.45 * ($x1 - $x0)}]
  foreach inst $beam index [lsearch -all $beam *] {
    set row [expr {$index % 6}]
    set y [expr {$y0 + ($row / $stack) * ($stack * $height + $gap) + ($row % $stack) * $height}]
    if {$index < 6} {
      place_at $inst [expr {$middle - $width}] $y R0
    } else {
      place_at $inst $middle $y MY
    }
  }
}

# die, core, macros and taps
set core_box [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area $core_box
source $platform/openRoad/make_tracks.tcl
place_macros $block $core_box
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo \
  -halo_width_y $halo

set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
lassign $core_box x0 y0 x1 y1
set core_area [expr {($x1 - $x0) * ($y1 - $y0)}]
puts [format "floorplan: core %.2f x %.2f um, cells %.1f um2, taps %.1f um2, macros %.1f um2, utilization %.2f%%" \
  [expr {$x1 - $x0}] [expr {$y1 - $y0}] $cell_area $tap_area $macro_area \
  [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]

# pins
set middle [expr {$die_width / 2}]

proc span {low high} {
  return [format "%.2f-%.2f" $low $high]
}

set payload_height [expr {double([[[lindex [insts_of $block fakeram7_256x34] 0] getMaster] getHeight]) / $dbu}]
set between_banks [span [expr {$y0 + $payload_height + $halo}] [expr {$y1 - $payload_height - $halo}]]
set_io_pin_constraint -region left:$between_banks -pin_names [get_ports pl_*]
set_io_pin_constraint -group -order -pin_names [get_ports pl_tdata*]

set_io_pin_constraint -region right:[span [expr {0.4 * $die_height}] [expr {0.6 * $die_height}]] -pin_names [get_ports dsc_*]
set_io_pin_constraint -region right:* -pin_names [get_ports vec_*]

set_io_pin_constraint -region top:[span [expr {$middle - 8}] [expr {$middle + 8}]] -pin_names [get_ports {hclk rst_n hresetn}]
set_io_pin_constraint -region top:[span [expr {$middle - 45}] [expr {$middle + 45}]] -pin_names [get_ports ahb_*]
set_io_pin_constraint -region bottom:[span [expr {0.25 * $die_width}] [expr {0.75 * $die_width}]] \
  -pin_names [get_ports {test_mode scan_en scan_in* scan_out*}]

# the clock tree starts from the middle of the north edge
place_pin -pin_name clk -layer M5 -location [list $middle $die_height] -pin_size {0.024 0.6} -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers M5

write_db $build/2_floorplan.odb
