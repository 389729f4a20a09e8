name,figure,value
dpb,bench_full_end_ns,305476
dpb,bench_full_start_ns,265478
dpb,bench_fund_end_ns,365474
dpb,bench_fund_start_ns,325475
dpb,bench_idle_end_ns,375477
dpb,bench_idle_start_ns,365478
dpb,bench_step_cycles,2525
dpb,cell_area_um2,1.38083e+06
dpb,core_area_um2,4.64214e+06
dpb,die_area_um2,4.77698e+06
dpb,excepted_endpoints,1148
dpb,exceptions,22
dpb,hold_slack_ns,0.065634
dpb,max_delays_ns,29.076
dpb,multicycles,3
dpb,period_ns,7.692
dpb,power_mw,125.944
dpb,setup_slack_ns,1.02926
dpb,synth_cells,82977
dpb,timed_endpoints,58041
dpb,wire_length_um,4.95718e+06
dpb_160,bench_full_end_ns,264228
dpb_160,bench_full_start_ns,231728
dpb_160,bench_fund_end_ns,312978
dpb_160,bench_fund_start_ns,280478
dpb_160,bench_idle_end_ns,321106
dpb_160,bench_idle_start_ns,312981
dpb_160,bench_step_cycles,2525
dpb_160,cell_area_um2,1.38083e+06
dpb_160,core_area_um2,4.64214e+06
dpb_160,die_area_um2,4.77698e+06
dpb_160,excepted_endpoints,1148
dpb_160,exceptions,22
dpb_160,hold_slack_ns,0.065634
dpb_160,max_delays_ns,24.75
dpb_160,multicycles,3
dpb_160,period_ns,6.25
dpb_160,power_mw,154.498
dpb_160,setup_slack_ns,0.054378
dpb_160,synth_cells,82977
dpb_160,timed_endpoints,58041
dpb_160,wire_length_um,4.95718e+06
dpb_sram_scan_hold,bench_full_end_ns,305476
dpb_sram_scan_hold,bench_full_start_ns,265478
dpb_sram_scan_hold,bench_fund_end_ns,365474
dpb_sram_scan_hold,bench_fund_start_ns,325475
dpb_sram_scan_hold,bench_idle_end_ns,375477
dpb_sram_scan_hold,bench_idle_start_ns,365478
dpb_sram_scan_hold,bench_step_cycles,2525
dpb_sram_scan_hold,cell_area_um2,1.38986e+06
dpb_sram_scan_hold,core_area_um2,4.64214e+06
dpb_sram_scan_hold,die_area_um2,4.77698e+06
dpb_sram_scan_hold,excepted_endpoints,1148
dpb_sram_scan_hold,exceptions,22
dpb_sram_scan_hold,hold_slack_ns,0.071982
dpb_sram_scan_hold,max_delays_ns,29.076
dpb_sram_scan_hold,multicycles,3
dpb_sram_scan_hold,period_ns,7.692
dpb_sram_scan_hold,power_mw,129.702
dpb_sram_scan_hold,setup_slack_ns,0.959536
dpb_sram_scan_hold,synth_cells,80061
dpb_sram_scan_hold,timed_endpoints,57960
dpb_sram_scan_hold,wire_length_um,4.96277e+06
