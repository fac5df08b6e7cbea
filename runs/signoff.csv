name,figure,value
milarite_stlf,bench_cycles,3265
milarite_stlf,bench_loads_per_cycle,2
milarite_stlf,bench_lookup_pct,87.5
milarite_stlf,cell_area_um2,7411.16
milarite_stlf,core_area_um2,22401.9
milarite_stlf,die_area_um2,23796.9
milarite_stlf,die_aspect,2
milarite_stlf,excepted_endpoints,996
milarite_stlf,exceptions,10
milarite_stlf,hold_slack_ns,0.00516
milarite_stlf,max_delays_ns,1.176
milarite_stlf,period_ns,1.176
milarite_stlf,power_mw,42.659
milarite_stlf,setup_slack_ns,0.017456
milarite_stlf,synth_cells,53714
milarite_stlf,timed_endpoints,25888
milarite_stlf,wire_length_um,491195
milarite_stlf_eco1,bench_cycles,3265
milarite_stlf_eco1,bench_loads_per_cycle,2
milarite_stlf_eco1,bench_lookup_pct,87.5
milarite_stlf_eco1,bench_off_lookup_pct,87.5
milarite_stlf_eco1,bench_off_other_forwarded_per_cycle,0.875
milarite_stlf_eco1,bench_off_other_loads_per_cycle,1
milarite_stlf_eco1,cell_area_um2,7414.1
milarite_stlf_eco1,core_area_um2,22401.9
milarite_stlf_eco1,die_area_um2,23796.9
milarite_stlf_eco1,die_aspect,2
milarite_stlf_eco1,excepted_endpoints,1004
milarite_stlf_eco1,exceptions,10
milarite_stlf_eco1,hold_slack_ns,0.005333
milarite_stlf_eco1,max_delays_ns,1.176
milarite_stlf_eco1,period_ns,1.176
milarite_stlf_eco1,power_mw,42.6622
milarite_stlf_eco1,setup_slack_ns,0.017065
milarite_stlf_eco1,synth_cells,53750
milarite_stlf_eco1,timed_endpoints,25896
milarite_stlf_eco1,wire_length_um,491804
