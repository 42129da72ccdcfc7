name,figure,value
strait_brf,bench_busy_end_ns,2.66058e+06
strait_brf,bench_busy_start_ns,2.00523e+06
strait_brf,bench_drain_cycles,1407
strait_brf,bench_frame_cycles,87381
strait_brf,bench_refit_bands,26
strait_brf,cell_area_um2,1.38325e+06
strait_brf,core_area_um2,3.95563e+06
strait_brf,die_area_um2,7.35826e+06
strait_brf,excepted_endpoints,50314
strait_brf,exceptions,21
strait_brf,hold_slack_ns,-0.009766
strait_brf,max_delays_ns,47.5
strait_brf,period_ns,7.5
strait_brf,power_mw,187.249
strait_brf,setup_slack_ns,-0.027803
strait_brf,synth_cells,140547
strait_brf,timed_endpoints,86922
strait_brf,wire_length_um,5.06589e+06
