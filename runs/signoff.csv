name,figure,value
tfe,bench_lanes,3
tfe,bench_track_cycles,1470
tfe,bench_workload_end_ns,66290
tfe,bench_workload_start_ns,10925
tfe,cell_area_um2,10142.5
tfe,core_area_um2,28572.5
tfe,die_area_um2,29327.6
tfe,excepted_endpoints,354
tfe,exceptions,22
tfe,hold_slack_ns,0.003745
tfe,lane_cycles_per_track,4410
tfe,max_delays_ns,2.264
tfe,period_ns,1.176
tfe,power_mw,65.8582
tfe,setup_slack_ns,0.012767
tfe,synth_cells,71855
tfe,timed_endpoints,27320
tfe,wire_length_um,607438
