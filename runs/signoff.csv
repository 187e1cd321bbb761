name,figure,value
maa,bench_burst_cycles,7169
maa,bench_deadline_slack_cycles,328
maa,cell_area_um2,2.12306e+06
maa,core_area_um2,6.32072e+06
maa,die_area_um2,6.43675e+06
maa,excepted_endpoints,160
maa,exceptions,12
maa,hold_slack_ns,0.040505
maa,max_delays_ns,9.6
maa,period_ns,9.615
maa,power_mw,50.7434
maa,setup_slack_ns,0.046007
maa,synth_cells,198163
maa,timed_endpoints,66297
maa,wire_length_um,8.91863e+06
maa_revb,bench_burst_cycles,7259
maa_revb,bench_deadline_slack_cycles,238
maa_revb,cell_area_um2,2.14263e+06
maa_revb,core_area_um2,6.32072e+06
maa_revb,die_area_um2,6.43675e+06
maa_revb,eco_added_resized_pct,1.88578
maa_revb,eco_moved_pct,0.359195
maa_revb,excepted_endpoints,160
maa_revb,exceptions,12
maa_revb,hold_slack_ns,0.075194
maa_revb,max_delays_ns,9.6
maa_revb,period_ns,9.615
maa_revb,power_mw,51.124
maa_revb,setup_slack_ns,0.08803
maa_revb,synth_cells,195812
maa_revb,timed_endpoints,66297
maa_revb,wire_length_um,8.75924e+06
