name,figure,value
maa,bench_burst_cycles,7207
maa,bench_deadline_slack_cycles,290
maa,cell_area_um2,2.02441e+06
maa,core_area_um2,6.32072e+06
maa,die_area_um2,6.43675e+06
maa,excepted_endpoints,162
maa,exceptions,12
maa,hold_slack_ns,0.017832
maa,max_delays_ns,9.6
maa,period_ns,9.615
maa,power_mw,48.6451
maa,setup_slack_ns,0.052795
maa,synth_cells,188349
maa,timed_endpoints,63612
maa,wire_length_um,8.16507e+06
