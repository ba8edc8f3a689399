foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF_IN)

set block [ord::get_db_block]
check_placement -verbose

write_db $::env(DB_OUT)
write_verilog -remove_cells {TAPCELL_* FILLER* DECAP*} $::env(VERILOG_OUT)

# length and layers of every touched net, from its wire's segments
set micron [expr {double([$block getDbUnitsPerMicron])}]
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set report [open $::env(WIRES_OUT) w]
puts $report "net,pins,length_um,layers,vias"
set list_file [open $::env(TOUCHED_IN)]
while {[gets $list_file name] >= 0} {
  set net [$block findNet $name]
  if {$net eq "NULL"} { utl::error FIX 40 "touched net $name is not in the layout" }
  set wire [$net getWire]
  if {$wire eq "NULL"} { utl::error FIX 41 "touched net $name has no wires" }
  set length 0.0
  set layers {}
  set vias 0
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      incr vias
      continue
    }
    set layer [[$shape getTechLayer] getName]
    set width [expr {min([$shape getDX], [$shape getDY])}]
    set length [expr {$length + (max([$shape getDX], [$shape getDY]) - $width) / $micron}]
    dict incr layers $layer
  }
  puts $report [format "%s,%d,%.2f,%s,%d" $name [llength [$net getITerms]] $length [join [lsort [dict keys $layers]] " "] $vias]
}
close $list_file
close $report
