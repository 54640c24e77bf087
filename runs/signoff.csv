name,figure,value
cbr,bench_pop_to_write_cycles,13
cbr,bench_tile_cycles,262.89
cbr,bench_tile_cycles_bottom,263.43
cbr,bench_tile_cycles_max,267
cbr,bench_tile_cycles_top,263.36
cbr,cell_area_um2,13988.3
cbr,core_area_um2,38737.6
cbr,die_area_um2,39694.1
cbr,hold_slack_ns,0.010065
cbr,period_ns,0.6896
cbr,power_mw,257.51
cbr,setup_slack_ns,0.001044
cbr,synth_cells,72700
