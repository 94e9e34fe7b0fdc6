name,figure,value
hic,bench_idle_end_ns,105140
hic,bench_idle_start_ns,5140
hic,bench_latency_cycles,23829
hic,bench_symbol_cycles,69120
hic,cell_area_um2,782204
hic,core_area_um2,4.47639e+06
hic,die_area_um2,4.56972e+06
hic,excepted_endpoints,6764
hic,exceptions,16
hic,hold_slack_ns,0.037776
hic,max_delays_ns,10
hic,period_ns,10
hic,power_mw,17.0574
hic,setup_slack_ns,0.361808
hic,synth_cells,37479
hic,timed_endpoints,30958
hic,wire_length_um,2.73057e+06
