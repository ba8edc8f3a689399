set lef $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef/asap7_tech_1x_201209.lef
read_lef $lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef/fakeram_256x64.lef
read_def $::env(DEF_IN)

# the patch's cells highlighted, over the region that holds them
set block [ord::get_db_block]
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {![string match eco_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  lappend xs $x
  lappend ys $y
}
if {[llength $xs] == 0} { utl::error ECO 40 "no cell of the patch in $::env(DEF_IN)" }
set micron [$block getDbUnitsPerMicron]
set margin [expr {10 * $micron}]
set area [list [expr {([tcl::mathfunc::min {*}$xs] - $margin) / double($micron)}] \
               [expr {([tcl::mathfunc::min {*}$ys] - $margin) / double($micron)}] \
               [expr {([tcl::mathfunc::max {*}$xs] + $margin) / double($micron)}] \
               [expr {([tcl::mathfunc::max {*}$ys] + $margin) / double($micron)}]]
puts "patch cells within $area um"

# cells only, without wires, so that the highlight stands out
select -type Inst -name eco_* -highlight 0
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -area $area -resolution 0.1 {*}$hidden \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE_OUT)
