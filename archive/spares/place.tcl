read_db $::env(DB_IN)

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# cell sets of the clusters
set flavor _ASAP7_75t_L
set sets {
  uniform {inv INVx2 inv INVx2 buf BUFx4 nand2 NAND2x1 nand2 NAND2x1 nor2 NOR2x1 nor2 NOR2x1
           and2 AND2x2 or2 OR2x2 nand3 NAND3x1 nor3 NOR3x1 aoi22 AOI22x1 oai22 OAI22x1 xor2 XOR2x1
           tielo TIELOx1 tiehi TIEHIx1}
  mask    {and2 AND2x2 and2 AND2x2 and2 AND2x2 and2 AND2x2 and2 AND2x2 and2 AND2x2 and2 AND2x2 and2 AND2x2
           nand2 NAND2x1 nand2 NAND2x1 nand2 NAND2x1 nand2 NAND2x1 inv INVx2 inv INVx2 inv INVx2 inv INVx2
           tielo TIELOx1}
}

# every master must be in the kit and clear of the flow's barred list
set masters {}
dict for {set cells} $sets {
  foreach {function cell} $cells {
    set name $cell$flavor
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      utl::error SPR 11 "$name is not in the kit's libraries"
    }
    foreach pattern $::env(BARRED_CELLS) {
      if {[string match $pattern $name]} {
        utl::error SPR 12 "$name is barred by the flow ($pattern)"
      }
    }
    dict set masters $cell $master
  }
}

# start cells keep their places
set start_status {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master] || [string match DECAP* $master]} continue
  dict set start_status $inst [$inst getPlacementStatus]
}
utl::info SPR 13 "[dict size $start_status] start cells"

# the plan
set channel [open $::env(PLAN_IN)]
gets $channel header
if {$header ne "cluster,kind,area,x_um,y_um,cells"} {
  utl::error SPR 14 "unexpected plan header: $header"
}
set clusters {}
while {[gets $channel line] >= 0} {
  if {[llength [split $line ,]] != 6} {
    utl::error SPR 15 "unreadable plan line: $line"
  }
  lappend clusters [split $line ,]
}
close $channel

remove_fillers

# clusters: cells in rows of at most 2.2 um around the grid point, the tie
# cells first, each input on the cluster's tie-low net
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_width [expr {round(2.2 * $micron)}]
set added 0
foreach cluster $clusters {
  lassign $cluster name kind area x y cells
  set cell_list [dict get $sets $cells]
  set ordered [concat [lrange $cell_list end-1 end] [lrange $cell_list 0 end-2]]
  if {$cells eq "uniform"} {
    set ordered [concat [lrange $cell_list end-3 end] [lrange $cell_list 0 end-4]]
  }

  set tie [odb::dbNet_create $block spare_${name}_tie_lo]
  set instances {}
  set counts {}
  foreach {function cell} $ordered {
    if {[string match tie* $function]} {
      set instance_name spare_${name}_$function
    } else {
      set index [expr {[dict exists $counts $function] ? [dict get $counts $function] : 0}]
      dict set counts $function [expr {$index + 1}]
      set instance_name spare_${name}_$function$index
    }
    set inst [odb::dbInst_create $block [dict get $masters $cell] $instance_name]
    lappend instances $inst
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {$function eq "tielo" && [$mterm getIoType] eq "OUTPUT"} { $iterm connect $tie }
      if {[$mterm getIoType] eq "INPUT"} { $iterm connect $tie }
    }
  }

  # first fit in rows, centred on the point
  set rows {{}}
  set width 0
  foreach inst $instances {
    set cell_width [[$inst getMaster] getWidth]
    if {$width + $cell_width > $row_width && $width > 0} {
      lappend rows {}
      set width 0
    }
    lset rows end [concat [lindex $rows end] $inst]
    incr width $cell_width
  }
  set top [expr {round($y * $micron) + [llength $rows] * $row_height / 2}]
  foreach row $rows {
    set top [expr {$top - $row_height}]
    set width 0
    foreach inst $row { incr width [[$inst getMaster] getWidth] }
    set left [expr {round($x * $micron) - $width / 2}]
    foreach inst $row {
      $inst setLocation $left $top
      $inst setPlacementStatus PLACED
      incr left [[$inst getMaster] getWidth]
    }
  }
  incr added [llength $instances]
}
utl::info SPR 16 "[llength $clusters] clusters, $added spare and tie cells"

# legalization with every start cell locked
dict for {inst status} $start_status { $inst setPlacementStatus LOCKED }
detailed_placement

