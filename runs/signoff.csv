name,figure,value
beigel_flp,bench_frame_cycles,262310
beigel_flp,bench_peak_end_ns,3.29542e+06
beigel_flp,bench_peak_start_ns,3.25542e+06
beigel_flp,cell_area_um2,1.37089e+06
beigel_flp,core_area_um2,4.97245e+06
beigel_flp,die_area_um2,8.6436e+06
beigel_flp,excepted_endpoints,1604
beigel_flp,exceptions,25
beigel_flp,frame_time_us,2232.26
beigel_flp,hold_slack_ns,0.080595
beigel_flp,max_delays_ns,75.53
beigel_flp,period_ns,8.51
beigel_flp,power_mw,91.8705
beigel_flp,setup_slack_ns,0.282341
beigel_flp,synth_cells,67001
beigel_flp,timed_endpoints,109743
beigel_flp,wire_length_um,4.22922e+06
