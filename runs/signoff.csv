name,figure,value
nhe_slice,bench_lookups_per_ns,4
nhe_slice,cell_area_um2,2316.09
nhe_slice,core_area_um2,22494
nhe_slice,die_area_um2,22565.2
nhe_slice,excepted_endpoints,0
nhe_slice,exceptions,1
nhe_slice,hold_slack_ns,0.009698
nhe_slice,period_ns,1
nhe_slice,power_mw,74.7591
nhe_slice,setup_slack_ns,0.022301
nhe_slice,synth_cells,12036
nhe_slice,timed_endpoints,12370
nhe_slice,wire_length_um,253724
nhe_top,bench_lookups_per_ns,4
nhe_top,cell_area_um2,3772.36
nhe_top,core_area_um2,105755
nhe_top,die_area_um2,106502
nhe_top,excepted_endpoints,476
nhe_top,exceptions,10
nhe_top,hold_slack_ns,0.009635
nhe_top,max_delays_ns,1
nhe_top,period_ns,1
nhe_top,power_mw,373.721
nhe_top,setup_slack_ns,0
nhe_top,synth_cells,18948
nhe_top,timed_endpoints,21692
nhe_top,wire_length_um,648808
