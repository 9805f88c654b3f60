name,figure,value
mfe,bench_cycles,1668
mfe,bench_triangles_per_cycle,1.616
mfe,cell_area_um2,16293.1
mfe,core_area_um2,37635.4
mfe,die_area_um2,38672.6
mfe,excepted_endpoints,4428
mfe,exceptions,14
mfe,hold_slack_ns,0.011669
mfe,max_delays_ns,0.941
mfe,period_ns,0.941
mfe,power_mw,100.314
mfe,setup_slack_ns,0.029561
mfe,synth_cells,81558
mfe,timed_endpoints,86826
mfe,wire_length_um,854239
