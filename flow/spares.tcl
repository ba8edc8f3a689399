# the flow sources its hooks inside a procedure, so the names that the
# procedures below read are made global first
global block micron clusters taken site_width row_list
set block [ord::get_db_block]
set db [ord::get_db]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc um {value} { return [expr {$value / $::micron}] }

# cluster sets: function, master, count. The flop is the kit's scan flop,
# which the flow bars only to keep synthesis from mapping scan flops before
# the swap, so it alone is let past the bar.
set flavor _ASAP7_75t_L
set sets {
  uniform {tielo {TIELOx1 1} tiehi {TIEHIx1 1} inv {INVx2 2} buf {BUFx4 1} nand2 {NAND2x1 2} nor2 {NOR2x1 2}
           and2 {AND2x2 1} or2 {OR2x2 1} nand3 {NAND3x1 1} nor3 {NOR3x1 1} aoi22 {AOI22x1 1} oai22 {OAI22x1 1}
           xor2 {XOR2x1 1} flop {SDFHx1 1}}
  mask    {tielo {TIELOx1 1} and2 {AND2x2 8} nand2 {NAND2x1 4} inv {INVx2 4} flop {SDFHx1 2}}
}
set flop_master SDFHx1$flavor

# masters in the kit and clear of the flow's bar
set masters {}
dict for {cells content} $sets {
  dict for {function entry} $content {
    set name [lindex $entry 0]$flavor
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      utl::error FLW 981 "spare master $name is not in the kit's libraries"
    }
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name] && $name ne $flop_master} {
        utl::error FLW 982 "spare master $name is barred by the flow ($pattern)"
      }
    }
    dict set masters $function $master
  }
}

# core, srams and the gap that the rows keep from them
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
  utl::error FLW 983 "expected 12 srams, found [llength $macros]"
}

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

# the two sram rows, the band between them and the channels inside each row
set south_top 0
set north_bottom 1e9
set macro_left 1e9
set row_macros {south {} north {}}
foreach macro $macros {
  lassign $macro mx0 my0 mx1 my1
  set macro_left [expr {min($macro_left, $mx0)}]
  if {$my0 - $core_bottom < $core_top - $my1} {
    set south_top [expr {max($south_top, $my1)}]
    dict lappend row_macros south $macro
  } else {
    set north_bottom [expr {min($north_bottom, $my0)}]
    dict lappend row_macros north $macro
  }
}
set west_right [expr {$macro_left - $halo}]
set band_bottom [expr {$south_top + $halo}]
set band_top [expr {$north_bottom - $halo}]

set channels {}
foreach side {south north} {
  set row [lsort -real -index 0 [dict get $row_macros $side]]
  for {set i 1} {$i < [llength $row]} {incr i} {
    set left [expr {[lindex $row [expr {$i - 1}] 2] + $halo}]
    set right [expr {[lindex $row $i 0] - $halo}]
    if {$right - $left > 1.0} {
      lappend channels [list $side $left $right [lindex $row $i 1] [lindex $row $i 3]]
    }
  }
}
utl::info FLW 984 [format "spare plan: halo %.2f um, west of x %.2f, band %.2f to %.2f, %d channels" \
  $halo $west_right $band_bottom $band_top [llength $channels]]

set clusters {}
proc add_cluster {name kind area x y cells} {
  lappend ::clusters [list $name $kind $area $x $y $cells]
}

# grid counts that bring the pitch nearest 17.5 um
proc grid_count {span} {
  set count [expr {max(1, round($span / 17.5))}]
  set pitch [expr {$span / $count}]
  if {$pitch < 15.0 || $pitch > 20.0} {
    utl::error FLW 985 [format "a span of %.2f um gives a spare pitch of %.2f um" $span $pitch]
  }
  return $count
}

