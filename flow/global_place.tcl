source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] scan.tcl]
set_thread_count $threads

read_timing_views
read_db $build/3_spares.odb
set block [ord::get_db_block]

# a constraint that names nothing stops the flow
utl::redirectStringBegin
read_flow_constraints
set sdc_messages [utl::redirectStringEnd]
puts -nonewline $sdc_messages
if {[regexp -line {^.*(not found|matches nothing|no matches).*$} $sdc_messages line]} {
  error "place: the sdc names an object that does not exist ($line)"
}

source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_dont_use $dont_use

# global placement
global_placement -density 0.60 -timing_driven -routability_driven

# scan chains by placement: fifteen on clk, one on hclk
set chain_clocks [concat [lrepeat 15 clk] hclk]
set chains [stitch_scan_chains $block $chain_clocks {rst_n}]
dict for {index order} $chains {
  puts "scan: chain $index on [lindex $chain_clocks $index], [llength $order] registers"
}

# supplies of the scan output and repair buffers
global_connect

# a constrained design leaves no endpoint unconstrained
with_output_to_variable setup_messages {check_setup -verbose -unconstrained_endpoints}
puts $setup_messages
if {[regexp {(\d+) unconstrained endpoint} $setup_messages -> count] && $count > 0} {
  error "place: $count unconstrained endpoints"
}

write_db $build/3_gpl.odb

# supply pins of the written database
set ::env(DESIGN_DB) $build/3_gpl.odb
source [file join [file dirname [info script]] .. scripts check_supplies.tcl]
