name,figure,value
cbr,bench_pop_to_write_cycles,13
cbr,bench_tile_cycles,262.89
cbr,bench_tile_cycles_bottom,263
cbr,bench_tile_cycles_max,267
cbr,bench_tile_cycles_top,263
cbr,cell_area_um2,17580.3
cbr,core_area_um2,38737.6
cbr,die_area_um2,39694.1
cbr,excepted_endpoints,0
cbr,exceptions,2
cbr,hold_slack_ns,0.009644
cbr,period_ns,0.6896
cbr,power_mw,122.862
cbr,setup_slack_ns,0.1106
cbr,synth_cells,87414
cbr,timed_endpoints,86134
cbr,wire_length_um,849808
cbr_1g6,bench_pop_to_write_cycles,13
cbr_1g6,bench_tile_cycles,262.89
cbr_1g6,bench_tile_cycles_bottom,263
cbr_1g6,bench_tile_cycles_max,267
cbr_1g6,bench_tile_cycles_top,263
cbr_1g6,cell_area_um2,17580.3
cbr_1g6,core_area_um2,38737.6
cbr_1g6,die_area_um2,39694.1
cbr_1g6,excepted_endpoints,0
cbr_1g6,exceptions,2
cbr_1g6,hold_slack_ns,0.009644
cbr_1g6,period_ns,0.625
cbr_1g6,power_mw,135.271
cbr_1g6,setup_slack_ns,0.046
cbr_1g6,synth_cells,87414
cbr_1g6,timed_endpoints,86134
cbr_1g6,wire_length_um,849808
cbr_eco1,bench_pop_to_write_cycles,13
cbr_eco1,bench_tile_cycles,262.89
cbr_eco1,bench_tile_cycles_bottom,263.43
cbr_eco1,bench_tile_cycles_max,267
cbr_eco1,bench_tile_cycles_top,263.36
cbr_eco1,cell_area_um2,14523.3
cbr_eco1,core_area_um2,38737.6
cbr_eco1,die_area_um2,39694.1
cbr_eco1,excepted_endpoints,0
cbr_eco1,exceptions,2
cbr_eco1,hold_slack_ns,0.007069
cbr_eco1,period_ns,0.6896
cbr_eco1,power_mw,110.997
cbr_eco1,setup_slack_ns,0.080316
cbr_eco1,synth_cells,72221
cbr_eco1,timed_endpoints,70764
cbr_eco1,wire_length_um,694842
cbr_eco1_1g6,bench_pop_to_write_cycles,13
cbr_eco1_1g6,bench_tile_cycles,262.89
cbr_eco1_1g6,bench_tile_cycles_bottom,263.43
cbr_eco1_1g6,bench_tile_cycles_max,267
cbr_eco1_1g6,bench_tile_cycles_top,263.36
cbr_eco1_1g6,cell_area_um2,14523.3
cbr_eco1_1g6,core_area_um2,38737.6
cbr_eco1_1g6,die_area_um2,39694.1
cbr_eco1_1g6,excepted_endpoints,0
cbr_eco1_1g6,exceptions,2
cbr_eco1_1g6,hold_slack_ns,0.007069
cbr_eco1_1g6,period_ns,0.625
cbr_eco1_1g6,power_mw,122.21
cbr_eco1_1g6,setup_slack_ns,0.015716
cbr_eco1_1g6,synth_cells,72221
cbr_eco1_1g6,timed_endpoints,70764
cbr_eco1_1g6,wire_length_um,694842
cbr_short,bench_pop_to_write_cycles,13
cbr_short,bench_tile_cycles,262.89
cbr_short,bench_tile_cycles_bottom,263
cbr_short,bench_tile_cycles_max,267
cbr_short,bench_tile_cycles_top,263
cbr_short,cell_area_um2,17297.1
cbr_short,core_area_um2,34379
cbr_short,die_area_um2,35283.6
cbr_short,excepted_endpoints,0
cbr_short,exceptions,2
cbr_short,hold_slack_ns,0.008778
cbr_short,period_ns,0.6896
cbr_short,power_mw,121.434
cbr_short,setup_slack_ns,0.041175
cbr_short,synth_cells,87414
cbr_short,timed_endpoints,86106
cbr_short,wire_length_um,809637
