+define+FUNCTIONAL
tb/dpb_sram_plan_pkg.sv
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
tb/dpb_sram_models.sv
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/dpb_pkg.sv
rtl/dpb.sv
rtl/dpb_apb.sv
rtl/dpb_bist.sv
rtl/dpb_bist_collar.sv
rtl/dpb_clock_gate.sv
rtl/dpb_clock_root.sv
rtl/dpb_coef_store.sv
rtl/dpb_hold_flop.sv
rtl/dpb_lane.sv
rtl/dpb_lane_mac.sv
rtl/dpb_link_in.sv
rtl/dpb_link_out.sv
rtl/dpb_loader.sv
rtl/dpb_peer_reset.sv
rtl/dpb_regs.sv
rtl/dpb_reset_sync.sv
rtl/dpb_scan_out.sv
rtl/dpb_step_record.sv
rtl/dpb_sequencer.sv
rtl/dpb_sram_256x48.sv
rtl/dpb_sram_512x32.sv
rtl/dpb_sync.sv
tb/dpb_model.sv
tb/dpb_tb_if.sv
tb/dpb_bench.sv
tb/dpb_tests.sv
tb/dpb_tb.sv
