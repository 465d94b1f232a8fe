name,figure,value
nhe_slice,bench_lookups_per_ns,4
nhe_slice,cell_area_um2,2282.78
nhe_slice,core_area_um2,22494
nhe_slice,die_area_um2,22565.2
nhe_slice,excepted_endpoints,0
nhe_slice,exceptions,1
nhe_slice,hold_slack_ns,0.00678
nhe_slice,period_ns,1
nhe_slice,power_mw,74.7597
nhe_slice,setup_slack_ns,0.002242
nhe_slice,synth_cells,12052
nhe_slice,timed_endpoints,12370
nhe_slice,wire_length_um,248673
