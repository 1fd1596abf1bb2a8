name,figure,value
mxu_tile,bench_columns,16
mxu_tile,bench_cycles,6443
mxu_tile,bench_error_after_empty_drain,2
mxu_tile,bench_fill_latency_cycles,2
mxu_tile,bench_id_register,1.29763e+09
mxu_tile,bench_mults_per_cycle,256
mxu_tile,cell_area_um2,1684.16
mxu_tile,core_area_um2,2720.74
mxu_tile,die_area_um2,2988.67
mxu_tile,excepted_endpoints,0
mxu_tile,exceptions,2
mxu_tile,hold_slack_ns,0.014031
mxu_tile,period_ns,1
mxu_tile,power_mw,6.57097
mxu_tile,setup_slack_ns,0.022019
mxu_tile,synth_cells,9753
mxu_tile,timed_endpoints,7724
mxu_tile,wire_length_um,56432.3
mxu_tile_1g2,bench_columns,16
mxu_tile_1g2,bench_cycles,6446
mxu_tile_1g2,bench_error_after_empty_drain,2
mxu_tile_1g2,bench_fill_latency_cycles,2
mxu_tile_1g2,bench_id_register,1.29763e+09
mxu_tile_1g2,bench_mults_per_cycle,256
mxu_tile_1g2,cell_area_um2,1879.92
mxu_tile_1g2,core_area_um2,3076.73
mxu_tile_1g2,die_area_um2,3370.78
mxu_tile_1g2,excepted_endpoints,0
mxu_tile_1g2,exceptions,2
mxu_tile_1g2,hold_slack_ns,0.009153
mxu_tile_1g2,period_ns,0.833
mxu_tile_1g2,power_mw,8.89501
mxu_tile_1g2,setup_slack_ns,0.0181
mxu_tile_1g2,synth_cells,11435
mxu_tile_1g2,timed_endpoints,8596
mxu_tile_1g2,wire_length_um,58639.7
mxu_top,bench_columns,16
mxu_top,bench_cycles,6443
mxu_top,bench_error_after_empty_drain,2
mxu_top,bench_fill_latency_cycles,2
mxu_top,bench_id_register,1.29763e+09
mxu_top,bench_mults_per_cycle,256
mxu_top,cell_area_um2,2523.93
mxu_top,core_area_um2,48453.5
mxu_top,die_area_um2,49590.9
mxu_top,excepted_endpoints,296
mxu_top,exceptions,10
mxu_top,hold_slack_ns,0.016197
mxu_top,max_delays_ns,1
mxu_top,mults_per_column_cycle,2
mxu_top,period_ns,1
mxu_top,power_mw,106.549
mxu_top,setup_slack_ns,0.069563
mxu_top,synth_cells,9126
mxu_top,timed_endpoints,27424
mxu_top,wire_length_um,377731
mxu_top-eco,bench_columns,16
mxu_top-eco,bench_cycles,6443
mxu_top-eco,bench_error_after_empty_drain,2
mxu_top-eco,bench_fill_latency_cycles,2
mxu_top-eco,bench_id_register,1.29761e+09
mxu_top-eco,bench_mults_per_cycle,256
mxu_top-eco,cell_area_um2,2518.62
mxu_top-eco,core_area_um2,48453.5
mxu_top-eco,die_area_um2,49590.9
mxu_top-eco,excepted_endpoints,296
mxu_top-eco,exceptions,10
mxu_top-eco,hold_slack_ns,0.00547
mxu_top-eco,max_delays_ns,1
mxu_top-eco,mults_per_column_cycle,2
mxu_top-eco,period_ns,1
mxu_top-eco,power_mw,112.565
mxu_top-eco,setup_slack_ns,0.065648
mxu_top-eco,synth_cells,9016
mxu_top-eco,timed_endpoints,27424
mxu_top-eco,wire_length_um,382253
mxu_top_1g2,bench_columns,16
mxu_top_1g2,bench_cycles,6446
mxu_top_1g2,bench_error_after_empty_drain,2
mxu_top_1g2,bench_fill_latency_cycles,2
mxu_top_1g2,bench_id_register,1.29763e+09
mxu_top_1g2,bench_mults_per_cycle,256
mxu_top_1g2,cell_area_um2,2738.97
mxu_top_1g2,core_area_um2,52131.9
mxu_top_1g2,die_area_um2,53276
mxu_top_1g2,excepted_endpoints,296
mxu_top_1g2,exceptions,10
mxu_top_1g2,hold_slack_ns,0.01141
mxu_top_1g2,max_delays_ns,1
mxu_top_1g2,mults_per_column_cycle,2
mxu_top_1g2,period_ns,0.833
mxu_top_1g2,power_mw,135.831
mxu_top_1g2,setup_slack_ns,0.015381
mxu_top_1g2,synth_cells,9476
mxu_top_1g2,timed_endpoints,28466
mxu_top_1g2,wire_length_um,383290
