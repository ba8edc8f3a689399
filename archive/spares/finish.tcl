foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF_IN)

set block [ord::get_db_block]
check_placement -verbose

write_db $::env(DB_OUT)
write_verilog -remove_cells {TAPCELL_* FILLER* DECAP*} $::env(VERILOG_OUT)

# what the stage added, by kind and area
set areas {}
set channel [open $::env(PLAN_IN)]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line ,] cluster kind area
  dict set areas $cluster $area
}
close $channel

set counts {}
set cell_area 0.0
set micron [expr {double([$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(.*)_[a-z]+[0-9]*$} [$inst getName] -> cluster]} continue
  if {![dict exists $areas $cluster]} {
    utl::error SPR 31 "[$inst getName] belongs to no cluster of the plan"
  }
  set master [$inst getMaster]
  dict incr counts "[$master getName],[dict get $areas $cluster]"
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $micron / $micron}]
}

set tie_nets 0
set routed 0
foreach net [$block getNets] {
  if {![string match spare_*_tie_lo [$net getName]]} continue
  incr tie_nets
  if {[$net getWire] ne "NULL"} { incr routed }
}

set report [open $::env(CHANGES_OUT) w]
puts $report "figure,kind,area,value"
dict for {key count} [lsort -stride 2 -index 0 $counts] {
  puts $report "cells,$key,$count"
}
puts $report [format "cell_area_um2,,,%.3f" $cell_area]
puts $report "tie_nets,,,$tie_nets"
puts $report "tie_nets_routed,,,$routed"
close $report
