name,figure,value
bannu_gpm,bench_cu16_cycles,267
bannu_gpm,bench_cu16_search_cycles,247
bannu_gpm,bench_lanes,32
bannu_gpm,bench_latency_cycles,1662
bannu_gpm,cell_area_um2,19845
bannu_gpm,core_area_um2,85711.2
bannu_gpm,cu16_cycles_at_32_lanes,267
bannu_gpm,die_area_um2,91866.1
bannu_gpm,excepted_endpoints,8
bannu_gpm,exceptions,6
bannu_gpm,hold_slack_ns,0.001155
bannu_gpm,max_delays_ns,0.9259
bannu_gpm,period_ns,0.9259
bannu_gpm,power_mw,162.818
bannu_gpm,setup_slack_ns,0.015241
bannu_gpm,synth_cells,119492
bannu_gpm,timed_endpoints,85622
bannu_gpm,wire_length_um,1.27112e+06
bannu_gpm_eco,bench_cu16_cycles,267
bannu_gpm_eco,bench_cu16_search_cycles,247
bannu_gpm_eco,bench_lanes,32
bannu_gpm_eco,bench_latency_cycles,1662
bannu_gpm_eco,cell_area_um2,19857.9
bannu_gpm_eco,core_area_um2,85711.2
bannu_gpm_eco,cu16_cycles_at_32_lanes,267
bannu_gpm_eco,die_area_um2,91866.1
bannu_gpm_eco,eco_disturbed_pct,1.80657
bannu_gpm_eco,excepted_endpoints,8
bannu_gpm_eco,exceptions,6
bannu_gpm_eco,hold_slack_ns,8.5e-05
bannu_gpm_eco,max_delays_ns,0.9259
bannu_gpm_eco,period_ns,0.8889
bannu_gpm_eco,power_mw,167.576
bannu_gpm_eco,setup_slack_ns,0.00512
bannu_gpm_eco,synth_cells,119492
bannu_gpm_eco,timed_endpoints,85622
bannu_gpm_eco,wire_length_um,1.27153e+06
