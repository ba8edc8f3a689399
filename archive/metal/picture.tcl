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
set boxes {}
while {[gets $list_file line] >= 0} {
  set name [lindex [split $line ,] 0]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { utl::error FIX 60 "$name is not in $::env(DEF_IN)" }
  select -type Inst -name $name -highlight 0
  lappend boxes [$inst getBBox]
  incr used
}
close $list_file

set new_nets 0
foreach net [$block getNets] {
  if {![string match metal_* [$net getName]]} continue
  select -type Net -name [$net getName] -highlight 1
  foreach iterm [$net getITerms] { lappend boxes [[$iterm getInst] getBBox] }
  incr new_nets
}
puts "$used spares and $new_nets new nets highlighted"

set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6} {
  lappend hidden -display_option [list Layers/$layer false]
}
# the region of the fix with 10 um round it
set micron [expr {double([$block getDbUnitsPerMicron])}]
set x0 1e9
set y0 1e9
set x1 -1e9
set y1 -1e9
foreach box $boxes {
  set x0 [expr {min($x0, [$box xMin] / $micron - 10)}]
  set y0 [expr {min($y0, [$box yMin] / $micron - 10)}]
  set x1 [expr {max($x1, [$box xMax] / $micron + 10)}]
  set y1 [expr {max($y1, [$box yMax] / $micron + 10)}]
}
save_image -area [list $x0 $y0 $x1 $y1] -resolution 0.08 {*}$hidden \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE_OUT)
