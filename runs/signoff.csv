name,figure,value
llc_stack_slice,bench_cycles,2936
llc_stack_slice,bench_hit_sector_rate_pct,100
llc_stack_slice,bench_lookup_rate_pct,100
llc_stack_slice,cell_area_um2,8543.56
llc_stack_slice,core_area_um2,92883
llc_stack_slice,die_area_um2,95714.1
llc_stack_slice,die_aspect,1.59969
llc_stack_slice,excepted_endpoints,16
llc_stack_slice,exceptions,3
llc_stack_slice,hold_slack_ns,-0.003189
llc_stack_slice,max_delays_ns,1
llc_stack_slice,period_ns,1
llc_stack_slice,power_mw,156.322
llc_stack_slice,setup_slack_ns,-0.308547
llc_stack_slice,synth_cells,36402
llc_stack_slice,timed_endpoints,84660
llc_stack_slice,wire_length_um,853700
tag_bank,bench_cycles,2936
tag_bank,bench_hit_sector_rate_pct,100
tag_bank,bench_lookup_rate_pct,100
tag_bank,cell_area_um2,2134.31
tag_bank,core_area_um2,9275.33
tag_bank,die_area_um2,9699.78
tag_bank,excepted_endpoints,0
tag_bank,exceptions,1
tag_bank,hold_slack_ns,0.010337
tag_bank,period_ns,1
tag_bank,power_mw,25.378
tag_bank,setup_slack_ns,0.009252
tag_bank,synth_cells,13059
tag_bank,timed_endpoints,13252
tag_bank,wire_length_um,124860
