name,figure,value
forestay_pim,bench_block_cycles,9056
forestay_pim,bench_passthrough_cycles,3
forestay_pim,cell_area_um2,354369
forestay_pim,core_area_um2,6.83577e+06
forestay_pim,die_area_um2,6.89228e+06
forestay_pim,excepted_endpoints,5408
forestay_pim,exceptions,20
forestay_pim,hold_slack_ns,0.090939
forestay_pim,max_delays_ns,28.51
forestay_pim,period_ns,8.51
forestay_pim,power_mw,166.968
forestay_pim,setup_slack_ns,0.025953
forestay_pim,synth_cells,17170
forestay_pim,timed_endpoints,16921
forestay_pim,wire_length_um,1.87352e+06
pim_branch,bench_block_cycles,9056
pim_branch,bench_passthrough_cycles,3
pim_branch,cell_area_um2,411179
pim_branch,core_area_um2,1.3582e+06
pim_branch,die_area_um2,1.4306e+06
pim_branch,excepted_endpoints,0
pim_branch,exceptions,5
pim_branch,hold_slack_ns,0.025455
pim_branch,period_ns,8.51
pim_branch,power_mw,34.847
pim_branch,setup_slack_ns,0.309922
pim_branch,synth_cells,31907
pim_branch,timed_endpoints,8534
pim_branch,wire_length_um,1.11276e+06
