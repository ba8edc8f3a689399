set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

define_corners slow fast
foreach corner {slow fast} code {SS FF} {
  foreach flavor {LVT SLVT} {
    foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavor}_${code}_nldm_2*]] {
      read_liberty -corner $corner $file
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
}

read_db $::env(DB_IN)
source $platform/setRC.tcl
set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
extract_parasitics {*}$::env(EXTRACT_ARGS) -ext_model_file $platform/rcx_patterns.rules

# the whole layout, then every path through a net of the patch
set report $::env(REPORT_OUT)
report_worst_slack -max > $report
report_worst_slack -min >> $report
set channel [open $report a]
puts $channel "new paths"
close $channel
report_checks -path_delay max -through [get_nets eco_*] -digits 1 >> $report
report_checks -path_delay min -through [get_nets eco_*] -digits 1 >> $report
