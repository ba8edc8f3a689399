set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set_thread_count $::env(VIEW_THREADS)

# this corner's libraries alone, since the open timer gives a fast model the
# slow clock-to-output when both are loaded, which hides hold misses at the top
foreach flavor {LVT SLVT} {
  foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavor}_${corner}_nldm_2*]] {
    read_liberty $file
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

read_db $::env(VIEW_DB)

# parasitics of the routed wires, handed to the timer through the spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(VIEW_SPEF)
read_spef $::env(VIEW_SPEF)

# functional constraints without the driving cells, whose delay the model
# would otherwise count into every arc. They are read on the routed wires,
# since the port budgets count from the layout's mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# every driver with a load must have its wires; unused outputs have none
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "no count of unannotated drivers in the annotation report"
}
set loaded {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set net [get_nets -quiet -of_objects [get_pins [string map {[ \\[ ] \\]} $name]]]
  if {$net eq ""} continue
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] [get_ports -quiet -of_objects $net]]
  if {[llength $loads] > 0} {
    lappend loaded $name
  }
}
if {[llength $loaded] > 0} {
  error "[llength $loaded] loaded drivers have no parasitics, such as [lindex $loaded 0]"
}
puts "parasitics on every loaded driver, $unannotated unloaded outputs without"

write_timing_model -library_name $::env(VIEW_LIBRARY) $::env(VIEW_LIB)