# uniform grid west of the srams, over the full height
set columns [grid_count [expr {$west_right - $core_left}]]
set rows [grid_count [expr {$core_top - $core_bottom}]]
set pitch_x [expr {($west_right - $core_left) / $columns}]
set pitch_y [expr {($core_top - $core_bottom) / $rows}]
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    add_cluster west_${column}_$row grid west [expr {$core_left + ($column + 0.5) * $pitch_x}] \
      [expr {$core_bottom + ($row + 0.5) * $pitch_y}] uniform
  }
}
utl::info FLW 986 [format "west grid: %d x %d clusters at %.2f x %.2f um" $columns $rows $pitch_x $pitch_y]

# band between the sram rows, its outer rows just outside the halos
set edge_offset 1.08
set first [expr {$band_bottom + $edge_offset}]
set last [expr {$band_top - $edge_offset}]
set columns [grid_count [expr {$core_right - $west_right}]]
set rows [expr {[grid_count [expr {$last - $first}]] + 1}]
set pitch_x [expr {($core_right - $west_right) / $columns}]
set pitch_y [expr {($last - $first) / ($rows - 1)}]
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set kind [expr {$row == 0 || $row == $rows - 1 ? "edge" : "grid"}]
    add_cluster band_${column}_$row $kind band [expr {$west_right + ($column + 0.5) * $pitch_x}] \
      [expr {$first + $row * $pitch_y}] uniform
  }
}
utl::info FLW 987 [format "band grid: %d x %d clusters at %.2f x %.2f um" $columns $rows $pitch_x $pitch_y]

# two clusters on each channel's centre line
set counts {south 0 north 0}
foreach channel [lsort -real -index 1 $channels] {
  lassign $channel side left right bottom top
  set index [dict get $counts $side]
  dict incr counts $side
  foreach i {0 1} {
    add_cluster channel_${side}_${index}_$i channel channel_${side}_$index [expr {($left + $right) / 2.0}] \
      [expr {$bottom + (2 * $i + 1) * ($top - $bottom) / 4.0}] uniform
  }
}

