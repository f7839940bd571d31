name,figure,value
spc_parser,bench_bytes_per_kcycle,7273
spc_parser,bench_cycles,27826
spc_parser,cell_area_um2,5758.55
spc_parser,core_area_um2,14612.7
spc_parser,die_area_um2,15676.4
spc_parser,excepted_endpoints,0
spc_parser,exceptions,7
spc_parser,hold_slack_ns,0.004105
spc_parser,period_ns,0.941
spc_parser,power_mw,37.5137
spc_parser,setup_slack_ns,0.039126
spc_parser,synth_cells,39221
spc_parser,timed_endpoints,54007
spc_parser,wire_length_um,284061
spc_top,bench_bytes_per_kcycle,29134
spc_top,bench_cycles,17651
spc_top,cell_area_um2,4975.96
spc_top,core_area_um2,130808
spc_top,die_area_um2,134138
spc_top,excepted_endpoints,7331
spc_top,exceptions,25
spc_top,hold_slack_ns,0.008414
spc_top,max_delays_ns,0.941
spc_top,period_ns,0.941
spc_top,power_mw,194.631
spc_top,setup_slack_ns,0.005817
spc_top,synth_cells,29376
spc_top,timed_endpoints,66725
spc_top,wire_length_um,662193
