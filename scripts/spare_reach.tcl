source [file dirname [info script]]/spare_read.tcl

set layout [setting SPARES_DEF]
set plan_file [setting SPARES_PLAN]
set report_file [setting REPORT_OUT]
set bound [setting MASK_BOUND]
set lefs [setting SPARES_LEFS]
if {![string is double -strict $bound] || $bound <= 0} {
  stop "MASK_BOUND must be a distance in um, not '$bound'"
}

set plan {}
foreach row [read_csv $plan_file cluster,kind,area,x_um,y_um,cells] {
  lassign $row name kind area
  dict set plan $name [list $kind $area]
}

set block [read_layout $layout $lefs]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]
}

# cluster centres, the mean of their cell centres, and the registers that
# the spares serve: every flop but the spare flops, clock gates left out
set sums {}
set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[string match spare_* $name]} {
    if {![regexp {^spare_(.+)_(tielo|tiehi|[a-z]+[0-9]+[0-9]*)$} $name -> cluster] || ![dict exists $plan $cluster]} {
      stop "spare $name belongs to no cluster of $plan_file"
    }
    lassign [centre $inst] x y
    lassign [expr {[dict exists $sums $cluster] ? [dict get $sums $cluster] : {0.0 0.0 0}}] sx sy count
    dict set sums $cluster [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$count + 1}]]
    continue
  }
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
  lappend registers [list $name {*}[centre $inst]]
}
if {[llength $registers] == 0} {
  stop "$layout has no register"
}
set places {}
dict for {cluster sum} $sums {
  lassign $sum sx sy count
  dict set places $cluster [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

# the farthest register from its nearest cluster of a group, Manhattan, centre to centre
proc farthest {registers clusters} {
  set worst [list - - -1.0]
  set over 0
  foreach register $registers {
    lassign $register name x y
    set best -
    set best_distance inf
    foreach cluster $clusters {
      lassign [dict get $::places $cluster] cx cy
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$distance < $best_distance} {
        set best $cluster
        set best_distance $distance
      }
    }
    if {$best_distance > $::bound} {
      incr over
    }
    if {$best_distance > [lindex $worst 2]} {
      set worst [list $name $best $best_distance]
    }
  }
  lappend worst $over
}

set lines {}
set failed 0
set uniform [lmap cluster [dict keys $places] {
  expr {[lindex [dict get $plan $cluster] 0] in {grid edge channel} ? $cluster : [continue]}
}]
if {[llength $uniform] == 0} {
  puts "FAIL: no uniform cluster in $layout"
  set failed 1
} else {
  lassign [farthest $registers $uniform] register cluster distance over
  lappend lines [format "%-20s %9d %8d %8.2f %6d  %s to %s" uniform [llength $registers] [llength $uniform] $distance $over $register $cluster]
}

# each unit's registers to its own mask clusters, held to the bound
foreach {area prefix} {register_file u_regfile. estimation_control u_estimator.u_control.} {
  set own [lmap cluster [dict keys $places] {
    expr {[dict get $plan $cluster] eq [list mask $area] ? $cluster : [continue]}
  }]
  set unit [lsearch -all -inline -glob -index 0 $registers $prefix*]
  if {[llength $unit] == 0 || [llength $own] == 0} {
    puts "FAIL: $area has [llength $unit] registers under $prefix and [llength $own] mask clusters in $layout"
    set failed 1
    continue
  }
  lassign [farthest $unit $own] register cluster distance over
  lappend lines [format "%-20s %9d %8d %8.2f %6d  %s to %s" $area [llength $unit] [llength $own] $distance $over $register $cluster]
  if {$distance > $bound} {
    puts [format "FAIL: %s register %s is %.2f um from its nearest mask cluster %s, over %.2f um" $area $register $distance $cluster $bound]
    set failed 1
  }
}

set header [format "%-20s %9s %8s %8s %6s  %s" clusters registers clusters largest over "farthest register to its cluster"]
set channel [open $report_file w]
puts $channel "Manhattan distance in um from each register to the nearest spare cluster of a group in $layout,"
puts $channel [format "register centre to cluster centre (the mean of its cell centres), and the registers over %.2f um." $bound]
puts $channel "Spare flops and clock gates are left out of the registers. The mask groups count only their unit's registers."
puts $channel ""
puts $channel $header
puts $channel [join $lines \n]
puts $channel ""
puts $channel [expr {$failed ? "FAIL" : "PASS"}]
close $channel

puts $header
puts [join $lines \n]
puts "report $report_file"
if {$failed} {
  puts "FAIL: spare reach of $layout"
  exit 1
}
puts [format "PASS: every register of the register file and the estimation control within %.2f um of a mask cluster" $bound]
