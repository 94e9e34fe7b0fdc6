name,figure,value
hic,bench_idle_end_ns,105140
hic,bench_idle_start_ns,5140
hic,bench_latency_cycles,23827
hic,bench_symbol_cycles,69120
hic,cell_area_um2,891369
hic,core_area_um2,4.66742e+06
hic,die_area_um2,4.76271e+06
hic,excepted_endpoints,6848
hic,exceptions,16
hic,hold_slack_ns,0.01877
hic,max_delays_ns,10
hic,period_ns,10
hic,power_mw,17.5044
hic,setup_slack_ns,0.230775
hic,synth_cells,89766
hic,timed_endpoints,31328
hic,wire_length_um,2.80242e+06
