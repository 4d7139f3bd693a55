name,figure,value
miastko_llrf,bench_channel_samples_per_cycle,1
miastko_llrf,bench_loop_update_cycles,128
miastko_llrf,bench_phase_to_drive_cycles,11
miastko_llrf,cell_area_um2,979101
miastko_llrf,core_area_um2,2.36471e+06
miastko_llrf,die_area_um2,2.41874e+06
miastko_llrf,excepted_endpoints,704
miastko_llrf,exceptions,11
miastko_llrf,hold_slack_ns,0.070123
miastko_llrf,max_delays_ns,8.695
miastko_llrf,period_ns,8.695
miastko_llrf,power_mw,50.0185
miastko_llrf,setup_slack_ns,0.346797
miastko_llrf,synth_cells,52843
miastko_llrf,timed_endpoints,63942
miastko_llrf,wire_length_um,3.3386e+06
miastko_llrf_4ch,bench_channel_samples_per_cycle,1
miastko_llrf_4ch,bench_loop_update_cycles,128
miastko_llrf_4ch,bench_phase_to_drive_cycles,11
miastko_llrf_4ch,cell_area_um2,1.16476e+06
miastko_llrf_4ch,core_area_um2,2.74256e+06
miastko_llrf_4ch,die_area_um2,2.80072e+06
miastko_llrf_4ch,excepted_endpoints,704
miastko_llrf_4ch,exceptions,11
miastko_llrf_4ch,hold_slack_ns,0.070446
miastko_llrf_4ch,max_delays_ns,8.695
miastko_llrf_4ch,period_ns,8.695
miastko_llrf_4ch,power_mw,61.4475
miastko_llrf_4ch,setup_slack_ns,0.708442
miastko_llrf_4ch,synth_cells,64131
miastko_llrf_4ch,timed_endpoints,74634
miastko_llrf_4ch,wire_length_um,3.99435e+06
