name,figure,value
cbr,bench_pop_to_write_cycles,13
cbr,bench_tile_cycles,262.89
cbr,bench_tile_cycles_bottom,263.43
cbr,bench_tile_cycles_max,267
cbr,bench_tile_cycles_top,263.36
cbr,cell_area_um2,14013.2
cbr,core_area_um2,38737.6
cbr,die_area_um2,39694.1
cbr,excepted_endpoints,0
cbr,exceptions,2
cbr,hold_slack_ns,0.009019
cbr,period_ns,0.6896
cbr,power_mw,109.943
cbr,setup_slack_ns,0.030593
cbr,synth_cells,72605
cbr,timed_endpoints,70386
cbr,wire_length_um,686814
