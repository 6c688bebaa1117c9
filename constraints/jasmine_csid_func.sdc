set_units -time ps -capacitance fF

# clocks
create_clock -name clk -period 888 [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test logic idle; scan capture is timed in this mode as well
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the srams have a typical view only, so they take twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {pl_tready dsc_tvalid dsc_tdata* vec_tvalid vec_tdata* vec_tlast vec_tuser* scan_out*}]
set_load 10 [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# payload in, west
set payload_in [get_ports {pl_tvalid pl_tdata* pl_tuser pl_tlast}]
set_input_delay {*}$clk_outside -max 400 $payload_in
set_input_delay {*}$clk_outside -min 0 $payload_in
set_output_delay {*}$clk_outside -max 400 [get_ports pl_tready]
set_output_delay {*}$clk_outside -min 0 [get_ports pl_tready]

# descriptor and vectors out, east
set east_in [get_ports {dsc_tready vec_tready}]
set east_out [get_ports {dsc_tvalid dsc_tdata* vec_tvalid vec_tdata* vec_tlast vec_tuser*}]
set_input_delay {*}$clk_outside -max 355 $east_in
set_input_delay {*}$clk_outside -min 0 $east_in
set_output_delay {*}$clk_outside -max 355 $east_out
set_output_delay {*}$clk_outside -min 0 $east_out

# ahb-lite slave
set ahb_in [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_input_delay {*}$hclk_outside -max 1100 $ahb_in
set_input_delay {*}$hclk_outside -min 0 $ahb_in
set_output_delay {*}$hclk_outside -max 1100 $ahb_out
set_output_delay {*}$hclk_outside -min 0 $ahb_out

# resets and test ports, half a period outside
# scan chain 15 runs on hclk, the others on clk
set clk_test_in [get_ports {test_mode scan_en}]
set clk_test_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend clk_test_in [get_ports "scan_in\[$chain\]"]
  lappend clk_test_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$clk_outside -max 444 $clk_test_in
set_input_delay {*}$clk_outside -min 0 $clk_test_in
set_output_delay {*}$clk_outside -max 444 $clk_test_out
set_output_delay {*}$clk_outside -min 0 $clk_test_out

set hclk_test_in [get_ports {hresetn scan_in[15]}]
set_input_delay {*}$hclk_outside -max 1000 $hclk_test_in
set_input_delay {*}$hclk_outside -min 0 $hclk_test_in
set_output_delay {*}$hclk_outside -max 1000 [get_ports {scan_out[15]}]
set_output_delay {*}$hclk_outside -min 0 [get_ports {scan_out[15]}]

# rst_n is asynchronous and reaches only its synchronizer in this mode: bound the wire, leave hold to the synchronizer
# the bound is two periods from the outside edge; the input delay already holds the mean clock latency and half a
# period outside, which leaves the wire about one period at the slow corner, so that a few delay cells for the
# hold of shift mode, where the same wire is timed as a clk input, still fit
set_input_delay {*}$clk_outside -max 444 [get_ports rst_n]
set_input_delay {*}$clk_outside -min 0 [get_ports rst_n]
set_max_delay 1776 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

source [file join [file dirname [info script]] jasmine_csid_crossings.sdc]
