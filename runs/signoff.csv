name,figure,value
dpb,bench_full_end_ns,266255
dpb,bench_full_start_ns,226256
dpb,bench_fund_end_ns,326252
dpb,bench_fund_start_ns,286254
dpb,bench_idle_end_ns,336256
dpb,bench_idle_start_ns,326256
dpb,bench_step_cycles,2525
dpb,cell_area_um2,1.34089e+06
dpb,core_area_um2,4.62289e+06
dpb,die_area_um2,4.75746e+06
dpb,excepted_endpoints,1134
dpb,exceptions,18
dpb,hold_slack_ns,0.050017
dpb,max_delays_ns,23.076
dpb,multicycles,3
dpb,period_ns,7.692
dpb,power_mw,127.517
dpb,setup_slack_ns,0.682422
dpb,synth_cells,79067
dpb,timed_endpoints,59700
dpb,wire_length_um,4.90284e+06
