# repair on the global routes, for the limits and for setup alone
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_helper
repair_timing_helper -setup
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

set report $::env(REPORTS_DIR)/5_global_route_timing.rpt

# worst setup and hold by clock, on global-route wires
foreach clock [all_clocks] {
  set name [get_name $clock]
  set setup [lindex [find_timing_paths -path_group $name -path_delay max] 0]
  set hold [lindex [find_timing_paths -path_group $name -path_delay min] 0]
  if {$setup ne "" && $hold ne ""} {
    puts [format "%s worst setup %.1f ps, worst hold %.1f ps" $name [get_property $setup slack] [get_property $hold slack]]
  }
}

report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
report_clock_skew >> $report
report_checks -path_delay max -group_path_count 10 -digits 1 -fields {slew capacitance fanout} >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_design_area >> $report
