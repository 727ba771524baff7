name,figure,value
suhl_sde,bench_cycles,93322
suhl_sde,bench_row_cycles,3843
suhl_sde,cell_area_um2,16126.3
suhl_sde,core_area_um2,59942.7
suhl_sde,die_area_um2,62624.7
suhl_sde,excepted_endpoints,334
suhl_sde,exceptions,22
suhl_sde,hold_slack_ns,0.00766
suhl_sde,max_delays_ns,3.27708
suhl_sde,period_ns,0.68
suhl_sde,power_mw,195.436
suhl_sde,setup_slack_ns,0.027554
suhl_sde,synth_cells,86372
suhl_sde,timed_endpoints,223801
suhl_sde,wire_length_um,743769
suhl_sde-bist,bench_cycles,329198
suhl_sde-bist,bench_row_cycles,3843
suhl_sde-bist,cell_area_um2,16134.6
suhl_sde-bist,core_area_um2,59942.7
suhl_sde-bist,die_area_um2,62624.7
suhl_sde-bist,excepted_endpoints,306
suhl_sde-bist,exceptions,25
suhl_sde-bist,hold_slack_ns,0.008158
suhl_sde-bist,max_delays_ns,3.393
suhl_sde-bist,period_ns,0.68
suhl_sde-bist,power_mw,150.839
suhl_sde-bist,setup_slack_ns,0.021546
suhl_sde-bist,synth_cells,81129
suhl_sde-bist,timed_endpoints,251512
suhl_sde-bist,wire_length_um,722851
suhl_sde-rev3,bench_cycles,93322
suhl_sde-rev3,bench_row_cycles,3843
suhl_sde-rev3,cell_area_um2,16126.3
suhl_sde-rev3,core_area_um2,59942.7
suhl_sde-rev3,die_area_um2,62624.7
suhl_sde-rev3,excepted_endpoints,334
suhl_sde-rev3,exceptions,22
suhl_sde-rev3,hold_slack_ns,0.00766
suhl_sde-rev3,max_delays_ns,3.27707
suhl_sde-rev3,period_ns,0.68
suhl_sde-rev3,power_mw,195.436
suhl_sde-rev3,setup_slack_ns,0.027763
suhl_sde-rev3,synth_cells,85098
suhl_sde-rev3,timed_endpoints,223801
suhl_sde-rev3,wire_length_um,743826
suhl_sde-rev4,bench_cycles,93322
suhl_sde-rev4,bench_row_cycles,3843
suhl_sde-rev4,cell_area_um2,16082.9
suhl_sde-rev4,core_area_um2,59942.7
suhl_sde-rev4,die_area_um2,62624.7
suhl_sde-rev4,excepted_endpoints,292
suhl_sde-rev4,exceptions,22
suhl_sde-rev4,hold_slack_ns,0.008482
suhl_sde-rev4,max_delays_ns,3.3891
suhl_sde-rev4,period_ns,0.68
suhl_sde-rev4,power_mw,104.773
suhl_sde-rev4,setup_slack_ns,0.018644
suhl_sde-rev4,synth_cells,81465
suhl_sde-rev4,timed_endpoints,224402
suhl_sde-rev4,wire_length_um,733841
suhl_sde-stream,bench_cycles,93322
suhl_sde-stream,bench_row_cycles,3843
suhl_sde-stream,cell_area_um2,16134.6
suhl_sde-stream,core_area_um2,59942.7
suhl_sde-stream,die_area_um2,62624.7
suhl_sde-stream,excepted_endpoints,306
suhl_sde-stream,exceptions,25
suhl_sde-stream,hold_slack_ns,0.008158
suhl_sde-stream,max_delays_ns,3.393
suhl_sde-stream,period_ns,0.68
suhl_sde-stream,power_mw,104.465
suhl_sde-stream,setup_slack_ns,0.021546
suhl_sde-stream,synth_cells,81129
suhl_sde-stream,timed_endpoints,251512
suhl_sde-stream,wire_length_um,722851
