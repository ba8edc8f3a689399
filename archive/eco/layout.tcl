set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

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

set block [ord::get_db_block]

# cells of the release and of the patch
# every cell that does not carry the patch's prefix is a start cell, which
# keeps its place, size and wires
set start_cells {}
set patch_cells {}
foreach inst [$block getInsts] {
  if {[string match eco_* [$inst getName]]} {
    lappend patch_cells $inst
  } elseif {![string match FILLER* [[$inst getMaster] getName]] && ![string match DECAP* [[$inst getMaster] getName]]} {
    lappend start_cells $inst
  }
}
utl::info ECO 20 "[llength $patch_cells] patch cells, [llength $start_cells] start cells"

set start_status {}
foreach inst $start_cells {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

proc lock_start_cells {} {
  foreach inst $::start_cells { $inst setPlacementStatus LOCKED }
}

proc release_start_cells {} {
  foreach inst $::start_cells { $inst setPlacementStatus [dict get $::start_status [$inst getName]] }
}

# nets that the patch reaches, and the start nets that stay as routed
proc patch_nets {} {
  set nets {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_status [$inst getName]]} continue
    if {[string match FILLER* [[$inst getMaster] getName]] || [string match DECAP* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
    }
  }
  return $nets
}

# legalization next to the loads
# the incremental session starts before the first move, so that the router
# follows every net on a patch cell
remove_fillers
global_route -start_incremental
foreach inst $patch_cells {
  $inst setPlacementStatus UNPLACED
  $inst setPlacementStatus PLACED
}
lock_start_cells
detailed_placement
release_start_cells

# repair of the patch's nets only
# start cells and every net that reaches no patch cell are held, so repair can
# size and buffer only what the patch brought. The patch's nets have no wires
# yet, so the repair times every net on its placement.
set open_nets [patch_nets]
set held {}
foreach inst $start_cells {
  if {![$inst isDoNotTouch]} { lappend held $inst }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $open_nets [$net getName]] && ![$net isDoNotTouch]} { lappend held $net }
}
foreach object $held { $object setDoNotTouch 1 }
utl::info ECO 21 "[dict size $open_nets] nets open to repair"

estimate_parasitics -placement
repair_design

# setup, then hold with the kit's hold cells, which every other step bars
set margin_ps $::env(HOLD_MARGIN)
repair_timing -setup -setup_margin 5 -hold_margin $margin_ps {*}$::env(SETUP_ARGS) -verbose
set hold_cells [get_lib_cells HB*]
unset_dont_use $hold_cells
repair_timing -hold -setup_margin 5 -hold_margin $margin_ps {*}$::env(HOLD_AIM_ARGS) -verbose
set_dont_use $hold_cells
foreach object $held { $object setDoNotTouch 0 }

# repair cells join the patch cells next to their loads
lock_start_cells
detailed_placement
release_start_cells
check_placement -verbose

# routing of the patch's nets
# every net on a patch or repair cell loses its wires and is routed again;
# the other nets keep theirs
set rerouted [patch_nets]
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
utl::info ECO 22 "routing [dict size $rerouted] nets again"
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

# what the stage changed
set counts {}
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master] || [string match DECAP* $master]} continue
  dict incr counts $master
}
set report [open $::env(CHANGES_OUT) w]
puts $report "kind,cells"
dict for {master count} $counts { puts $report "$master,$count" }
puts $report "nets_routed_again,[dict size $rerouted]"
close $report

# timing of the patched layout on its own extracted wires
extract_parasitics {*}$::env(EXTRACT_ARGS) -ext_model_file $platform/rcx_patterns.rules
set report $::env(REPORT_OUT)
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
report_checks -path_delay max -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report

# the new paths: every path through a net of the patch
set channel [open $report a]
puts $channel "\nnew paths"
close $channel
report_checks -path_delay max -through [get_nets eco_*] -digits 1 >> $report
report_checks -path_delay min -through [get_nets eco_*] -digits 1 >> $report
