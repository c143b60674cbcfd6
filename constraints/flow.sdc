# dsctx implementation constraints

source /opt/signoff/sdc.tcl

# find a clock gate's output by its instance name
proc gate_output {name} {
  set found {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    if {[string match "*$name*" [get_full_name $cell]]} {
      lappend found [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"]
    }
  }
  if {[llength $found] != 1} {
    error "gate_output: $name matches [llength $found] clock gates"
  }
  return [lindex $found 0]
}

# clk_core
create_clock -name clk_core -period 1000 [get_ports clk_core]

# The divided clocks pass every second and every fourth core edge through
# the divider gates, so they are generated on the gate outputs.
create_generated_clock -name clk_div2 -source [get_ports clk_core] \
  -edges {1 2 5} [gate_output u_div2_gate]
# clk_div4 on its own gate, as above
create_generated_clock -name clk_div4 -source [get_ports clk_core] \
  -edges {1 2 9} [gate_output u_div4_gate]

set_clock_uncertainty -setup 30 [get_clocks {clk_core clk_div2 clk_div4}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_div2 clk_div4}]

# hclk
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# The entry muxes pass either scan_clk or the functional clocks, never both
# at once, so the two sets are exclusive behind them.
set_clock_groups -logically_exclusive \
  -group {clk_core clk_div2 clk_div4 hclk} -group {scan_clk}

# In shift, scan_clk passes the divider gates too, since test_mode opens
# them. A generated clock on a gate's output stops every other clock there,
# so without a clock of its own behind each gate the flow never timed the
# scan inputs into the divided registers: r16's sign-off run missed hold by
# 18.9 ps at SS from scan_in[5] into a clk_div2 register, a path that the
# flow's repair did not see. The tree builder stops on a second clock on one
# pin (CTS-0114), so these are created once the tree is built.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  create_generated_clock -name scan_div2 -add -master_clock scan_clk \
    -source [get_ports scan_clk] -combinational [gate_output u_div2_gate]
  # clk_div4's gate, as above
  create_generated_clock -name scan_div4 -add -master_clock scan_clk \
    -source [get_ports scan_clk] -combinational [gate_output u_div4_gate]
  set_clock_uncertainty -setup 30 [get_clocks {scan_div2 scan_div4}]
  set_clock_uncertainty -hold 8 [get_clocks {scan_div2 scan_div4}]
  set_clock_groups -logically_exclusive \
    -group {clk_core clk_div2 clk_div4 hclk} -group {scan_clk scan_div2 scan_div4}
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

# ingress, west edge
set core_outside [at_mean_arrival clk_core]
set ingress_inputs [get_ports {in_valid in_sof in_profile[*] in_lead_profile[*] in_data[*]}]
set_input_delay {*}$core_outside -max 400 $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs
set_output_delay {*}$core_outside -max 400 [get_ports in_ready]
set_output_delay {*}$core_outside -min 0 [get_ports in_ready]

# egress, east edge
set_output_delay {*}$core_outside -max 500 [get_ports {out_valid out_sof out_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {out_valid out_sof out_data[*]}]

# AHB-Lite and hresetn, north edge
set ahb_outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {hresetn ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_ready ahb_wdata[*]}]
set_input_delay {*}$ahb_outside -max 1100 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0 $ahb_inputs
set_output_delay {*}$ahb_outside -max 1100 [get_ports {ahb_readyout ahb_resp ahb_rdata[*]}]
set_output_delay {*}$ahb_outside -min 0 [get_ports {ahb_readyout ahb_resp ahb_rdata[*]}]

# test pins, south edge
# test_mode and scan_en stay free here, so the flow times and repairs the
# functional and the shift paths together. The sign-off modes hold them by
# case analysis, and give the chain ends the same budget.
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 3300 [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$scan_outside -min 0 [get_ports {test_mode scan_en scan_in[*]}]
set_output_delay {*}$scan_outside -max 3300 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0 [get_ports {scan_out[*]}]

# rst_core_n is asynchronous and is released through the reset synchronizer,
# so it keeps only a bound on its wire.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_core_n]
# no hold check on the asynchronous reset, as above
set_false_path -hold -from [get_ports rst_core_n]

# hclk and the core clocks are asynchronous. Single bits cross through
# two-flop synchronizers, and the buses are held stable under a four-phase
# handshake, so each crossing keeps a bound of one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] \
  -to [get_clocks {clk_core clk_div2 clk_div4}]
# the other direction, as above
set_max_delay 1000 -ignore_clock_latency -from [get_clocks {clk_core clk_div2 clk_div4}] \
  -to [get_clocks hclk]
# no hold check across the asynchronous boundary
set_false_path -hold -from [get_clocks hclk] -to [get_clocks {clk_core clk_div2 clk_div4}]
# the other direction, as above
set_false_path -hold -from [get_clocks {clk_core clk_div2 clk_div4}] -to [get_clocks hclk]

# AHB interface in shift
# scan_clk drives the hclk and the core trees alike in shift, where the scan
# enable makes every flop take its scan input, so a D input across the two
# trees is never captured there. The two trees meet only at the AHB
# interface, whose registers take their D inputs in func alone, where hclk
# and the core clocks are asynchronous and the crossing schemes hold.
# Hold is repaired only once the tree is built, so the exceptions are set
# from then on, on the scan netlist.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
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
}
