# vff_slice implementation constraints

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views are typical only, so the macros take a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]

# Reference registers of the port budgets
# Sign-off times one corner at a time, from the register nearest that corner's
# mean arrival. With both corners loaded, at_mean_arrival takes one register
# for both, which read the hold of scan_in[7] 1.7 ps better than sign-off did on
# the final layout of run 23. The flow takes the register nearest the fast
# corner's mean, as sign-off does at FF, where the port paths have the least
# hold margin. Their setup at SS has over 150 ps to spare.
proc fast_mean_arrival {clock} {
  set spec [at_mean_arrival $clock]
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict exists $means fast] || [dict size $means] < 2} {
    return $spec
  }
  set ranked {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name fast]} continue
    set off [expr {abs([dict get $rising $name fast] - [dict get $means fast])}]
    lappend ranked [list $off [sta::get_full_name $pin]]
  }
  set pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
  return [list -clock $name -reference_pin [get_pins $pin]]
}

# Ingress
set core_clock [fast_mean_arrival clk]
set rx_inputs [get_ports {rx*_tdata* rx*_tkeep* rx*_tlast rx*_tvalid}]
set_input_delay {*}$core_clock -max 450 $rx_inputs
set_input_delay {*}$core_clock -min 0 $rx_inputs
set_output_delay {*}$core_clock -max 450 [get_ports rx*_tready]
set_output_delay {*}$core_clock -min 0 [get_ports rx*_tready]

# Egress
set tx_outputs [get_ports {tx*_tdata* tx*_tkeep* tx*_tlast tx*_tvalid}]
set_output_delay {*}$core_clock -max 400 $tx_outputs
set_output_delay {*}$core_clock -min 0 $tx_outputs
set_input_delay {*}$core_clock -max 400 [get_ports tx*_tready]
set_input_delay {*}$core_clock -min 0 [get_ports tx*_tready]

# Buffer manager
set bm_inputs [get_ports {bm_gnt_valid bm_gnt_port* bm_rel_valid bm_rel_fabric*}]
set bm_outputs [get_ports {bm_up bm_req_valid bm_req_port* bm_req_fabric* bm_req_route*}]
set_input_delay {*}$core_clock -max 550 $bm_inputs
set_input_delay {*}$core_clock -min 0 $bm_inputs
set_output_delay {*}$core_clock -max 550 $bm_outputs
set_output_delay {*}$core_clock -min 0 $bm_outputs

# APB
set apb_clock [fast_mean_arrival pclk]
set apb_inputs [get_ports {paddr* psel penable pwrite pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set_input_delay {*}$apb_clock -max 5000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 5000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# Test mode
# test_mode only bypasses the reset synchronizers. The shift SDC holds it high and
# bounds the bypassed reset paths, so the flow holds it at its functional value.
set_case_analysis 0 [get_ports test_mode]

# Scan ports
# scan_en is left free, so that shift paths get hold repair at the functional period.
# Chain 0 holds the pclk flops and chains 1 to 7 the clk flops. The ports carry no function
# while scan_en is low, so a nominal 100 ps keeps their paths timed.
set test_inputs [get_ports {scan_en scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max 100 $test_inputs
set_input_delay {*}$core_clock -min 0 $test_inputs
set_output_delay {*}$core_clock -max 100 $scan_outputs
set_output_delay {*}$core_clock -min 0 $scan_outputs
set_input_delay {*}$apb_clock -max 100 [get_ports {scan_in[0]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$apb_clock -max 100 [get_ports {scan_out[0]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[0]}]

# APB crossing
# Scan insertion rebuilds every flop, which empties exceptions that name flops or their pins, so the flow bounds
# the two clock directions as a whole. The only paths between clk and pclk are the handshake and its held data.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The request and the held command are asynchronous to clk, so hold is not checked.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# The acknowledge and the held response are asynchronous to pclk, so their paths are only bounded.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The acknowledge and the held response are asynchronous to pclk, so hold is not checked.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Resets
# The zero delays only give the reset paths a start, and the bounds below
# take the place of their checks.
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$apb_clock 0 [get_ports presetn]
# Both resets are asynchronous at the pins and enter synchronizers in their own domain, and rst_n also sets the APB catch flop, so their paths are only bounded.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# The resets are asynchronous at the pins, so hold is not checked.
set_false_path -hold -from [get_ports {rst_n presetn}]

# Scan enable setup
# scan_en is low in functional operation and changes only between shift and
# capture at the 10 ns tester period. The shift SDC leaves it free and times its
# setup and hold there, so the flow repairs only the hold of its paths, which is
# the same at either period.
set_false_path -setup -from [get_ports scan_en]
