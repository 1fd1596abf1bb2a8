name,figure,value
mxu_tile,bench_columns,16
mxu_tile,bench_cycles,6443
mxu_tile,bench_fill_latency_cycles,2
mxu_tile,bench_mults_per_cycle,256
mxu_tile,cell_area_um2,1698.09
mxu_tile,core_area_um2,2720.74
mxu_tile,die_area_um2,2988.67
mxu_tile,excepted_endpoints,0
mxu_tile,exceptions,2
mxu_tile,hold_slack_ns,0.010244
mxu_tile,period_ns,1
mxu_tile,power_mw,6.9731
mxu_tile,setup_slack_ns,0.028989
mxu_tile,synth_cells,10431
mxu_tile,timed_endpoints,7820
mxu_tile,wire_length_um,55721.2