# registers of a unit at their global places, clock gates left out
proc register_places {prefix} {
  set places {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
    if {![string match $prefix* [$inst getName]]} continue
    set box [$inst getBBox]
    lappend places [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  return $places
}

# the fewest points, taken greedily, that bring every place within the aim.
# Each round takes the place that reaches the most places still uncovered,
# the first in a fixed order on a tie, so the same placement gives the same
# points. A mean-distance clustering needed twice the clusters here, since a
# few registers of each unit lie far from the rest.
proc cover {places aim} {
  set order [lsort -real -index 1 [lsort -real -index 0 $places]]
  set left $order
  set points {}
  while {[llength $left] > 0} {
    set best {}
    set best_count 0
    foreach candidate $order {
      lassign $candidate cx cy
      set count 0
      foreach place $left {
        lassign $place x y
        if {abs($x - $cx) + abs($y - $cy) <= $aim} {
          incr count
        }
      }
      if {$count > $best_count} {
        set best $candidate
        set best_count $count
      }
    }
    lappend points $best
    lassign $best cx cy
    set rest {}
    foreach place $left {
      lassign $place x y
      if {abs($x - $cx) + abs($y - $cy) > $aim} {
        lappend rest $place
      }
    }
    set left $rest
  }
  return $points
}

# each point moved to the centre of the places nearest to it, which is the
# point of least largest distance in the rotated axes x + y and x - y
proc centre_groups {places points} {
  set groups {}
  foreach place $places {
    dict lappend groups [nearest_centre $place $points] $place
  }
  set centred {}
  for {set k 0} {$k < [llength $points]} {incr k} {
    set u {}
    set v {}
    foreach place [dict get $groups $k] {
      lassign $place x y
      lappend u [expr {$x + $y}]
      lappend v [expr {$x - $y}]
    }
    set uc [expr {([tcl::mathfunc::min {*}$u] + [tcl::mathfunc::max {*}$u]) / 2.0}]
    set vc [expr {([tcl::mathfunc::min {*}$v] + [tcl::mathfunc::max {*}$v]) / 2.0}]
    lappend centred [list [expr {($uc + $vc) / 2.0}] [expr {($uc - $vc) / 2.0}]]
  }
  return $centred
}

proc nearest_centre {place centres} {
  lassign $place x y
  set best 0
  set best_distance 1e18
  set k 0
  foreach centre $centres {
    lassign $centre cx cy
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$distance < $best_distance} {
      set best $k
      set best_distance $distance
    }
    incr k
  }
  return $best
}

proc farthest {places centres} {
  set worst 0.0
  foreach place $places {
    lassign $place x y
    lassign [lindex $centres [nearest_centre $place $centres]] cx cy
    set worst [expr {max($worst, abs($x - $cx) + abs($y - $cy))}]
  }
  return $worst
}

# mask clusters: the fewest that bring every register of the unit within
# 14 um of a cluster point at global placement. The other 6 um of the 20 um
# bound are left for legalization, of the registers and of the clusters.
set mask_aim 14.0
set mask_units {register_file u_regfile. estimation_control u_estimator.u_control.}
dict for {area prefix} $mask_units {
  set places [register_places $prefix]
  if {[llength $places] == 0} {
    utl::error FLW 988 "no register under $prefix"
  }
  set points [centre_groups $places [cover $places $mask_aim]]
  set count [llength $points]
  set worst [farthest $places $points]
  if {$worst > $mask_aim} {
    utl::error FLW 989 [format "%d mask clusters leave a %s register %.2f um from its point" $count $area $worst]
  }
  set k 0
  foreach point [lsort -real -index 1 [lsort -real -index 0 $points]] {
    add_cluster ${area}_$k mask $area {*}$point mask
    incr k
  }
  utl::info FLW 990 [format "%s: %d registers, %d mask clusters, farthest register %.2f um from its point" \
    $area [llength $places] $count $worst]
}

# free sites: the rows, less the fixed cells (taps) and the spares placed so far
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_list {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  lappend row_list [list $row $x $y [expr {$x + [$row getSiteCount] * $site_width}] [$row getOrient]]
}
set taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# nearest start in a row for a cell of a given width, or {} where none is free
proc row_start {row width target limit} {
  lassign $row handle left y right
  set low [expr {max($left, $target - $limit)}]
  set high [expr {min($right, $target + $width + $limit)}]
  if {$high - $low < $width} {
    return {}
  }
  set busy {}
  if {[dict exists $::taken $y]} {
    foreach span [dict get $::taken $y] {
      lassign $span a b
      if {$b > $low && $a < $high} {
        lappend busy $span
      }
    }
  }
  lappend busy [list $high $high]
  set best {}
  set cursor $low
  foreach span [lsort -integer -index 0 $busy] {
    lassign $span a b
    if {$a - $cursor >= $width} {
      set start [expr {min(max($target, $cursor), $a - $width)}]
      set start [expr {$left + (($start - $left) / $::site_width) * $::site_width}]
      if {$start < $cursor} {
        incr start $::site_width
      }
      if {$start + $width <= $a && ($best eq "" || abs($start - $target) < abs($best - $target))} {
        set best $start
      }
    }
    set cursor [expr {max($cursor, $b)}]
  }
  return $best
}

# each cell takes the free sites nearest its cluster's point, in Manhattan
# distance of its lower left corner from the point less half its size
proc place_near {inst x y} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set target_x [expr {round($x * $::micron) - $width / 2}]
  set target_y [expr {round($y * $::micron) - [$master getHeight] / 2}]
  set best {}
  set best_cost inf
  foreach row [lsort -integer -index 0 [lmap row $::row_list {list [expr {abs([lindex $row 2] - $target_y)}] {*}$row}]] {
    set row_cost [lindex $row 0]
    if {$row_cost >= $best_cost} break
    set row [lrange $row 1 end]
    set limit [expr {int(min(30 * $::micron, $best_cost - $row_cost))}]
    set start [row_start $row $width $target_x $limit]
    if {$start eq ""} continue
    set cost [expr {$row_cost + abs($start - $target_x)}]
    if {$cost < $best_cost} {
      set best [list $start [lindex $row 2] [lindex $row 4]]
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    utl::error FLW 991 "no free sites within 30 um of ([format %.2f $x], [format %.2f $y]) for [$inst getName]"
  }
  lassign $best left bottom orient
  $inst setOrient $orient
  $inst setLocation $left $bottom
  dict lappend ::taken $bottom [list $left [expr {$left + $width}]]
  return [expr {$best_cost / $::micron}]
}

# cells, tie nets and places. Every logic input is on the cluster's tie-low
# net and every logic output stays open. A flop takes its data from the
# tie-low net, its clock from the core_clk port's net, which the tree
# builder then takes over, and scan_en. Its output gets a net of its own
# here, since the database refuses a new connection on a cell kept from
# change, and the stitcher joins that net and the scan input into a chain.
set clock [[$block findBTerm core_clk] getNet]
set scan_enable [$block findNet scan_en]
if {$clock eq "NULL" || $scan_enable eq "NULL"} {
  utl::error FLW 992 "no core_clk or scan_en net for the spare flops"
}
set record [open $::env(RESULTS_DIR)/3_spares.csv w]
puts $record "instance,master,function,cluster,kind,area,x,y,orient"
set plan [open $::env(RESULTS_DIR)/3_spare_plan.csv w]
puts $plan "cluster,kind,area,x_um,y_um,cells"
set spares {}
set ties {}
set farthest 0.0
foreach cluster $clusters {
  lassign $cluster name kind area x y cells
  puts $plan [format "%s,%s,%s,%.3f,%.3f,%s" $name $kind $area $x $y $cells]

  set tie [odb::dbNet_create $block spare_${name}_tie_lo]
  lappend ties $tie
  dict for {function entry} [dict get $sets $cells] {
    set count [lindex $entry 1]
    for {set index 0} {$index < $count} {incr index} {
      set instance_name [expr {[string match tie* $function] ? "spare_${name}_$function" : "spare_${name}_$function$index"}]
      set inst [odb::dbInst_create $block [dict get $masters $function] $instance_name]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        set pin [$mterm getName]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {$function eq "flop"} {
          switch $pin {
            D { $iterm connect $tie }
            CLK { $iterm connect $clock }
            SE { $iterm connect $scan_enable }
            QN { $iterm connect [odb::dbNet_create $block ${instance_name}_scan_q] }
          }
        } elseif {$function eq "tielo" || [$mterm getIoType] eq "INPUT"} {
          $iterm connect $tie
        }
      }
      set farthest [expr {max($farthest, [place_near $inst $x $y])}]
      $inst setPlacementStatus LOCKED
      lappend spares $inst
      lassign [$inst getLocation] left bottom
      puts $record [format "%s,%s,%s,%s,%s,%s,%d,%d,%s" $instance_name [[$inst getMaster] getName] $function \
        $name $kind $area $left $bottom [$inst getOrient]]
    }
  }
}
close $record
close $plan

# kept from every repair, resize and removal. The flops are let go for the
# tree builder alone, which must move their clock pins onto its leaves.
foreach inst $spares {
  $inst setDoNotTouch 1
}
foreach tie $ties {
  $tie setDoNotTouch 1
}
global_connect

set spare_area 0.0
foreach inst $spares {
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / $micron / $micron}]
}
utl::info FLW 993 [format "spares: %d clusters, %d cells (%d flops), %.2f um2, farthest cell %.2f um from its point" \
  [llength $clusters] [llength $spares] [llength [lsearch -all [lmap inst $spares {[$inst getMaster] getName}] $flop_master]] \
  $spare_area $farthest]
