name,figure,value
forestay_pim,bench_block_cycles,9056
forestay_pim,bench_passthrough_cycles,3
forestay_pim,cell_area_um2,353868
forestay_pim,core_area_um2,6.83577e+06
forestay_pim,die_area_um2,6.89228e+06
forestay_pim,excepted_endpoints,5418
forestay_pim,exceptions,20
forestay_pim,hold_slack_ns,0.093906
forestay_pim,max_delays_ns,28.51
forestay_pim,period_ns,8.51
forestay_pim,power_mw,174.467
forestay_pim,setup_slack_ns,0.739532
forestay_pim,synth_cells,17170
forestay_pim,timed_endpoints,16926
forestay_pim,wire_length_um,1.84185e+06
forestay_pim-122m88,bench_block_cycles,9100
forestay_pim-122m88,bench_passthrough_cycles,3
forestay_pim-122m88,cell_area_um2,353868
forestay_pim-122m88,core_area_um2,6.83577e+06
forestay_pim-122m88,die_area_um2,6.89228e+06
forestay_pim-122m88,excepted_endpoints,5418
forestay_pim-122m88,exceptions,20
forestay_pim-122m88,hold_slack_ns,0.093906
forestay_pim-122m88,max_delays_ns,28.138
forestay_pim-122m88,period_ns,8.138
forestay_pim-122m88,power_mw,181.542
forestay_pim-122m88,setup_slack_ns,0.367532
forestay_pim-122m88,synth_cells,17170
forestay_pim-122m88,timed_endpoints,16926
forestay_pim-122m88,wire_length_um,1.84185e+06
pim_branch,bench_block_cycles,9056
pim_branch,bench_passthrough_cycles,3
pim_branch,cell_area_um2,428229
pim_branch,core_area_um2,1.3582e+06
pim_branch,die_area_um2,1.4306e+06
pim_branch,excepted_endpoints,0
pim_branch,exceptions,5
pim_branch,hold_slack_ns,0.035976
pim_branch,period_ns,8.51
pim_branch,power_mw,36.6631
pim_branch,setup_slack_ns,0.675272
pim_branch,synth_cells,31907
pim_branch,timed_endpoints,8534
pim_branch,wire_length_um,1.13045e+06
pim_branch-122m88,bench_block_cycles,9100
pim_branch-122m88,bench_passthrough_cycles,3
pim_branch-122m88,cell_area_um2,428229
pim_branch-122m88,core_area_um2,1.3582e+06
pim_branch-122m88,die_area_um2,1.4306e+06
pim_branch-122m88,excepted_endpoints,0
pim_branch-122m88,exceptions,5
pim_branch-122m88,hold_slack_ns,0.035976
pim_branch-122m88,period_ns,8.138
pim_branch-122m88,power_mw,38.1395
pim_branch-122m88,setup_slack_ns,0.303273
pim_branch-122m88,synth_cells,31907
pim_branch-122m88,timed_endpoints,8534
pim_branch-122m88,wire_length_um,1.13045e+06
