name,figure,value
westerly_trs,bench_frame_cycles,2048
westerly_trs,cell_area_um2,1.6362e+06
westerly_trs,core_area_um2,5.40759e+06
westerly_trs,die_area_um2,5.6454e+06
westerly_trs,excepted_endpoints,4886
westerly_trs,exceptions,4
westerly_trs,frame_rate_hz,58596.1
westerly_trs,hold_slack_ns,-0.24082
westerly_trs,max_delays_ns,8
westerly_trs,period_ns,8.333
westerly_trs,power_mw,163.124
westerly_trs,setup_slack_ns,-3.3827
westerly_trs,synth_cells,96457
westerly_trs,timed_endpoints,45313
westerly_trs,wire_length_um,5.47818e+06
