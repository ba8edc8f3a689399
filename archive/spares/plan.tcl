read_db $::env(DB_IN)

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc um {value} { return [expr {$value / $::micron}] }

# core and macros
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]

set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macros [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
if {[llength $macros] != 12} {
  utl::error SPR 1 "expected 12 srams, found [llength $macros]"
}

# halo: the gap that the rows keep from each macro
set halo 1e9
foreach row [$block getRows] {
  set box [$row getBBox]
  lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] x0 y0 x1 y1
  foreach macro $macros {
    lassign $macro mx0 my0 mx1 my1
    if {$y1 <= $my0 || $y0 >= $my1} continue
    if {$x0 >= $mx1} { set halo [expr {min($halo, $x0 - $mx1)}] }
    if {$x1 <= $mx0} { set halo [expr {min($halo, $mx0 - $x1)}] }
  }
}
utl::info SPR 2 [format "core %.3f %.3f %.3f %.3f, macro halo %.3f um" $core_left $core_bottom $core_right $core_top $halo]

# the two sram rows and the band between them
set south_top 0
set north_bottom 1e9
set macro_left 1e9
foreach macro $macros {
  lassign $macro mx0 my0 mx1 my1
  set macro_left [expr {min($macro_left, $mx0)}]
  if {$my0 - $core_bottom < $core_top - $my1} {
    set south_top [expr {max($south_top, $my1)}]
    set south_bottom $my0
  } else {
    set north_bottom [expr {min($north_bottom, $my0)}]
    set north_top $my1
  }
}
set west_right [expr {$macro_left - $halo}]
set band_bottom [expr {$south_top + $halo}]
set band_top [expr {$north_bottom - $halo}]

# channels: gaps inside an sram row wider than both halos
set channels {}
foreach side {south north} {
  set xs {}
  foreach macro $macros {
    lassign $macro mx0 my0 mx1 my1
    if {($side eq "south") == ($my1 <= $band_bottom)} { lappend xs [list $mx0 $mx1 $my0 $my1] }
  }
  set xs [lsort -real -index 0 $xs]
  for {set i 1} {$i < [llength $xs]} {incr i} {
    set gap_left [expr {[lindex $xs [expr {$i - 1}] 1] + $halo}]
    set gap_right [expr {[lindex $xs $i 0] - $halo}]
    if {$gap_right - $gap_left > 1.0} {
      lappend channels [list $side $gap_left $gap_right [lindex $xs $i 2] [lindex $xs $i 3]]
    }
  }
}
utl::info SPR 3 "[llength $channels] channels between sram columns"

# strap stacks: the lowest layer of vertical supply stripes, whose vias reach
# down to the rails; pairs closer than 1 um are taken as one
set stripes {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {[$layer getDirection] ne "VERTICAL"} continue
      if {[um [$box getDY]] < 0.5 * ($core_top - $core_bottom)} continue
      lappend stripes [list [$layer getRoutingLevel] [um [$box xMin]] [um [$box xMax]]]
    }
  }
}
set strap_level [lindex [lsort -integer -index 0 $stripes] 0 0]
set stacks {}
foreach stripe [lsort -real -index 1 $stripes] {
  lassign $stripe level x0 x1
  if {$level != $strap_level} continue
  if {[llength $stacks] && $x0 - [lindex $stacks end 1] < 1.0} {
    lset stacks end 1 [expr {max([lindex $stacks end 1], $x1)}]
  } else {
    lappend stacks [list $x0 $x1]
  }
}
if {[llength $stacks] < 2} {
  utl::error SPR 4 "found no vertical supply stripes"
}
utl::info SPR 5 "[llength $stacks] strap stacks on routing level $strap_level"

# a cluster stands midway between two strap stacks, clear of their vias
proc between_straps {x left right} {
  set best $x
  set best_distance 1e9
  for {set i 1} {$i < [llength $::stacks]} {incr i} {
    set middle [expr {([lindex $::stacks [expr {$i - 1}] 1] + [lindex $::stacks $i 0]) / 2.0}]
    if {$middle - 1.2 < $left || $middle + 1.2 > $right} continue
    if {abs($middle - $x) < $best_distance} {
      set best $middle
      set best_distance [expr {abs($middle - $x)}]
    }
  }
  return $best
}

set clusters {}
proc add_cluster {name kind area x y cells} {
  lappend ::clusters [list $name $kind $area $x $y $cells]
}

# uniform grid west of the srams
set west_columns 4
set west_rows 9
set pitch_x [expr {($west_right - $core_left) / $west_columns}]
set pitch_y [expr {($core_top - $core_bottom) / $west_rows}]
for {set column 0} {$column < $west_columns} {incr column} {
  for {set row 0} {$row < $west_rows} {incr row} {
    set x [expr {$core_left + ($column + 0.5) * $pitch_x}]
    set y [expr {$core_bottom + ($row + 0.5) * $pitch_y}]
    add_cluster west_${column}_$row grid west [between_straps $x $core_left $west_right] $y uniform
  }
}

