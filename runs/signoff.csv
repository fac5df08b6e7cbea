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
