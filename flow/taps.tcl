set tap_master $::env(TAP_CELL_NAME)
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# the tap command leaves the short rows of the sram channels without taps, so
# every row gets one wherever a site lies farther than the tap distance from a tap
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set reach [expr {round($::env(TAP_DISTANCE) * $micron / 2.0)}]
set master [[ord::get_db] findMaster $tap_master]
set tap_width [$master getWidth]

set taps_by_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tap_master} continue
  lassign [$inst getLocation] x y
  dict lappend taps_by_row $y [expr {$x + $tap_width / 2}]
}

set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set left [$box xMin]
  set right [$box xMax]
  set y [$box yMin]
  set site [[$row getSite] getWidth]
  set centers {}
  foreach center [expr {[dict exists $taps_by_row $y] ? [dict get $taps_by_row $y] : {}}] {
    if {$center >= $left && $center <= $right} { lappend centers $center }
  }
  set centers [lsort -integer $centers]

  # the uncovered stretches between the row ends and the taps
  set gaps {}
  if {![llength $centers]} {
    lappend gaps [list $left $right]
  } else {
    if {[lindex $centers 0] - $left > $reach} { lappend gaps [list $left [lindex $centers 0]] }
    foreach center [lrange $centers 0 end-1] next [lrange $centers 1 end] {
      if {$next - $center > 2 * $reach} { lappend gaps [list $center $next] }
    }
    if {$right - [lindex $centers end] > $reach} { lappend gaps [list [lindex $centers end] $right] }
  }

  foreach gap $gaps {
    lassign $gap start end
    set middle [expr {($start + $end) / 2 - $tap_width / 2}]
    set x [expr {$left + (($middle - $left) / $site) * $site}]
    set inst [odb::dbInst_create $block $master "TAP_CHANNEL_$added"]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    incr added
  }
}
utl::info FLW 903 "placed $added taps in rows the tap command left short"
