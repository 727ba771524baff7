name,figure,value
suhl_sde,bench_cycles,93322
suhl_sde,bench_row_cycles,3843
suhl_sde,cell_area_um2,14717.9
suhl_sde,core_area_um2,59942.7
suhl_sde,die_area_um2,62624.7
suhl_sde,excepted_endpoints,268
suhl_sde,exceptions,23
suhl_sde,hold_slack_ns,0.007789
suhl_sde,max_delays_ns,3.28957
suhl_sde,period_ns,0.68
suhl_sde,power_mw,189.356
suhl_sde,setup_slack_ns,0.011833
suhl_sde,synth_cells,77550
suhl_sde,timed_endpoints,209292
suhl_sde,wire_length_um,718625
