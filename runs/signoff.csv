name,figure,value
milarite_stlf,bench_cycles,3265
milarite_stlf,bench_loads_per_cycle,2
milarite_stlf,bench_lookup_pct,87.5
milarite_stlf,bench_off_lookup_pct,98.828
milarite_stlf,bench_off_other_forwarded_per_cycle,0.988
milarite_stlf,bench_off_other_loads_per_cycle,1
milarite_stlf,cell_area_um2,7109.14
milarite_stlf,core_area_um2,22401.9
milarite_stlf,die_area_um2,23796.9
milarite_stlf,die_aspect,2
milarite_stlf,excepted_endpoints,1036
milarite_stlf,exceptions,10
milarite_stlf,hold_slack_ns,0.003531
milarite_stlf,max_delays_ns,1.176
milarite_stlf,period_ns,1.176
milarite_stlf,power_mw,42.2714
milarite_stlf,setup_slack_ns,0.112505
milarite_stlf,synth_cells,54200
milarite_stlf,timed_endpoints,26396
milarite_stlf,wire_length_um,488883
milarite_stlf_1ghz,bench_cycles,3265
milarite_stlf_1ghz,bench_loads_per_cycle,2
milarite_stlf_1ghz,bench_lookup_pct,87.5
milarite_stlf_1ghz,bench_off_lookup_pct,98.828
milarite_stlf_1ghz,bench_off_other_forwarded_per_cycle,0.988
milarite_stlf_1ghz,bench_off_other_loads_per_cycle,1
milarite_stlf_1ghz,cell_area_um2,7109.14
milarite_stlf_1ghz,core_area_um2,22401.9
milarite_stlf_1ghz,die_area_um2,23796.9
milarite_stlf_1ghz,die_aspect,2
milarite_stlf_1ghz,excepted_endpoints,1036
milarite_stlf_1ghz,exceptions,10
milarite_stlf_1ghz,hold_slack_ns,0.003531
milarite_stlf_1ghz,max_delays_ns,1
milarite_stlf_1ghz,period_ns,1
milarite_stlf_1ghz,power_mw,47.7507
milarite_stlf_1ghz,setup_slack_ns,0.04041
milarite_stlf_1ghz,synth_cells,54200
milarite_stlf_1ghz,timed_endpoints,26396
milarite_stlf_1ghz,wire_length_um,488883
