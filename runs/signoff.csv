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
parser,cell_area_um2,1776.57
parser,core_area_um2,179347
parser,die_area_um2,183251
parser,excepted_endpoints,3758
parser,exceptions,14
parser,hold_slack_ns,0.004052
parser,max_delays_ns,0.6896
parser,period_ns,0.6896
parser,power_mw,772.922
parser,setup_slack_ns,0.021728
parser,synth_cells,5500
parser,timed_endpoints,23943
parser,wire_length_um,420931
parser_1g6,bench_bist_cycles,2599
parser_1g6,bench_commit_cost_cycles,1.07
parser_1g6,bench_commit_run_cost_cycles,1.09
parser_1g6,bench_latency_cycles,34
parser_1g6,bench_packets_per_cycle,1
parser_1g6,bench_parse_loop_cycles,5
parser_1g6,bench_short_packets_per_cycle,0.25
parser_1g6,bench_workload_end_ns,2019.4
parser_1g6,bench_workload_start_ns,769.4
parser_1g6,cell_area_um2,1776.57
parser_1g6,core_area_um2,179347
parser_1g6,die_area_um2,183251
parser_1g6,excepted_endpoints,3758
parser_1g6,exceptions,14
parser_1g6,hold_slack_ns,0.004052
parser_1g6,max_delays_ns,0.625
parser_1g6,period_ns,0.625
parser_1g6,power_mw,852.373
parser_1g6,setup_slack_ns,-0.014262
parser_1g6,synth_cells,5500
parser_1g6,timed_endpoints,23943
parser_1g6,wire_length_um,420931
parser_eco,bench_bist_cycles,2599
parser_eco,bench_commit_cost_cycles,1.07
parser_eco,bench_commit_run_cost_cycles,1.09
parser_eco,bench_latency_cycles,34
parser_eco,bench_packets_per_cycle,1
parser_eco,bench_parse_loop_cycles,5
parser_eco,bench_short_packets_per_cycle,0.25
parser_eco,bench_workload_end_ns,2228.1
parser_eco,bench_workload_start_ns,848.9
parser_eco,cell_area_um2,1713.24
parser_eco,core_area_um2,179347
parser_eco,die_area_um2,183251
parser_eco,excepted_endpoints,3758
parser_eco,exceptions,14
parser_eco,hold_slack_ns,0.001664
parser_eco,max_delays_ns,0.6896
parser_eco,period_ns,0.6896
parser_eco,power_mw,771.352
parser_eco,setup_slack_ns,0.016028
parser_eco,synth_cells,5490
parser_eco,timed_endpoints,23943
parser_eco,wire_length_um,422611
parser_lane,bench_bist_cycles,2599
parser_lane,bench_commit_cost_cycles,1.07
parser_lane,bench_commit_run_cost_cycles,1.09
parser_lane,bench_latency_cycles,34
parser_lane,bench_packets_per_cycle,1
parser_lane,bench_parse_loop_cycles,5
parser_lane,bench_short_packets_per_cycle,0.25
parser_lane,bench_workload_end_ns,2228.1
parser_lane,bench_workload_start_ns,848.9
parser_lane,cell_area_um2,10826.6
parser_lane,core_area_um2,30317.6
parser_lane,die_area_um2,31092.2
parser_lane,excepted_endpoints,34232
parser_lane,exceptions,11
parser_lane,hold_slack_ns,0.005302
parser_lane,period_ns,0.6896
parser_lane,power_mw,164.086
parser_lane,setup_slack_ns,0.004145
parser_lane,synth_cells,49610
parser_lane,timed_endpoints,75920
parser_lane,wire_length_um,647175
parser_lane_1g6,bench_bist_cycles,2599
parser_lane_1g6,bench_commit_cost_cycles,1.07
parser_lane_1g6,bench_commit_run_cost_cycles,1.09
parser_lane_1g6,bench_latency_cycles,34
parser_lane_1g6,bench_packets_per_cycle,1
parser_lane_1g6,bench_parse_loop_cycles,5
parser_lane_1g6,bench_short_packets_per_cycle,0.25
parser_lane_1g6,bench_workload_end_ns,2019.4
parser_lane_1g6,bench_workload_start_ns,769.4
parser_lane_1g6,cell_area_um2,10826.6
parser_lane_1g6,core_area_um2,30317.6
parser_lane_1g6,die_area_um2,31092.2
parser_lane_1g6,excepted_endpoints,34232
parser_lane_1g6,exceptions,11
parser_lane_1g6,hold_slack_ns,0.005302
parser_lane_1g6,period_ns,0.625
parser_lane_1g6,power_mw,180.948
parser_lane_1g6,setup_slack_ns,0.004145
parser_lane_1g6,synth_cells,49610
parser_lane_1g6,timed_endpoints,75920
parser_lane_1g6,wire_length_um,647175
parser_lane_eco,bench_bist_cycles,2599
parser_lane_eco,bench_commit_cost_cycles,1.07
parser_lane_eco,bench_commit_run_cost_cycles,1.09
parser_lane_eco,bench_latency_cycles,34
parser_lane_eco,bench_packets_per_cycle,1
parser_lane_eco,bench_parse_loop_cycles,5
parser_lane_eco,bench_short_packets_per_cycle,0.25
parser_lane_eco,bench_workload_end_ns,2228.1
parser_lane_eco,bench_workload_start_ns,848.9
parser_lane_eco,cell_area_um2,10862
parser_lane_eco,core_area_um2,30317.6
parser_lane_eco,die_area_um2,31092.2
parser_lane_eco,excepted_endpoints,34232
parser_lane_eco,exceptions,11
parser_lane_eco,hold_slack_ns,0.00502
parser_lane_eco,period_ns,0.6896
parser_lane_eco,power_mw,163.652
parser_lane_eco,setup_slack_ns,0.011344
parser_lane_eco,synth_cells,49304
parser_lane_eco,timed_endpoints,75920
parser_lane_eco,wire_length_um,656101
parser_merge,bench_bist_cycles,2599
parser_merge,bench_commit_cost_cycles,1.07
parser_merge,bench_commit_run_cost_cycles,1.09
parser_merge,bench_latency_cycles,34
parser_merge,bench_packets_per_cycle,1
parser_merge,bench_parse_loop_cycles,5
parser_merge,bench_short_packets_per_cycle,0.25
parser_merge,bench_workload_end_ns,2228.1
parser_merge,bench_workload_start_ns,848.9
parser_merge,cell_area_um2,4411.14
parser_merge,core_area_um2,9871.24
parser_merge,die_area_um2,10376.9
parser_merge,excepted_endpoints,15082
parser_merge,exceptions,11
parser_merge,hold_slack_ns,0.006054
parser_merge,period_ns,0.6896
parser_merge,power_mw,100.054
parser_merge,setup_slack_ns,0.010505
parser_merge,synth_cells,16691
parser_merge,timed_endpoints,34068
parser_merge,wire_length_um,289956
parser_merge_1g6,bench_bist_cycles,2599
parser_merge_1g6,bench_commit_cost_cycles,1.07
parser_merge_1g6,bench_commit_run_cost_cycles,1.09
parser_merge_1g6,bench_latency_cycles,34
parser_merge_1g6,bench_packets_per_cycle,1
parser_merge_1g6,bench_parse_loop_cycles,5
parser_merge_1g6,bench_short_packets_per_cycle,0.25
parser_merge_1g6,bench_workload_end_ns,2019.4
parser_merge_1g6,bench_workload_start_ns,769.4
parser_merge_1g6,cell_area_um2,4411.14
parser_merge_1g6,core_area_um2,9871.24
parser_merge_1g6,die_area_um2,10376.9
parser_merge_1g6,excepted_endpoints,15082
parser_merge_1g6,exceptions,11
parser_merge_1g6,hold_slack_ns,0.006054
parser_merge_1g6,period_ns,0.625
parser_merge_1g6,power_mw,110.354
parser_merge_1g6,setup_slack_ns,-0.012337
parser_merge_1g6,synth_cells,16691
parser_merge_1g6,timed_endpoints,34068
parser_merge_1g6,wire_length_um,289956
