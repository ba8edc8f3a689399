set lef $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef/asap7_tech_1x_201209.lef
read_lef $lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef/fakeram_256x64.lef
read_def $::env(DEF_IN)

# every spare cell highlighted over the die, cells only and no wires
set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { incr count }
}
if {$count == 0} { utl::error SPR 40 "no spare cell in $::env(DEF_IN)" }
puts "$count spare cells"

select -type Inst -name spare_* -highlight 0
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6} {
  lappend hidden -display_option [list Layers/$layer false]
}
set die [$block getDieArea]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set area [list [expr {[$die xMin] / $micron}] [expr {[$die yMin] / $micron}] [expr {[$die xMax] / $micron}] [expr {[$die yMax] / $micron}]]
save_image -area $area -resolution 0.2 {*}$hidden \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE_OUT)
