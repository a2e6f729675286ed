name,figure,value
tfe,bench_lanes,3
tfe,bench_track_cycles,1470
tfe,bench_workload_end_ns,66290
tfe,bench_workload_start_ns,10925
tfe,cell_area_um2,8290.17
tfe,core_area_um2,24466.9
tfe,die_area_um2,25166
tfe,excepted_endpoints,19032
tfe,exceptions,23
tfe,hold_slack_ns,0.003461
tfe,lane_cycles_per_track,4410
tfe,max_delays_ns,12.264
tfe,period_ns,1.176
tfe,power_mw,62.5994
tfe,setup_slack_ns,0.016121
tfe,synth_cells,49627
tfe,timed_endpoints,32874
tfe,wire_length_um,372304
