name,figure,value
tfe,bench_lanes,3
tfe,bench_track_cycles,1470
tfe,bench_workload_end_ns,66290
tfe,bench_workload_start_ns,10925
tfe,cell_area_um2,10270
tfe,core_area_um2,28572.5
tfe,die_area_um2,29327.6
tfe,excepted_endpoints,352
tfe,exceptions,18
tfe,hold_slack_ns,0.008575
tfe,lane_cycles_per_track,4410
tfe,max_delays_ns,1.676
tfe,period_ns,1.176
tfe,power_mw,66.1298
tfe,setup_slack_ns,0.00779
tfe,synth_cells,71855
tfe,timed_endpoints,27320
tfe,wire_length_um,633883
