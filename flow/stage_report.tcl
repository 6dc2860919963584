# Stage figures at the slow corner (setup) and both corners (hold); the
# caller sets stage to the checkpoint's name
report_design_area
puts "setup:"
report_worst_slack -max -digits 3
report_tns -max -digits 3
puts "hold:"
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $build/${stage}_setup_endpoints.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew input} -digits 3 > $build/${stage}_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format end > $build/${stage}_hold_endpoints.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew input} -digits 3 > $build/${stage}_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/${stage}_limits.rpt
report_clock_skew -digits 3 > $build/${stage}_skew.rpt
puts "limits: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance, [sta::max_fanout_violation_count] fanout"
