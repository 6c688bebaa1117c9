set design jasmine_csid
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)
set threads $::env(THREADS)

# cell flavours, main one first
# rvt serves only the clock gate that the rtl instantiates and the port drivers of the sdc
set flavours {L SL R}
set mapped_flavours {L SL}

set macros {fakeram7_256x34 fakeram7_64x28}

# views
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set lefs [list $tech_lef]
foreach flavour $flavours {
  lappend lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
  lappend lefs $platform/lef/$macro.lef
}

proc liberty_files {corner {flavour_list ""}} {
  global platform flavours macros
  if {$flavour_list eq ""} {
    set flavour_list $flavours
  }
  set files {}
  foreach flavour $flavour_list {
    set vt ${flavour}VT
    foreach group {AO OA SIMPLE} {
      lappend files $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    lappend files $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

proc macro_liberty_files {} {
  global platform macros
  set files {}
  foreach macro $macros {
    lappend files $platform/lib/NLDM/$macro.lib
  }
  return $files
}

# cells kept out of mapping and repair
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R}

# routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_routing_layer M4

# global route capacity held back on each layer; M2 and M3 keep room for pin access, since the stock 0.25 on every
# layer filled them to 40% while M6 and M7 stayed under 4%, and the router's first pass then left 35,000 markers,
# most of them on M2
proc set_layer_adjustments {} {
  foreach {layer adjustment} {M2 0.6 M3 0.45 M4 0.25 M5 0.15 M6 0.15 M7 0.15} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# supply
set power_net VDD
set ground_net VSS

# timing views: slow corner for setup, fast for hold; the srams have one view for both
proc read_timing_views {} {
  global platform
  source $platform/liberty_suppressions.tcl
  define_corners slow fast
  foreach corner {slow fast} kit_corner {SS FF} {
    foreach lib [concat [liberty_files $kit_corner] [macro_liberty_files]] {
      read_liberty -corner $corner $lib
    }
  }
}
