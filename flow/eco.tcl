set platform $::env(PLATFORM_DIR)

# slow and fast libraries, lvt and slvt, with the sram's one view in both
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
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DHLx* DLLx* SDF* ICG*}

set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# parasitics of the routed wires. The router's timer takes an extraction only
# when asked to (EXTRACT_ARGS); without it the rounds were timed on placement
# estimates.
define_process_corner -ext_model_index 0 X
extract_parasitics {*}$::env(EXTRACT_ARGS) -ext_model_file $platform/rcx_patterns.rules

# every cell as it stands, to find what the repair moved, resized or added
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# the buffers at the input ports stay: a repair once took one out, and the
# port then met logic directly
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} { lappend port_buffers $inst }
  }
}
foreach inst $port_buffers { $inst setDoNotTouch 1 }

# on extracted wires the hold margin is aimed at and no further: by default
# the repair pads ends that already meet it, and on the first layout with
# extracted rounds it put 560 buffers on 37 ends that missed
remove_fillers
global_route -start_incremental
# setup first where the round repairs it, then hold with the kit's hold cells,
# which are barred from every other step (as after the tree)
set repair $::env(REPAIR)
if {"-hold" ni $repair} {
  repair_timing -setup {*}$repair -setup_margin 5 -hold_margin $::env(HOLD_MARGIN) -verbose
}
set hold_cells [get_lib_cells HB*]
unset_dont_use $hold_cells
repair_timing -hold {*}[lsearch -all -inline -not -exact $repair -hold] -setup_margin 5 -hold_margin $::env(HOLD_MARGIN) {*}$::env(HOLD_AIM_ARGS) -verbose
set_dont_use $hold_cells
detailed_placement
foreach inst $port_buffers { $inst setDoNotTouch 0 }

# the wires of every net on a changed cell are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
utl::info FLW 961 "routing [dict size $touched] nets again"

global_route -end_incremental
detailed_route -output_drc [file rootname $::env(DB_OUT)]_drc.rpt -verbose 1

# the rows of either flavor take their own fill
set fillers {}
foreach flavor {L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { lappend fillers ${cell}_ASAP7_75t_$flavor }
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)
write_verilog -remove_cells {TAPCELL_* FILLER* DECAP*} $::env(VERILOG_OUT)

# timing of the mended layout on its own extracted wires
extract_parasitics {*}$::env(EXTRACT_ARGS) -ext_model_file $platform/rcx_patterns.rules
set report $::env(REPORT_OUT)
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
report_checks -path_delay max -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
