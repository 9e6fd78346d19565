# PLACED DESIGN: timing at the slow corner and the DEF for the early sign-off
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_place_timing.rpt
puts "PLACED SETUP: worst [sta::format_time [sta::worst_slack_cmd max] 3] ns, total [sta::format_time [sta::total_negative_slack_cmd max] 3] ns"
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 3 >> $report
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew capacitance fanout} -digits 3 >> $report

write_def $::env(RESULTS_DIR)/placed.def
