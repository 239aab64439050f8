name,figure,value
codling_bhd-base,bench_crossings_missed,0
codling_bhd-base,bench_cycles_per_crossing,3
codling_bhd-base,bench_latency_cycles,8
codling_bhd-base,cell_area_um2,793089
codling_bhd-base,core_area_um2,2.83026e+06
codling_bhd-base,die_area_um2,2.87839e+06
codling_bhd-base,excepted_endpoints,8362
codling_bhd-base,exceptions,10
codling_bhd-base,hold_slack_ns,0.020683
codling_bhd-base,max_delays_ns,24.16
codling_bhd-base,multicycles,3
codling_bhd-base,period_ns,8.32
codling_bhd-base,power_mw,61.2516
codling_bhd-base,setup_slack_ns,0.009243
codling_bhd-base,synth_cells,93887
codling_bhd-base,timed_endpoints,26002
codling_bhd-base,wire_length_um,4.50176e+06
codling_bhd-reduced,bench_crossings_missed,0
codling_bhd-reduced,bench_cycles_per_crossing,3
codling_bhd-reduced,bench_latency_cycles,8
codling_bhd-reduced,cell_area_um2,791654
codling_bhd-reduced,core_area_um2,2.70658e+06
codling_bhd-reduced,die_area_um2,2.75408e+06
codling_bhd-reduced,excepted_endpoints,8372
codling_bhd-reduced,exceptions,10
codling_bhd-reduced,hold_slack_ns,0.030183
codling_bhd-reduced,max_delays_ns,24.16
codling_bhd-reduced,multicycles,3
codling_bhd-reduced,period_ns,8.32
codling_bhd-reduced,power_mw,60.9763
codling_bhd-reduced,setup_slack_ns,0.044264
codling_bhd-reduced,synth_cells,93887
codling_bhd-reduced,timed_endpoints,26007
codling_bhd-reduced,wire_length_um,4.3251e+06
