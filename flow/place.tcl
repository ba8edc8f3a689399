estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_place_timing.rpt

# worst setup slack by clock at the slow corner, worst hold at the fast one
foreach clock [all_clocks] {
  set name [get_name $clock]
  set setup [lindex [find_timing_paths -path_group $name -path_delay max -scenes slow] 0]
  set hold [lindex [find_timing_paths -path_group $name -path_delay min -scenes fast] 0]
  if {$setup ne ""} {
    puts [format "%s worst setup %.1f ps, worst hold %.1f ps" $name [get_property $setup slack] [get_property $hold slack]]
  }
}

report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns -max >> $report
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -fields {slew capacitance fanout input_pin} -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_design_area >> $report

# stop here on an untimed endpoint, an unclocked register, a loop or a lost generated clock
with_output_to_variable gaps {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
}
if {[string trim $gaps] ne ""} {
  puts $gaps
  utl::error FLW 921 "the placed design has timing gaps, listed above"
}

# and on an illegal cell or macro, or a supply net that is not joined up
set faults [check_placement -verbose]
if {$faults ne "" && $faults != 0} {
  utl::error FLW 922 "placement is not legal: $faults faults"
}
check_power_grid -net VDD
check_power_grid -net VSS
