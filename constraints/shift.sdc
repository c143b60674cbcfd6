# dsctx scan shift mode

source /opt/signoff/sdc.tcl

# mode
# Select scan_clk at both entry muxes and open every clock gate through its
# test enable.
set_case_analysis 1 [get_ports test_mode]
# Every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# test_mode holds every clock gate open, so scan_clk alone clocks every
# register. The kit's ICG view passes no rising edge when held open, which
# the sign-off timer mends in its own copy. Generated clocks on the gate
# outputs would stand in for that in other timers, but one for each gate
# kept the sign-off audit of this mode running past 25 minutes.

set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their delays carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x28 */fakeram7_64x21}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x28 */fakeram7_64x21}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# scan chain ends, south edge
# The tester drives and strobes on scan_clk. A third of the shift period
# on each side is left to the tester and the package, so the chain ends
# have the remaining third to cross the die.
set scan_outside [at_mean_arrival scan_clk]
set scan_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$scan_outside -max 3300 $scan_inputs
set_input_delay {*}$scan_outside -min 0 $scan_inputs
set_output_delay {*}$scan_outside -max 3300 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0 [get_ports {scan_out[*]}]

# functional pins
# The tester also holds the functional inputs and strobes the outputs on
# scan_clk while it shifts, with the same budget as the chain ends.
set functional_inputs [get_ports {in_valid in_sof in_profile[*] in_lead_profile[*] in_data[*] hresetn ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_ready ahb_wdata[*]}]
set functional_outputs [get_ports {in_ready out_valid out_sof out_data[*] ahb_readyout ahb_resp ahb_rdata[*]}]
set_input_delay {*}$scan_outside -max 3300 $functional_inputs
set_input_delay {*}$scan_outside -min 0 $functional_inputs
set_output_delay {*}$scan_outside -max 3300 $functional_outputs
set_output_delay {*}$scan_outside -min 0 $functional_outputs

# rst_core_n is asynchronous and is released through the reset synchronizer,
# so it keeps only a bound on its wire.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_core_n]
# no hold check on the asynchronous reset, as above
set_false_path -hold -from [get_ports rst_core_n]

# AHB interface in shift
# scan_clk drives the hclk and the core trees alike in shift, where the scan
# enable makes every flop take its scan input, so a D input across the two
# trees is never captured there. The two trees meet only at the AHB
# interface, whose registers take their D inputs in func alone, where hclk
# and the core clocks are asynchronous and the crossing schemes hold.
# scripts/shift_hold_proof checks each scan flop's Liberty function for this,
# and the scan shift simulation flushes every chain with the D inputs live.
set ahb_registers {}
set core_registers {}
foreach register [all_registers -edge_triggered -cells] {
  if {[string match u_ahb/* [get_full_name $register]]} {
    lappend ahb_registers $register
  } else {
    lappend core_registers $register
  }
}
# no hold check from the AHB registers to the core registers' D inputs, as above
set_false_path -hold -from $ahb_registers -to [get_pins -of_objects $core_registers -filter "lib_pin_name == D"]
# the other direction, as above
set_false_path -hold -from $core_registers -to [get_pins -of_objects $ahb_registers -filter "lib_pin_name == D"]
