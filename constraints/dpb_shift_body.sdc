# Converter bank, scan shift mode: the body that both speed grades share
#
# Shift runs at 25 MHz in both grades, so the grade's file only reads this one.

# clocks
# The tester drives both clock pins with the same 25 MHz waveform, so the two
# clocks are timed together here and the lockup latches carry the chains
# between their trees.
create_clock -name clk -period 40.0 -waveform {0.0 20.0} [get_ports clk]
create_clock -name apb_clk -period 40.0 -waveform {0.0 20.0} [get_ports apb_clk]
set_clock_uncertainty -setup 1.2 [get_clocks {clk apb_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk apb_clk}]

# Hold scan_mode high, which bypasses the own reset synchronizers and the
# crossing_live registers so that the tester holds the resets, and opens the
# scan_out gates. scan_en stays free.
set_case_analysis 1 [get_ports scan_mode]

# chip drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival apb_clk]
set shift_budget [expr {0.4 * 40.0}]

# core ports
set core_inputs [get_ports {rst_n step_strobe link_in_valid link_in_tag[*] link_in_data[*] scan_en scan_in[*]}]
set core_outputs [get_ports {link_out_valid link_out_tag[*] link_out_data[*] scan_out[*]}]
set_input_delay {*}$core_clock -max $shift_budget $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max $shift_budget $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# APB ports
set apb_inputs [get_ports {apb_rst_n apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_input_delay {*}$apb_clock -max $shift_budget $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max $shift_budget $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# resets into the other domain
# Leave the hold of each reset pin's path to the other domain's peer reset
# synchronizer to that synchronizer. The tester holds the resets still while
# the chains shift, and delay cells inserted for this hold check would break
# the bounds that the functional constraints put on the same paths.
set_false_path -hold -from [get_ports rst_n] -to [get_cells {u_apb_peer_reset.u_sync.stage*}]
set_false_path -hold -from [get_ports apb_rst_n] -to [get_cells {u_core_peer_reset.u_sync.stage*}]
