name,figure,value
codling_bhd-base,bench_crossings_missed,0
codling_bhd-base,bench_cycles_per_crossing,3
codling_bhd-base,bench_latency_cycles,8
codling_bhd-base,cell_area_um2,795529
codling_bhd-base,core_area_um2,2.83026e+06
codling_bhd-base,die_area_um2,2.87839e+06
codling_bhd-base,excepted_endpoints,8376
codling_bhd-base,exceptions,10
codling_bhd-base,hold_slack_ns,0.00922
codling_bhd-base,max_delays_ns,24.16
codling_bhd-base,multicycles,3
codling_bhd-base,period_ns,8.32
codling_bhd-base,power_mw,61.8372
codling_bhd-base,setup_slack_ns,0.01832
codling_bhd-base,synth_cells,93548
codling_bhd-base,timed_endpoints,26009
codling_bhd-base,wire_length_um,4.61291e+06
