source [file dirname [info script]]/spare_used.tcl

proc stop {message} {
  puts "FAIL: $message"
  flush stdout
  exit 1
}

proc setting {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    stop "$variable is not set"
  }
  return $::env($variable)
}

set plan_file [setting SPARES_PLAN]
set layout [setting SPARES_DB]
set report_file [setting REPORT_OUT]
set bound [setting REACH_BOUND]
foreach path [list $plan_file $layout] {
  if {![file readable $path]} {
    stop "$path does not exist"
  }
}
if {![string is double -strict $bound] || $bound <= 0} {
  stop "REACH_BOUND must be a distance in um, not '$bound'"
}

set used {}
if {[used_list_given]} {
  set used [read_used $::env(USED_LIST)]
}

# cluster kinds
set channel [open $plan_file]
set header [gets $channel]
if {$header ne "cluster,kind,area,x_um,y_um,cells"} {
  stop "$plan_file: unexpected header '$header'"
}
set kinds {}
set number 1
while {[gets $channel line] >= 0} {
  incr number
  set fields [split $line ,]
  if {[llength $fields] != 6 || [lindex $fields 1] ni {grid edge channel mask}} {
    stop "$plan_file line $number: cannot read '$line'"
  }
  dict set kinds [lindex $fields 0] [lindex $fields 1]
}
close $channel
if {[dict size $kinds] == 0} {
  stop "$plan_file plans no cluster"
}

read_db $layout
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]
}

# sram rows and the gaps between their columns
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macros [list [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
    [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
}
if {[llength $macros] == 0} {
  stop "$layout has no sram"
}
set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $micron}]
set macro_left 1e9
set south_top -1e9
set north_bottom 1e9
set rows {south {} north {}}
foreach macro $macros {
  lassign $macro x0 y0 x1 y1
  set macro_left [expr {min($macro_left, $x0)}]
  if {$y1 < $core_middle} {
    set south_top [expr {max($south_top, $y1)}]
    dict lappend rows south $macro
  } else {
    set north_bottom [expr {min($north_bottom, $y0)}]
    dict lappend rows north $macro
  }
}
set channels {}
foreach side {south north} {
  set row [lsort -real -index 0 [dict get $rows $side]]
  set index 0
  for {set i 1} {$i < [llength $row]} {incr i} {
    lassign [lindex $row [expr {$i - 1}]] x0 y0 x1 y1
    set next [lindex $row $i 0]
    if {$next - $x1 > 1.0} {
      lappend channels [list channel_${side}_$index $x1 $next $y0 $y1]
      incr index
    }
  }
}

proc area_of {x y} {
  if {$x < $::macro_left} {
    return west
  }
  if {$y > $::south_top && $y < $::north_bottom} {
    return band
  }
  foreach channel $::channels {
    lassign $channel name x0 x1 y0 y1
    if {$x > $x0 && $x < $x1 && $y >= $y0 && $y <= $y1} {
      return $name
    }
  }
  return ""
}

# flip-flops by unit and by area, clock gates left out
set units {register_file u_regfile. estimation_control u_estimator.u_control.}
set registers {}
set outside {}
set spares {}
set found_spares {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[string match spare_* $name]} {
    if {![regexp {^spare_(.+)_(tielo|tiehi|[a-z]+[0-9]+)$} $name -> cluster]} {
      stop "spare $name does not follow the naming of spare cells"
    }
    if {![dict exists $kinds $cluster]} {
      stop "spare $name belongs to no cluster of $plan_file"
    }
    dict lappend spares $cluster [list [regsub {_ASAP7_75t_[A-Z]+$} [$master getName] ""] {*}[centre $inst] \
      [dict exists $used $name]]
    dict set found_spares $name 1
    continue
  }
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
  lassign [centre $inst] x y
  set area [area_of $x $y]
  if {$area eq ""} {
    lappend outside $name
    continue
  }
  dict lappend registers $area [list $x $y]
  dict for {unit prefix} $units {
    if {[string first $prefix $name] == 0} {
      dict lappend registers $unit [list $x $y]
    }
  }
}
if {[dict size $spares] == 0} {
  stop "$layout holds no spare cell"
}
dict for {name entry} $used {
  if {![dict exists $found_spares $name]} {
    stop "used cell $name is no spare in $layout"
  }
}
if {[llength $outside] > 0} {
  stop "[llength $outside] registers lie in no area, the first [lindex $outside 0]"
}
set areas [concat [dict keys $units] west band [lmap channel $channels {lindex $channel 0}]]
foreach area $areas {
  if {![dict exists $registers $area]} {
    stop "no register in $area"
  }
}