# the routed wires of the release stay as they are, so a spare can short a
# wire with its own m1 or m2 shapes, or have a pin with no access under
# another net's m2 wire or via. Such cells move by rows or sites and are
# legalized again, the other cells locked, until every spare keeps its
# spacing and every pin has an m2 track over its m1 shape with room for a via.
set tech [$block getTech]
set tracks [[$block findTrackGrid [$tech findLayer M2]] getGridY]
set bin 1000
set index [dict create]
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} continue
      set layer V[[$via getBottomLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {$layer ni {M1 M2 VM1 VM2}} continue
    set rect [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    for {set bx [expr {[$shape xMin] / $bin}]} {$bx <= [$shape xMax] / $bin} {incr bx} {
      for {set by [expr {[$shape yMin] / $bin}]} {$by <= [$shape yMax] / $bin} {incr by} {
        dict lappend index $bx,$by $rect
      }
    }
  }
}

proc blocked {x y} {
  global index bin
  set room {M1 {36 36} VM1 {54 54} M2 {54 27} VM2 {54 27}}
  for {set bx [expr {($x - 100) / $bin}]} {$bx <= ($x + 100) / $bin} {incr bx} {
    for {set by [expr {($y - 100) / $bin}]} {$by <= ($y + 100) / $bin} {incr by} {
      if {![dict exists $index $bx,$by]} continue
      foreach rect [dict get $index $bx,$by] {
        lassign $rect layer x0 y0 x1 y1
        lassign [dict get $room $layer] dx dy
        if {$x0 < $x + $dx && $x1 > $x - $dx && $y0 < $y + $dy && $y1 > $y - $dy} { return 1 }
      }
    }
  }
  return 0
}

proc overlaps {layers x0 y0 x1 y1 margin} {
  global index bin
  for {set bx [expr {($x0 - $margin) / $bin}]} {$bx <= ($x1 + $margin) / $bin} {incr bx} {
    for {set by [expr {($y0 - $margin) / $bin}]} {$by <= ($y1 + $margin) / $bin} {incr by} {
      if {![dict exists $index $bx,$by]} continue
      foreach rect [dict get $index $bx,$by] {
        lassign $rect layer rx0 ry0 rx1 ry1
        if {$layer ni $layers} continue
        if {$rx0 < $x1 + $margin && $rx1 > $x0 - $margin && $ry0 < $y1 + $margin && $ry1 > $y0 - $margin} { return 1 }
      }
    }
  }
  return 0
}

# a cell's own m1, m2 and v1 shapes, pins and obstructions, must keep their
# spacing to the routed wires
proc clear {inst} {
  set near {M1 {M1 VM1} M2 {M2 VM1 VM2} V1 {VM1}}
  set margin {M1 18 M2 54 V1 36}
  set shapes {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  set transform [$inst getTransform]
  foreach box [[$inst getMaster] getObstructions] {
    set rect [$box getBox]
    $transform apply $rect
    lappend shapes [list [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    if {![dict exists $near $layer]} continue
    if {[overlaps [dict get $near $layer] $x0 $y0 $x1 $y1 [dict get $margin $layer]]} { return 0 }
  }
  return 1
}

proc reachable {inst} {
  if {![clear $inst]} { return 0 }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
    set open 0
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[$layer getName] ne "M1"} continue
      set x [expr {([$rect xMin] + [$rect xMax]) / 2}]
      foreach y $::tracks {
        if {$y >= [$rect yMin] && $y <= [$rect yMax] && ![blocked $x $y]} { set open 1; break }
      }
      if {$open} break
    }
    if {!$open} { return 0 }
  }
  return 1
}

set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { lappend spares $inst }
}
# offsets from each cell's first legal place, nearest first
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set steps {}
foreach dx {0 6 -6 12 -12 18 -18 24 -24 30 -30} {
  foreach dy {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
    if {$dx == 0 && $dy == 0} continue
    lappend steps [list [expr {abs($dx) * $site_width + abs($dy) * $row_height}] $dx $dy]
  }
}
set steps [lsort -integer -index 0 $steps]
set home {}
foreach inst $spares { dict set home $inst [$inst getLocation] }
foreach step $steps {
  lassign $step distance dx dy
  set shut {}
  foreach inst $spares {
    if {![reachable $inst]} { lappend shut $inst }
  }
  if {[llength $shut] == 0} break
  foreach inst $spares { $inst setPlacementStatus LOCKED }
  foreach inst $shut {
    lassign [dict get $home $inst] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $dx * $site_width}] [expr {$y + $dy * $row_height}]
  }
  utl::info SPR 19 "[llength $shut] spares too close to routed wires, tried $dx sites and $dy rows from their first place"
  detailed_placement
}
dict for {inst status} $start_status { $inst setPlacementStatus $status }
foreach inst $spares { $inst setPlacementStatus PLACED }
set shut {}
foreach inst $spares {
  if {![reachable $inst]} { lappend shut [$inst getName] }
}
if {[llength $shut]} {
  utl::error SPR 20 "spares still too close to routed wires: $shut"
}

# distance of each cell from its cluster's point
set points {}
foreach cluster $clusters {
  dict set points [lindex $cluster 0] [list [expr {[lindex $cluster 3] * $micron}] [expr {[lindex $cluster 4] * $micron}]]
}
set largest 0
foreach inst $spares {
  regexp {^spare_(.*)_[a-z]+[0-9]*$} [$inst getName] -> cluster_name
  lassign [dict get $points $cluster_name] px py
  set box [$inst getBBox]
  set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $px) + abs(([$box yMin] + [$box yMax]) / 2.0 - $py)) / $micron}]
  if {$distance > $largest} { set largest $distance; set largest_name [$inst getName] }
}
utl::info SPR 17 [format "largest distance of a spare from its cluster's point %.2f um (%s)" $largest $largest_name]
if {$largest > $::env(MOVE_LIMIT)} {
  utl::error SPR 18 "a spare lies more than $::env(MOVE_LIMIT) um from its cluster's point"
}

# fill again, in the rows of either flavor
set fillers {}
foreach flavor {L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { lappend fillers ${cell}_ASAP7_75t_$flavor }
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)
