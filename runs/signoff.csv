name,figure,value
westerly_trs,bench_frame_cycles,2048
westerly_trs,cell_area_um2,1.47385e+06
westerly_trs,core_area_um2,5.40759e+06
westerly_trs,die_area_um2,5.6454e+06
westerly_trs,excepted_endpoints,4922
westerly_trs,exceptions,4
westerly_trs,frame_rate_hz,58596.1
westerly_trs,hold_slack_ns,0.054975
westerly_trs,max_delays_ns,8
westerly_trs,period_ns,8.333
westerly_trs,power_mw,162.862
westerly_trs,setup_slack_ns,0.014164
westerly_trs,synth_cells,78553
westerly_trs,timed_endpoints,41702
westerly_trs,wire_length_um,5.13975e+06
westerly_trs_eco,bench_frame_cycles,2048
westerly_trs_eco,cell_area_um2,1.47385e+06
westerly_trs_eco,core_area_um2,5.40759e+06
westerly_trs_eco,die_area_um2,5.6454e+06
westerly_trs_eco,excepted_endpoints,4922
westerly_trs_eco,exceptions,4
westerly_trs_eco,frame_rate_hz,58596.1
westerly_trs_eco,hold_slack_ns,0.023846
westerly_trs_eco,max_delays_ns,8
westerly_trs_eco,period_ns,8.333
westerly_trs_eco,power_mw,162.942
westerly_trs_eco,setup_slack_ns,0.004645
westerly_trs_eco,synth_cells,78638
westerly_trs_eco,timed_endpoints,41746
westerly_trs_eco,wire_length_um,5.16675e+06
