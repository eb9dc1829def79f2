set report $::env(REPORTS_DIR)/3_place_timing.rpt

report_design_area
report_cell_usage -file $::env(REPORTS_DIR)/3_place_cells.json

puts "setup, worst of the corners"
report_worst_slack -max -digits 1
report_tns -max -digits 1
puts "hold, worst of the corners"
report_worst_slack -min -digits 1
report_tns -min -digits 1

report_checks -corner slow -path_delay max -group_path_count 20 -sort_by_slack -format end -digits 1 > $report
report_checks -corner slow -path_delay max -group_path_count 3 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $report
report_checks -corner fast -path_delay min -group_path_count 10 -sort_by_slack -format end -digits 1 >> $report
report_checks -corner slow -path_delay max -group_path_count 5 -sort_by_slack -format end -digits 1
