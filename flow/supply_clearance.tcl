set block [ord::get_db_block]
set tech [ord::get_db_tech]
set layer [$tech findLayer M7]

# the abstract opens its m7 blockage round each supply pin by the largest
# spacing of m7 (0.072 um), so that the chip's grid can reach the pins.
# Signal wires are kept out of that band here, since the router itself keeps
# only the least spacing and put one m7 jog of a scan link into an opening.
set clearance [ord::microns_to_dbu 0.072]
set die [$block getDieArea]

set bands 0
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    utl::error FLW 960 "no supply pin $net_name"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] ne $layer} continue
      set x1 [$box xMin]
      set y1 [$box yMin]
      set x2 [$box xMax]
      set y2 [$box yMax]
      set low_y [expr {max($y1 - $clearance, [$die yMin])}]
      set high_y [expr {min($y2 + $clearance, [$die yMax])}]
      set sides [list \
        [list [expr {max($x1 - $clearance, [$die xMin])}] $low_y $x1 $high_y] \
        [list $x2 $low_y [expr {min($x2 + $clearance, [$die xMax])}] $high_y] \
        [list $x1 $low_y $x2 $y1] \
        [list $x1 $y2 $x2 $high_y]]
      foreach side $sides {
        lassign $side left bottom right top
        if {$right <= $left || $top <= $bottom} continue
        odb::dbObstruction_create $block $layer $left $bottom $right $top
        incr bands
      }
    }
  }
}
if {$bands == 0} {
  utl::error FLW 961 "no m7 supply pin shape to keep clear"
}
utl::info FLW 962 "$bands m7 obstructions keep signal wires clear of the supply pins"
