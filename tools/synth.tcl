set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(SYNTH_OUT_DIR)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# slow corner, lvt first: it sets the units and gives flops and clock buffers
set groups {AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz
            SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz}
foreach flavor {LVT SLVT} {
  foreach group $groups {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % $flavor] $group]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef -library $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef -library $platform/lef/fakeram_256x64.lef

# cells the layout will not take: the kit's small drives, flops without a scan
# twin, latches, and the scan flops and gates that come in by name later
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DHLx* DLLx* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# registers stay as written, so that the rtl check and the scan swap can name them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages
report_results
report_cell_usage -flat > $out/cells.txt
report_design_area > $out/area.txt
report_estimate -path_count 20 > $out/estimate.txt
report_checks -path_count 10 > $out/paths.txt
write_netlist -flat $out/wasaga_iqc.v
