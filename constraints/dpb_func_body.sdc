# Converter bank, functional mode: the body that both speed grades share
#
# The grade's file sets core_period, the core clock's period in ns, and core_setup_uncertainty,
# its setup uncertainty (3% of the period), and then reads this file.

# clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name apb_clk -period 20.0 [get_ports apb_clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks apb_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk apb_clk}]

# Hold scan_mode low in functional operation, which selects the reset
# synchronizers and gates scan_out to zero.
set_case_analysis 0 [get_ports scan_mode]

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

# solver link
set link_inputs [get_ports {link_in_valid link_in_tag[*] link_in_data[*]}]
set link_outputs [get_ports {link_out_valid link_out_tag[*] link_out_data[*]}]
set_input_delay {*}$core_clock -max 5.0 $link_inputs
set_input_delay {*}$core_clock -min 0.0 $link_inputs
set_output_delay {*}$core_clock -max 5.0 $link_outputs
set_output_delay {*}$core_clock -min 0.0 $link_outputs

# time base
set_input_delay {*}$core_clock -max 3.1 [get_ports step_strobe]
set_input_delay {*}$core_clock -min 0.0 [get_ports step_strobe]

# APB
set apb_inputs [get_ports {apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_input_delay {*}$apb_clock -max 9.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 9.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# Time the scan ports against clk with the share of the period that they
# take in shift. scan_en stays free, so that the scan enable tree is timed in
# this mode too, and scan_out is held low by scan_mode.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_clock -max [expr {0.4 * $core_period}] $scan_inputs
set_input_delay {*}$core_clock -min 0.0 $scan_inputs
set_output_delay {*}$core_clock -max [expr {0.4 * $core_period}] $scan_outputs
set_output_delay {*}$core_clock -min 0.0 $scan_outputs

# resets
set resets [get_ports {rst_n apb_rst_n}]
# Bound the raw resets, which are asynchronous and reach only the own and peer
# reset synchronizers.
set_max_delay $core_period -ignore_clock_latency -from $resets
# Leave removal to the synchronizers, which release each reset on its own clock.
set_false_path -hold -from $resets
# Bound each pin's path to the first stage of the other domain's peer reset
# synchronizer. A toggle that the pin clears reaches a decision register no
# earlier than the fifth edge after it reaches its receiver, and the block is
# in place first only while the pin arrives less than one period of the running
# clock after the cleared toggle. rst_n enters on the east edge and crosses the
# die to the APB side, whose period is 20 ns, so it gets 4 ns; apb_rst_n gets
# 2 ns of the core's period (7.692 ns, or 6.25 ns in the 160 MHz grade).
set_max_delay 4.0 -ignore_clock_latency -from [get_ports rst_n] -to [get_cells {u_apb_peer_reset.u_sync.stage*}]
set_max_delay 2.0 -ignore_clock_latency -from [get_ports apb_rst_n] -to [get_cells {u_core_peer_reset.u_sync.stage*}]

# coefficient SRAM read
set coef_srams [get_cells {u_coef_store.g_sram*.u_sram.u_macro}]
# Take each coefficient SRAM's read data two cycles after the read. The
# interleave enables each coefficient SRAM at most once in any five cycles,
# and BIST never reads one at consecutive edges, so A_DOUT holds for both
# cycles. Two assertions in the coefficient store check this in every bench
# run: "coefficient SRAM read twice within three edges" and "coefficient SRAM
# read at consecutive edges".
set_multicycle_path -setup 2 -from $coef_srams
# Keep the hold check of that read at the launch edge.
set_multicycle_path -hold 1 -from $coef_srams

# APB request crossing
set request_toggle [get_cells {u_apb.request_toggle*}]
set request_words [get_cells {u_apb.request_write* u_apb.request_addr* u_apb.request_wdata*}]
# Bound the request toggle to one core period, which keeps the synchronizer's
# input a short wire.
set_max_delay $core_period -ignore_clock_latency -from $request_toggle -to [get_clocks clk]
# Bound the held request to two core periods. It changes only at the edge
# that flips the toggle, and the core first registers anything that reads it
# at the second clk edge after the synchronizer's first stage takes the new
# toggle, so two periods after that edge at the earliest.
set_max_delay [expr {2 * $core_period}] -ignore_clock_latency -from $request_words -to [get_clocks clk]
# Leave hold of the request toggle to its two-flop synchronizer.
set_false_path -hold -from $request_toggle -to [get_clocks clk]
# Leave hold of the held request to the toggle, which lets the core read it
# only after it has settled.
set_false_path -hold -from $request_words -to [get_clocks clk]

# APB response crossing
set response_flags [get_cells {u_apb.response_toggle* u_apb.core_alive*}]
set response_words [get_cells {u_apb.response_rdata* u_apb.response_error*}]
# Bound the response toggle and the core-ready flag to one core period, which
# keeps each synchronizer's input a short wire.
set_max_delay $core_period -ignore_clock_latency -from $response_flags -to [get_clocks apb_clk]
# Bound the held response to two core periods, well inside the two APB
# periods after which the APB side first takes it behind the synchronized
# toggle.
set_max_delay [expr {2 * $core_period}] -ignore_clock_latency -from $response_words -to [get_clocks apb_clk]
# Leave hold of the response toggle and core-ready flag to their synchronizers.
set_false_path -hold -from $response_flags -to [get_clocks apb_clk]
# Leave hold of the held response to the toggle, which lets the APB side read
# it only after it has settled.
set_false_path -hold -from $response_words -to [get_clocks apb_clk]

# scan paths between the clocks
# Bound scan_en to the apb_clk registers, whose scan enables it switches only
# in scan test, where both clocks come from one source and the shift mode
# times the path.
set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks apb_clk]
# Leave its hold to the shift mode, where both clocks are timed together.
set_false_path -hold -from [get_ports scan_en] -to [get_clocks apb_clk]
set lockups [get_cells -quiet scan_lockup_*]
if {[llength $lockups]} {
    # Bound the scan paths out of the lockup latches, each of which passes a
    # chain from one clock to the other and only shifts in scan test.
    set_max_delay $core_period -ignore_clock_latency -from $lockups
    # Leave their hold to the shift mode, where both clocks are timed together.
    set_false_path -hold -from $lockups
}
