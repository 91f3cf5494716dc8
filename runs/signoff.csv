name,figure,value
llc_stack_slice,bench_cycles,3216
llc_stack_slice,bench_hit_sector_rate_pct,100
llc_stack_slice,bench_lookup_rate_pct,100
llc_stack_slice,synth_cells,36537
tag_bank,bench_cycles,3216
tag_bank,bench_hit_sector_rate_pct,100
tag_bank,bench_lookup_rate_pct,100
tag_bank,cell_area_um2,2131.58
tag_bank,core_area_um2,9275.33
tag_bank,die_area_um2,9699.78
tag_bank,excepted_endpoints,0
tag_bank,exceptions,1
tag_bank,hold_slack_ns,0.011168
tag_bank,period_ns,1
tag_bank,power_mw,25.3164
tag_bank,setup_slack_ns,0.014282
tag_bank,synth_cells,13059
tag_bank,timed_endpoints,13252
tag_bank,wire_length_um,124211
