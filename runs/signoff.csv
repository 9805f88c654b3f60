name,figure,value
mfe,bench_cycles,1668
mfe,bench_triangles_per_cycle,1.616
mfe,cell_area_um2,15888.3
mfe,core_area_um2,37635.4
mfe,die_area_um2,38672.6
mfe,excepted_endpoints,4428
mfe,exceptions,14
mfe,hold_slack_ns,-0.008532
mfe,max_delays_ns,0.941
mfe,period_ns,0.941
mfe,power_mw,99.8131
mfe,setup_slack_ns,-0.011372
mfe,synth_cells,79569
mfe,timed_endpoints,86056
mfe,wire_length_um,904009
