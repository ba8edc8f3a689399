set platform $::env(PLATFORM_DIR)
set_thread_count $::env(TRIAL_THREADS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(TRIAL_LEF)
read_verilog $::env(TRIAL_NETLIST)
link_design grid_trial_top

# margins of about 30 um round the block, in whole sites and rows so that
# the block's rows continue the chip's
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set master [[ord::get_db] findMaster wasaga_iqc]
set block_width [ord::dbu_to_microns [$master getWidth]]
set block_height [ord::dbu_to_microns [$master getHeight]]
set margin_x [expr {ceil(30.0 / $site_width) * $site_width}]
set margin_y [expr {ceil(30.0 / $row_height) * $row_height}]
set core_inset [expr {8 * $row_height}]
set die_width [expr {$block_width + 2 * $margin_x}]
set die_height [expr {$block_height + 2 * $margin_y}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_inset $core_inset [expr {$die_width - $core_inset}] [expr {$die_height - $core_inset}]]
source $platform/openRoad/make_tracks.tcl

set inst [[ord::get_db_block] findInst u_block]
$inst setOrient R0
$inst setLocation [ord::microns_to_dbu $margin_x] [ord::microns_to_dbu $margin_y]
$inst setPlacementStatus FIRM
puts [format "block u_block at %.3f %.3f in a die of %.3f x %.3f um" $margin_x $margin_y $die_width $die_height]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# chip straps, m8 across the block's m7 pins and m9 over m8
define_pdn_grid -name chip -voltage_domains CORE
add_pdn_stripe -grid chip -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid chip -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 4.0
add_pdn_connect -grid chip -layers {M8 M9} -cut_pitch 0.114

# the block's m7 supply pins join the m8 straps that cross them. Without this
# macro grid no pin gets a via, and the builder says nothing.
define_pdn_grid -name block -macro -instances u_block -voltage_domains CORE
add_pdn_connect -grid block -layers {M7 M8} -cut_pitch 0.078

pdngen -failed_via_report $::env(TRIAL_FAILED_VIAS)

write_def $::env(TRIAL_DEF)
