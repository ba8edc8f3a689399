set lef $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef/asap7_tech_1x_201209.lef
read_lef $lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef/fakeram_256x64.lef
read_def $::env(DEF_IN)

# the spares that the fix uses and its new nets, over the die without other wires
set block [ord::get_db_block]
set list_file [open $::env(USED_IN)]
gets $list_file
set used 0
while {[gets $list_file line] >= 0} {
  set name [lindex [split $line ,] 0]
  if {[$block findInst $name] eq "NULL"} { utl::error FIX 60 "$name is not in $::env(DEF_IN)" }
  select -type Inst -name $name -highlight 0
  incr used
}
close $list_file
select -type Net -name metal_* -highlight 1
puts "$used spares and [llength [$block findNet metal_*]] new nets highlighted"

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