# cluster centres, the mean of their cells
set places {}
dict for {cluster cells} $spares {
  set sx 0.0
  set sy 0.0
  foreach cell $cells {
    set sx [expr {$sx + [lindex $cell 1]}]
    set sy [expr {$sy + [lindex $cell 2]}]
  }
  dict set places $cluster [list [expr {$sx / [llength $cells]}] [expr {$sy / [llength $cells]}]]
}

# what the clusters give: the decode first, then one and per bit; a cell
# that the fix used gives nothing
set masters {AND2x2 NAND2x1 INVx2 NAND3x1 NOR3x1 BUFx4}
proc tally {clusters} {
  set have [dict create {*}[concat {*}[lmap master $::masters {list $master 0}]]]
  foreach cluster $clusters {
    foreach cell [dict get $::spares $cluster] {
      set master [lindex $cell 0]
      if {[lindex $cell 3]} continue
      if {[dict exists $have $master]} {
        dict incr have $master
      }
    }
  }
  set inverters [dict get $have INVx2]
  if {[dict get $have NAND3x1] > 0} {
    set decode NAND3x1
  } elseif {[dict get $have NOR3x1] > 0 && $inverters > 0} {
    set decode NOR3x1+INVx2
    incr inverters -1
  } else {
    set decode none
  }
  set ands 0
  if {$decode ne "none"} {
    set ands [expr {[dict get $have AND2x2] + min([dict get $have NAND2x1], $inverters)}]
  }
  list $have $decode $ands
}

proc near {x y} {
  set found {}
  dict for {cluster place} $::places {
    lassign $place cx cy
    if {abs($x - $cx) + abs($y - $cy) <= $::bound} {
      lappend found $cluster
    }
  }
  return $found
}

# spares in reach of each area, and of its worst-served flip-flop
set lines {}
foreach area $areas {
  set reach {}
  set least 1e9
  foreach register [dict get $registers $area] {
    set found [near {*}$register]
    foreach cluster $found {
      dict set reach $cluster 1
    }
    set least [expr {min($least, [lindex [tally $found] 2])}]
  }
  set mask_clusters 0
  set uniform_clusters 0
  foreach cluster [dict keys $reach] {
    if {[dict get $kinds $cluster] eq "mask"} {
      incr mask_clusters
    } else {
      incr uniform_clusters
    }
  }
  lassign [tally [dict keys $reach]] have decode ands
  set count [llength [dict get $registers $area]]
  set bits [expr {min($ands, $count)}]
  set least [expr {min($least, $count)}]
  lappend lines [format "%-20s %10d %5d %7d %6d %7d %5d %7d %6d %5d  %-12s %4d %5d" $area $count $mask_clusters $uniform_clusters \
    {*}[lmap master $masters {dict get $have $master}] $decode $bits $least]
}

set channel [open $report_file w]
puts $channel "Bits that a metal-only per-bit mask or clear can reach, from the spares of $layout"
puts $channel ""
puts $channel [format "A cluster is in reach of an area when its centre (the mean of its cell centres) lies within %.2f um," $bound]
puts $channel "Manhattan, of at least one flip-flop of the area. Every spare of every cluster in reach counts, mask"
puts $channel "and uniform alike. The decode of the clear is taken first: one NAND3x1, which gives the active-low"
puts $channel "clear from three decoded terms, or else a NOR3x1 and an INVx2. Each bit then takes one two-input AND,"
puts $channel "an AND2x2 or a NAND2x1 followed by an INVx2, whose second input is the clear or the mask. The bits are"
puts $channel "the number of such ANDs, at most the flip-flops of the area, and none when no decode can be made."
puts $channel "Areas that lie close share spares, so their figures do not add. The column least gives the same count"
puts $channel "from the clusters in reach of one flip-flop alone, for the flip-flop of the area that has the fewest."
puts $channel ""
puts $channel "Units by name: register_file u_regfile.*, estimation_control u_estimator.u_control.*. Uniform areas"
puts $channel "by place: west of the srams, the band between the sram rows, and the channels between sram columns."
puts $channel "Clock gates are left out."
if {[dict size $used] > 0} {
  puts $channel "The [dict size $used] spares that the fix used, listed in $::env(USED_LIST), are left out of the counts."
}
puts $channel ""
puts $channel [format "%-20s %10s %5s %7s %6s %7s %5s %7s %6s %5s  %-12s %4s %5s" area flip-flops mask uniform \
  {*}$masters decode bits least]
puts $channel [join $lines \n]
puts $channel ""
puts $channel "PASS: [llength $areas] areas, [dict size $spares] clusters in the layout"
close $channel

puts [format "%-20s %10s %5s %7s %6s %7s %5s %7s %6s %5s  %-12s %4s %5s" area flip-flops mask uniform {*}$masters decode bits least]
foreach line $lines {
  puts $line
}
puts "report $report_file"
puts "PASS: [llength $areas] areas, [dict size $spares] clusters in the layout"
