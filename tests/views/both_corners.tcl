set platform $::env(PLATFORM_DIR)

# the fast model as a session with both corners loaded writes it
define_corners SS FF
foreach corner {SS FF} {
  foreach flavor {LVT SLVT} {
    foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavor}_${corner}_nldm_2*]] {
      read_liberty -corner $corner $file
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(VIEW_DEF)

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

write_timing_model -scene FF -library_name wasaga_iqc_FF $::env(VIEW_LIB)
