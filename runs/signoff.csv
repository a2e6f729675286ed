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
tfe_chi2_cut,bench_lanes,3
tfe_chi2_cut,bench_track_cycles,1470
tfe_chi2_cut,bench_workload_end_ns,66290
tfe_chi2_cut,bench_workload_start_ns,10925
tfe_chi2_cut,cell_area_um2,10177.6
tfe_chi2_cut,core_area_um2,28572.5
tfe_chi2_cut,die_area_um2,29327.6
tfe_chi2_cut,excepted_endpoints,354
tfe_chi2_cut,exceptions,22
tfe_chi2_cut,hold_slack_ns,0.004212
tfe_chi2_cut,lane_cycles_per_track,4410
tfe_chi2_cut,max_delays_ns,2.264
tfe_chi2_cut,period_ns,1.176
tfe_chi2_cut,power_mw,65.8355
tfe_chi2_cut,setup_slack_ns,0.01301
tfe_chi2_cut,synth_cells,72767
tfe_chi2_cut,timed_endpoints,27416
tfe_chi2_cut,wire_length_um,612211
