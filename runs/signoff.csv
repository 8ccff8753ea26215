name,figure,value
llc_subbank,bench_fill_interval,1.996
llc_subbank,bench_hit_interval,1
llc_subbank,bench_hit_latency,10
llc_subbank,bench_words_per_cycle,16
llc_subbank,cell_area_um2,21216.7
llc_subbank,core_area_um2,151098
llc_subbank,die_area_um2,153042
llc_subbank,excepted_endpoints,8
llc_subbank,exceptions,6
llc_subbank,fill_interval_margin_cycles,0.004
llc_subbank,hit_interval_margin_cycles,0
llc_subbank,hit_latency_margin_cycles,0
llc_subbank,hit_latency_spread_cycles,0
llc_subbank,hold_slack_ns,0.005723
llc_subbank,max_delays_ns,0.354
llc_subbank,period_ns,0.709
llc_subbank,power_mw,405.563
llc_subbank,setup_slack_ns,0.002489
llc_subbank,synth_cells,101408
llc_subbank,timed_endpoints,101653
llc_subbank,wire_length_um,3.55813e+06
