name,figure,value
westerly_trs,bench_frame_cycles,2048
westerly_trs,cell_area_um2,1.35472e+06
westerly_trs,core_area_um2,5.40759e+06
westerly_trs,die_area_um2,5.6454e+06
westerly_trs,excepted_endpoints,5444
westerly_trs,exceptions,4
westerly_trs,frame_rate_hz,58596.1
westerly_trs,hold_slack_ns,0.005105
westerly_trs,max_delays_ns,8
westerly_trs,period_ns,8.333
westerly_trs,power_mw,118.721
westerly_trs,setup_slack_ns,0.120536
westerly_trs,synth_cells,78553
westerly_trs,timed_endpoints,42831
westerly_trs,wire_length_um,4.86073e+06
westerly_trs_eco,bench_frame_cycles,2048
westerly_trs_eco,cell_area_um2,1.38068e+06
westerly_trs_eco,core_area_um2,5.40759e+06
westerly_trs_eco,die_area_um2,5.6454e+06
westerly_trs_eco,excepted_endpoints,5462
westerly_trs_eco,exceptions,4
westerly_trs_eco,frame_rate_hz,58596.1
westerly_trs_eco,hold_slack_ns,0.048675
westerly_trs_eco,max_delays_ns,8
westerly_trs_eco,period_ns,8.333
westerly_trs_eco,power_mw,119.966
westerly_trs_eco,setup_slack_ns,0.161264
westerly_trs_eco,synth_cells,78638
westerly_trs_eco,timed_endpoints,42884
westerly_trs_eco,wire_length_um,4.88314e+06
