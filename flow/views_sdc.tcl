set platform $::env(PLATFORM_DIR)
set_thread_count $::env(VIEW_THREADS)

foreach flavor {LVT SLVT} {
  foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavor}_SS_nldm_2*]] {
    read_liberty $file
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

read_db $::env(VIEW_DB)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# the port budgets count from the mean clock arrival of this layout, so the
# constraints are sourced on the routed wires and written out with the
# register that stands at that mean, for a reader without those procedures
set ::clock_tree_built 1
source $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(VIEW_SDC_OUT)
