name,figure,value
suhl_sde,bench_cycles,93322
suhl_sde,bench_row_cycles,3843
suhl_sde,cell_area_um2,15865.1
suhl_sde,core_area_um2,59942.7
suhl_sde,die_area_um2,62624.7
suhl_sde,excepted_endpoints,322
suhl_sde,exceptions,22
suhl_sde,hold_slack_ns,0.008817
suhl_sde,max_delays_ns,3.30119
suhl_sde,period_ns,0.68
suhl_sde,power_mw,194.194
suhl_sde,setup_slack_ns,0.012941
suhl_sde,synth_cells,84821
suhl_sde,timed_endpoints,223793
suhl_sde,wire_length_um,746843
