name,figure,value
mfe,bench_cycles,1668
mfe,bench_triangles_per_cycle,1.616
mfe,cell_area_um2,16397.8
mfe,core_area_um2,37635.4
mfe,die_area_um2,38672.6
mfe,excepted_endpoints,4428
mfe,exceptions,14
mfe,hold_slack_ns,0.009105
mfe,max_delays_ns,0.941
mfe,period_ns,0.941
mfe,power_mw,100.53
mfe,setup_slack_ns,0.003821
mfe,synth_cells,82774
mfe,timed_endpoints,86878
mfe,wire_length_um,854032
