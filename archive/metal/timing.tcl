set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# one corner a session, so that no delay of another corner mixes in
set code $::env(CORNER)
foreach flavor {LVT SLVT} {
  foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavor}_${code}_nldm_2*]] {
    read_liberty $file
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

read_db $::env(DB_IN)
source $platform/setRC.tcl
set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_IN)

# every new net: its load, its slew and the worst paths through it
set summary [open $::env(SUMMARY_OUT) w]
puts $summary "net,driver,loads,cap_ff,slew_ps,setup_slack_ps,hold_slack_ps"
set names {}
foreach object [get_nets metal_*] { lappend names [get_full_name $object] }
foreach net [lsort $names] {
  set driver [get_pins -of_objects [get_nets $net] -filter "direction == output"]
  with_output_to_variable text { report_net -digits 3 $net }
  if {![regexp {Total capacitance: *([0-9.]+)-([0-9.]+)} $text -> low high]} {
    utl::error FIX 50 "no capacitance of $net"
  }
  set loads [regexp -all {input \(} $text]
  set slew [get_property $driver slew_max]
  set setup [find_timing_paths -through [get_nets $net] -path_delay max]
  set hold [find_timing_paths -through [get_nets $net] -path_delay min]
  set setup_slack [expr {[llength $setup] ? [format %.1f [get_property $setup slack]] : "unconstrained"}]
  set hold_slack [expr {[llength $hold] ? [format %.1f [get_property $hold slack]] : "unconstrained"}]
  puts $summary [format "%s,%s,%d,%.2f,%.1f,%s,%s" $net [get_full_name $driver] $loads $high $slew $setup_slack $hold_slack]
}
close $summary

set report $::env(REPORT_OUT)
report_worst_slack -max > $report
report_worst_slack -min >> $report
set channel [open $report a]
puts $channel "new paths"
close $channel
report_checks -path_delay max -through [get_nets metal_*] -group_path_count 20 -endpoint_path_count 10 \
  -fields {slew cap} -digits 1 >> $report
report_checks -path_delay min -through [get_nets metal_*] -group_path_count 20 -endpoint_path_count 10 \
  -fields {slew cap} -digits 1 >> $report

# the worst path from a lane through its long wire
set channel [open $report a]
puts $channel "lane paths"
close $channel
report_checks -path_delay max -through [get_nets metal_lane*_quiet_east] -fields {slew cap} -digits 1 >> $report
report_checks -path_delay min -through [get_nets metal_lane*_quiet_east] -fields {slew cap} -digits 1 >> $report
