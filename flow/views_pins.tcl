set_thread_count $::env(VIEW_THREADS)
read_db $::env(VIEW_DB)

set block [ord::get_db_block]
set micron [$block getDefUnits]
set die [$block getDieArea]
set west [$die xMin]
set south [$die yMin]
set east [$die xMax]
set north [$die yMax]

# each signal port at the centre of its pin, on the edge that it touches;
# the supplies are straps over the whole block and stand in the lef
set rows {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] isSpecial]} continue
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    error "port [$bterm getName] has [llength $bpins] pins, the pin order expects one shape a port"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set gaps [dict create west [expr {$x - $west}] east [expr {$east - $x}] \
    south [expr {$y - $south}] north [expr {$north - $y}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]

  # west and east run from north to south, north and south from west to east
  set along [expr {$side in {west east} ? $north - $y : $x - $west}]
  lappend rows [list $side $along [$bterm getName] [string tolower [$bterm getIoType]] \
    [[$box getTechLayer] getName] [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
}

set out [open $::env(VIEW_PINS) w]
puts $out "side,position,port,direction,layer,x_um,y_um"
foreach side {west north east south} {
  set position 0
  foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $side]] {
    lassign $row side along name direction layer x y
    puts $out [format "%s,%d,%s,%s,%s,%.3f,%.3f" $side $position $name $direction $layer $x $y]
    incr position
  }
}
close $out
puts "pin order of [llength $rows] ports"
