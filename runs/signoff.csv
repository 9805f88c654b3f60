name,figure,value
mfe,bench_cycles,1668
mfe,bench_triangles_per_cycle,1.616
mfe,synth_cells,79569