# band between the sram rows: its outer rows just outside the halos
set band_columns 9
set band_rows 4
set edge_offset 1.08
set pitch_x [expr {($core_right - $west_right) / $band_columns}]
set first [expr {$band_bottom + $edge_offset}]
set last [expr {$band_top - $edge_offset}]
set pitch_y [expr {($last - $first) / ($band_rows - 1)}]
for {set column 0} {$column < $band_columns} {incr column} {
  for {set row 0} {$row < $band_rows} {incr row} {
    set x [expr {$west_right + ($column + 0.5) * $pitch_x}]
    set y [expr {$first + $row * $pitch_y}]
    set kind [expr {$row == 0 || $row == $band_rows - 1 ? "edge" : "grid"}]
    add_cluster band_${column}_$row $kind band [between_straps $x $west_right $core_right] $y uniform
  }
}

# two clusters on each channel's centre line
set counts {south 0 north 0}
foreach channel [lsort -real -index 1 $channels] {
  lassign $channel side left right bottom top
  set index [dict get $counts $side]
  dict incr counts $side
  set x [between_straps [expr {($left + $right) / 2.0}] $left $right]
  foreach i {0 1} {
    set y [expr {$bottom + (2 * $i + 1) * ($top - $bottom) / 4.0}]
    add_cluster channel_${side}_${index}_$i channel channel_${side}_$index $x $y uniform
  }
}

# mask clusters at the centres of each unit's registers
# a fixed start (registers in order of y) and plain k-means keep the
# plan the same for the same layout
proc register_places {prefix} {
  set places {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    if {![string match $prefix* [$inst getName]]} continue
    set box [$inst getBBox]
    lappend places [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  return $places
}

proc centres {places count} {
  set sorted [lsort -real -index 1 [lsort -real -index 0 $places]]
  set centres {}
  for {set k 0} {$k < $count} {incr k} {
    lappend centres [lindex $sorted [expr {int(($k + 0.5) * [llength $sorted] / $count)}]]
  }
  for {set round 0} {$round < 50} {incr round} {
    set sums {}
    foreach place $places {
      lassign $place x y
      set best 0
      set best_distance 1e18
      for {set k 0} {$k < $count} {incr k} {
        lassign [lindex $centres $k] cx cy
        set distance [expr {($x - $cx) ** 2 + ($y - $cy) ** 2}]
        if {$distance < $best_distance} { set best $k; set best_distance $distance }
      }
      dict lappend sums $best $place
    }
    set moved {}
    for {set k 0} {$k < $count} {incr k} {
      if {![dict exists $sums $k]} { lappend moved [lindex $centres $k]; continue }
      set sx 0.0; set sy 0.0
      foreach place [dict get $sums $k] { set sx [expr {$sx + [lindex $place 0]}]; set sy [expr {$sy + [lindex $place 1]}] }
      set n [llength [dict get $sums $k]]
      lappend moved [list [expr {$sx / $n}] [expr {$sy / $n}]]
    }
    if {$moved eq $centres} break
    set centres $moved
  }
  return $centres
}

set mask_units {register_file u_regfile. estimation_control u_estimator.u_control.}
set mask_counts [list register_file $::env(MASK_REGISTER_FILE) estimation_control $::env(MASK_ESTIMATION_CONTROL)]
dict for {area prefix} $mask_units {
  set mask_count [dict get $mask_counts $area]
  set places [register_places $prefix]
  if {[llength $places] < $mask_count} {
    utl::error SPR 6 "found [llength $places] registers under $prefix"
  }
  set k 0
  foreach centre [lsort -real -index 1 [centres $places $mask_count]] {
    lassign $centre x y
    add_cluster ${area}_$k mask $area [between_straps $x $core_left $core_right] $y mask
    incr k
  }
}

# aim: the largest register distance to the planned points
proc nearest {x y kinds area} {
  set best 1e9
  foreach cluster $::clusters {
    lassign $cluster name kind cluster_area cx cy
    if {$kind ni $kinds} continue
    if {$area ne "" && $cluster_area ne $area} continue
    set best [expr {min($best, abs($x - $cx) + abs($y - $cy))}]
  }
  return $best
}
set worst 0
foreach place [register_places ""] {
  set worst [expr {max($worst, [nearest {*}$place {grid edge channel} ""])}]
}
utl::info SPR 7 [format "planned: %d clusters, largest register distance %.1f um to a uniform cluster" [llength $clusters] $worst]
dict for {area prefix} $mask_units {
  set worst 0
  foreach place [register_places $prefix] {
    set worst [expr {max($worst, [nearest {*}$place mask $area])}]
  }
  utl::info SPR 8 [format "planned: largest %s register distance %.1f um to its mask clusters" $area $worst]
}

set channel [open $::env(PLAN_OUT) w]
puts $channel "cluster,kind,area,x_um,y_um,cells"
foreach cluster $clusters {
  lassign $cluster name kind area x y cells
  puts $channel [format "%s,%s,%s,%.3f,%.3f,%s" $name $kind $area $x $y $cells]
}
close $channel
