name,figure,value
parser,bench_bist_cycles,2599
parser,bench_commit_cost_cycles,1.07
parser,bench_commit_run_cost_cycles,1.09
parser,bench_latency_cycles,34
parser,bench_packets_per_cycle,1
parser,bench_parse_loop_cycles,5
parser,bench_short_packets_per_cycle,0.25
parser,bench_workload_end_ns,2228.1
parser,bench_workload_start_ns,848.9
parser,cell_area_um2,1685.14
parser,core_area_um2,178345
parser,die_area_um2,182239
parser,excepted_endpoints,3758
parser,exceptions,14
parser,hold_slack_ns,0.002284
parser,max_delays_ns,0.6896
parser,period_ns,0.6896
parser,power_mw,771.957
parser,setup_slack_ns,0.018974
parser,synth_cells,5523
parser,timed_endpoints,23943
parser,wire_length_um,425206
parser_lane,bench_bist_cycles,2599
parser_lane,bench_commit_cost_cycles,1.07
parser_lane,bench_commit_run_cost_cycles,1.09
parser_lane,bench_latency_cycles,34
parser_lane,bench_packets_per_cycle,1
parser_lane,bench_parse_loop_cycles,5
parser_lane,bench_short_packets_per_cycle,0.25
parser_lane,bench_workload_end_ns,2228.1
parser_lane,bench_workload_start_ns,848.9
parser_lane,cell_area_um2,10727.4
parser_lane,core_area_um2,30148.7
parser_lane,die_area_um2,30921.2
parser_lane,excepted_endpoints,34232
parser_lane,exceptions,11
parser_lane,hold_slack_ns,0.004911
parser_lane,period_ns,0.6896
parser_lane,power_mw,163.794
parser_lane,setup_slack_ns,0.004903
parser_lane,synth_cells,50166
parser_lane,timed_endpoints,75920
parser_lane,wire_length_um,647204
parser_merge,bench_bist_cycles,2599
parser_merge,bench_commit_cost_cycles,1.07
parser_merge,bench_commit_run_cost_cycles,1.09
parser_merge,bench_latency_cycles,34
parser_merge,bench_packets_per_cycle,1
parser_merge,bench_parse_loop_cycles,5
parser_merge,bench_short_packets_per_cycle,0.25
parser_merge,bench_workload_end_ns,2228.1
parser_merge,bench_workload_start_ns,848.9
parser_merge,cell_area_um2,4531.33
parser_merge,core_area_um2,9801.49
parser_merge,die_area_um2,10304.4
parser_merge,excepted_endpoints,15082
parser_merge,exceptions,11
parser_merge,hold_slack_ns,0.005358
parser_merge,period_ns,0.6896
parser_merge,power_mw,100.285
parser_merge,setup_slack_ns,0.009196
parser_merge,synth_cells,16832
parser_merge,timed_endpoints,34068
parser_merge,wire_length_um,292362
