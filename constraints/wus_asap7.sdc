# Tricot-WUS on ASAP7, both modes

# Units are ps and fF.

# clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# clock margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# boundary
# Drive every input from a BUFx4 and load every output with 4 fF, about an
# input of the neighbouring block and 15 um of wire.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# clk_core: RE stream
set outside [at_mean_arrival clk_core]
set re_inputs [get_ports {re_valid re_data[*] re_symbol_last re_subframe_last}]
set_input_delay {*}$outside -max 410 $re_inputs
set_input_delay {*}$outside -min 0 $re_inputs
set_output_delay {*}$outside -max 410 [get_ports re_ready]
set_output_delay {*}$outside -min 0 [get_ports re_ready]

# clk_core: decision and interrupt
set decision_outputs [get_ports {dec_valid dec_status[*] dec_group[*] dec_offset[*] irq}]
set_output_delay {*}$outside -max 510 $decision_outputs
set_output_delay {*}$outside -min 0 $decision_outputs

# clk_core: scan chains 0 to 14
# Give scan data 40% of the period at each side, so that the tester's own
# timing is left the rest.
set scan_delay [expr {0.4 * [get_property [get_clocks clk_core] period]}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                                 scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                                  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$outside -max $scan_delay $core_scan_inputs
set_input_delay {*}$outside -min 0 $core_scan_inputs
set_output_delay {*}$outside -max $scan_delay $core_scan_outputs
set_output_delay {*}$outside -min 0 $core_scan_outputs

# clk_core: test controls
set_input_delay {*}$outside -max $scan_delay [get_ports {scan_en scan_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_mode}]

# clk_axi: AXI4-Lite
set outside [at_mean_arrival clk_axi]
set axi_inputs [get_ports axi_* -filter "direction == input"]
set axi_outputs [get_ports axi_* -filter "direction == output"]
set_input_delay {*}$outside -max 915 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 915 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# clk_axi: scan chain 15
set scan_delay [expr {0.4 * [get_property [get_clocks clk_axi] period]}]
set_input_delay {*}$outside -max $scan_delay [get_ports {scan_in[15]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$outside -max $scan_delay [get_ports {scan_out[15]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[15]}]

# resets
# Bound each reset from its port within half a core period and drop its hold
# check, because the port is asynchronous to both clocks and reaches only its
# synchronizer, or the domain directly through the scan bypass.
set reset_bound [expr {0.5 * [get_property [get_clocks clk_core] period]}]
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports {rst_core_n rst_axi_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_axi_n}]
