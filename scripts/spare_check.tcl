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

# every problem is printed before the check ends, so one run shows them all
set problems 0
proc problem {message} {
  puts "FAIL: $message"
  incr ::problems
}

set plan_file [setting SPARES_PLAN]
set layout [setting SPARES_DB]
set report_file [setting REPORT_OUT]
set bound [setting UNIFORM_BOUND]
foreach path [list $plan_file $layout] {
  if {![file readable $path]} {
    stop "$path does not exist"
  }
}
if {![string is double -strict $bound] || $bound <= 0} {
  stop "UNIFORM_BOUND must be a distance in um, not '$bound'"
}

# a fixed layout comes with its list of used spares
set used {}
if {[used_list_given]} {
  set used [read_used $::env(USED_LIST)]
  puts "used list $::env(USED_LIST): [dict size $used] spares"
}

# cell sets: function, master, count
set flavor _ASAP7_75t_L
set sets {
  uniform {inv {INVx2 2} buf {BUFx4 1} nand2 {NAND2x1 2} nor2 {NOR2x1 2} and2 {AND2x2 1} or2 {OR2x2 1}
           nand3 {NAND3x1 1} nor3 {NOR3x1 1} aoi22 {AOI22x1 1} oai22 {OAI22x1 1} xor2 {XOR2x1 1}
           tielo {TIELOx1 1} tiehi {TIEHIx1 1}}
  mask    {and2 {AND2x2 8} nand2 {NAND2x1 4} inv {INVx2 4} tielo {TIELOx1 1}}
}
set uniform_kinds {grid edge channel}
set mask_units {register_file u_regfile. estimation_control u_estimator.u_control.}

# plan
set channel [open $plan_file]
set header [gets $channel]
if {$header ne "cluster,kind,area,x_um,y_um,cells"} {
  stop "$plan_file: unexpected header '$header'"
}
set plan {}
set number 1
while {[gets $channel line] >= 0} {
  incr number
  set fields [split $line ,]
  if {[llength $fields] != 6} {
    stop "$plan_file line $number: [llength $fields] fields where 6 are expected: '$line'"
  }
  lassign $fields name kind area x y cells
  if {![regexp {^[a-z]+(_[a-z0-9]+)*_[0-9]+$} $name]
      || $kind ni {grid edge channel mask}
      || $area eq ""
      || ![string is double -strict $x] || ![string is double -strict $y]
      || ![dict exists $sets $cells]
      || ($kind eq "mask") != ($cells eq "mask")
      || ($kind eq "mask" && ![dict exists $mask_units $area])} {
    stop "$plan_file line $number: cannot read '$line'"
  }
  if {[dict exists $plan $name]} {
    stop "$plan_file line $number: cluster $name is planned twice"
  }
  dict set plan $name [dict create kind $kind area $area x $x y $y cells $cells]
}
close $channel
if {[dict size $plan] == 0} {
  stop "$plan_file plans no cluster"
}
puts "plan $plan_file: [dict size $plan] clusters"

read_db $layout
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
puts "layout $layout"

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]
}

# spare cells by cluster, and the registers
set functions [join [lsort -unique [concat [dict keys [dict get $sets uniform]] [dict keys [dict get $sets mask]]]] |]
set members {}
set owners {}
set functions_of {}
set registers {}
set flops 0
set gates 0
set spare_area 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {![string match spare_* $name]} {
    if {[$master isSequential] && ![$master isBlock]} {
      lappend registers [list $name {*}[centre $inst]]
      if {[string match ICG* [$master getName]]} {
        incr gates
      } else {
        incr flops
      }
    }
    continue
  }
  if {![regexp "^spare_(.+)_(tielo|tiehi|($functions)\[0-9\]+)\$" $name -> cluster suffix function]} {
    problem "spare $name does not follow the naming of spare cells"
    continue
  }
  if {$function eq ""} {
    set function $suffix
  }
  if {![dict exists $plan $cluster]} {
    problem "spare $name belongs to no cluster of the plan"
    continue
  }
  dict set owners $name $cluster
  set cells [dict get $plan $cluster cells]
  if {![dict exists $sets $cells $function]} {
    problem "spare $name is a $function, which a $cells cluster does not hold"
    continue
  }
  set expected [lindex [dict get $sets $cells $function] 0]$flavor
  if {[$master getName] ne $expected} {
    problem "spare $name has the master [$master getName], not $expected"
  }
  if {![$inst isPlaced]} {
    problem "spare $name is not placed"
    continue
  }
  set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / $micron / $micron}]
  dict lappend members $cluster [list $inst $function]
  dict set functions_of $name $function
}
if {[llength $registers] == 0} {
  stop "the layout has no standard-cell register"
}

# each used cell is a spare of the plan, as the list names it
dict for {name entry} $used {
  if {![dict exists $functions_of $name]} {
    problem "used cell $name is no placed spare of the plan in the layout"
    continue
  }
  set cluster [dict get $owners $name]
  set master [[[$block findInst $name] getMaster] getName]
  set listed [list master $master cluster $cluster area [dict get $plan $cluster area] function [dict get $functions_of $name]]
  foreach {field value} $listed {
    if {[dict get $entry $field] ne $value} {
      problem "used spare $name has the $field $value, not [dict get $entry $field] as listed"
    }
  }
}

# pins: inputs on the own tie-low net, outputs open; a used cell's inputs
# may be on any net and its output may have loads, but it must show its use
set tie_inputs 0
set used_open 0
dict for {cluster list} $members {
  set tie spare_${cluster}_tie_lo
  foreach member $list {
    lassign $member inst function
    set is_used [dict exists $used [$inst getName]]
    set in_use 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set pin [$inst getName]/[[$iterm getMTerm] getName]
      set net [$iterm getNet]
      set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
      set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      if {$is_used && [$iterm isInputSignal]} {
        if {$net eq "NULL"} {
          problem "input $pin of a used spare floats"
        } elseif {$net_name ne $tie} {
          set in_use 1
        } else {
          incr tie_inputs
        }
      } elseif {$is_used && $function ne "tielo"} {
        if {$loads > 0} {
          set in_use 1
        } else {
          incr used_open
        }
      } elseif {$is_used} {
        if {$net_name ne $tie} {
          problem "tie-low output $pin drives $net_name, not $tie"
          continue
        }
        foreach other [$net getITerms] {
          set owner [[$other getInst] getName]
          if {![dict exists $owners $owner] || [dict get $owners $owner] ne $cluster} {
            set in_use 1
          }
        }
      } elseif {[$iterm isInputSignal]} {
        if {$net_name ne $tie} {
          problem "spare input $pin is not on $tie (on $net_name)"
        } else {
          incr tie_inputs
        }
      } elseif {$function eq "tielo"} {
        if {$net_name ne $tie} {
          problem "tie-low output $pin drives $net_name, not $tie"
        }
      } elseif {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        problem "spare output $pin is on $net_name, which has [expr {[llength [$net getITerms]] - 1}] other pins and [llength [$net getBTerms]] ports"
      }
    }
    if {$is_used && !$in_use} {
      problem "used spare [$inst getName] has every input on $tie and no load outside its cluster, as if unused"
    }
  }
}

# tie nets stay inside their clusters and are routed
set tie_nets 0
set routed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![string match spare_* $name]} continue
  if {![regexp {^spare_(.+)_tie_lo$} $name -> cluster] || ![dict exists $plan $cluster]} {
    problem "net $name is no tie net of the plan"
    continue
  }
  if {[llength [$net getBTerms]] > 0} {
    problem "tie net $name reaches the port [[lindex [$net getBTerms] 0] getName]"
  }
  incr tie_nets
  set drivers 0
  set constant [dict exists $used spare_${cluster}_tielo]
  foreach iterm [$net getITerms] {
    set owner [[$iterm getInst] getName]
    if {!$constant && (![dict exists $owners $owner] || [dict get $owners $owner] ne $cluster)} {
      problem "tie net $name reaches $owner/[[$iterm getMTerm] getName], outside cluster $cluster"
    }
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  if {$drivers != 1} {
    problem "tie net $name has $drivers drivers"
  }
  if {[$net getWire] eq "NULL"} {
    problem "tie net $name has no wire, so its inputs float in the layout"
  } else {
    incr routed
  }
}

# clusters against the plan
set found {}
set expected_cells 0
set found_cells 0
dict for {cluster entry} $plan {
  set kind [dict get $entry kind]
  set cells [dict get $entry cells]
  dict for {function need} [dict get $sets $cells] {
    incr expected_cells [lindex $need 1]
  }
  if {![dict exists $members $cluster]} {
    problem "cluster $cluster ($kind, [dict get $entry area]) of the plan is missing"
    continue
  }
  set counts {}
  foreach member [dict get $members $cluster] {
    dict incr counts [lindex $member 1]
    incr found_cells
  }
  set complete 1
  dict for {function need} [dict get $sets $cells] {
    lassign $need master count
    set have [expr {[dict exists $counts $function] ? [dict get $counts $function] : 0}]
    if {$have != $count} {
      problem "cluster $cluster has $have $function ($master$flavor) where its $cells set has $count"
      set complete 0
    }
  }
  if {[$block findNet spare_${cluster}_tie_lo] eq "NULL"} {
    problem "cluster $cluster has no tie net spare_${cluster}_tie_lo"
    set complete 0
  }
  if {$complete} {
    dict incr found $kind
  }
}

set count_lines {}
foreach kind {grid edge channel mask} {
  set planned 0
  dict for {cluster entry} $plan {
    if {[dict get $entry kind] eq $kind} {
      incr planned
    }
  }
  set have [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}]
  lappend count_lines [format "%-8s %8d %8d" $kind $planned $have]
  if {$have != $planned} {
    problem "$have complete $kind clusters where the plan has $planned"
  }
}
lappend count_lines [format "%-8s %8d %8d" cells $expected_cells $found_cells]
if {$found_cells != $expected_cells} {
  problem "$found_cells spare and tie cells in the clusters where the plan gives $expected_cells"
}

# cluster places: the mean of its cell centres, and each cell's distance
# from the planned point
set places {}
set cluster_lines {}
set worst_offset 0.0
set worst_offset_cluster -
dict for {cluster list} $members {
  set entry [dict get $plan $cluster]
  set px [dict get $entry x]
  set py [dict get $entry y]
  set sx 0.0
  set sy 0.0
  set farthest 0.0
  foreach member $list {
    lassign [centre [lindex $member 0]] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    set farthest [expr {max($farthest, abs($x - $px) + abs($y - $py))}]
  }
  set cx [expr {$sx / [llength $list]}]
  set cy [expr {$sy / [llength $list]}]
  dict set places $cluster [list $cx $cy]
  if {$farthest > $worst_offset} {
    set worst_offset $farthest
    set worst_offset_cluster $cluster
  }
  lappend cluster_lines [format "%-26s %-8s %-20s %5d %8.2f %8.2f %8.2f %8.2f %7.2f" $cluster [dict get $entry kind] \
    [dict get $entry area] [llength $list] $px $py $cx $cy $farthest]
}

proc nearest {x y clusters} {
  set best ""
  set best_distance 1e18
  foreach cluster $clusters {
    lassign [dict get $::places $cluster] cx cy
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$distance < $best_distance} {
      set best $cluster
      set best_distance $distance
    }
  }
  list $best $best_distance
}

# the farthest register, its cluster and distance, and the count over the bound
proc worst_register {registers clusters} {
  set worst [list - - -1.0 0]
  set over 0
  foreach register $registers {
    lassign $register name x y
    lassign [nearest $x $y $clusters] cluster distance
    if {$distance > $::bound} {
      incr over
    }
    if {$distance > [lindex $worst 2]} {
      set worst [list $name $cluster $distance]
    }
  }
  lappend worst $over
}

# largest register distance to the nearest uniform cluster
set uniform {}
dict for {cluster place} $places {
  if {[dict get $plan $cluster kind] in $uniform_kinds} {
    lappend uniform $cluster
  }
}
set distance_lines {}
if {[llength $uniform] == 0} {
  problem "no uniform cluster in the layout to measure from"
} else {
  lassign [worst_register $registers $uniform] register cluster distance over
  lappend distance_lines [format "%-20s %9d %8.2f %6d  %s to %s" uniform [llength $registers] $distance $over $register $cluster]
  if {$distance > $bound} {
    problem [format "register %s is %.2f um from the nearest uniform cluster %s, over the bound of %.2f um" $register $distance $cluster $bound]
  }
}

# register file and estimation control to their own mask clusters
dict for {area prefix} $mask_units {
  set own {}
  dict for {cluster place} $places {
    if {[dict get $plan $cluster kind] eq "mask" && [dict get $plan $cluster area] eq $area} {
      lappend own $cluster
    }
  }
  set unit_registers {}
  foreach register $registers {
    if {[string first $prefix [lindex $register 0]] == 0} {
      lappend unit_registers $register
    }
  }
  if {[llength $unit_registers] == 0} {
    problem "no register under $prefix to measure"
    continue
  }
  if {[llength $own] == 0} {
    problem "no $area mask cluster in the layout to measure from"
    continue
  }
  lassign [worst_register $unit_registers $own] register cluster distance over
  lappend distance_lines [format "%-20s %9d %8.2f %6d  %s to %s" $area [llength $unit_registers] $distance $over $register $cluster]
}

# used and left by area and kind, and used by function
set use_lines {}
if {[dict size $used] > 0} {
  set cells_by {}
  set used_by {}
  set used_functions {}
  dict for {cluster list} $members {
    set key [list [dict get $plan $cluster area] [dict get $plan $cluster kind]]
    foreach member $list {
      dict incr cells_by $key
      if {[dict exists $used [[lindex $member 0] getName]]} {
        dict incr used_by $key
        dict incr used_functions [lindex $member 1]
      }
    }
  }
  set total_used 0
  foreach key [lsort -dictionary -index 0 [lsort -dictionary -index 1 [dict keys $cells_by]]] {
    set count [expr {[dict exists $used_by $key] ? [dict get $used_by $key] : 0}]
    incr total_used $count
    lappend use_lines [format "%-20s %-8s %6d %6d %6d" {*}$key [dict get $cells_by $key] $count [expr {[dict get $cells_by $key] - $count}]]
  }
  lappend use_lines [format "%-20s %-8s %6d %6d %6d" all all $found_cells $total_used [expr {$found_cells - $total_used}]]
  set function_line [join [lmap {function count} [lsort -stride 2 $used_functions] {list $function $count}] ", "]
}

# report
set verdict [expr {$problems == 0 ? "PASS" : "FAIL"}]
set channel [open $report_file w]
puts $channel "Spare cells of $layout against $plan_file"
puts $channel ""
puts $channel "Registers: $flops flip-flops and $gates clock gates, the SRAMs left out."
puts $channel [format "Spare and tie cells: %d, %.2f um2, with %d inputs on %d tie-low nets, %d of them with wires." $found_cells $spare_area $tie_inputs $tie_nets $routed]
puts $channel ""
puts $channel [format "%-8s %8s %8s" clusters planned complete]
puts $channel [join $count_lines \n]
puts $channel ""
puts $channel [format "Manhattan distance from each register to the nearest cluster, centre to centre, in um, and the registers over %.2f um:" $bound]
puts $channel [format "%-20s %9s %8s %6s  %s" clusters registers largest over "register to cluster"]
puts $channel [join $distance_lines \n]
puts $channel ""
if {[llength $use_lines] > 0} {
  puts $channel "Spares used by the fix in $::env(USED_LIST), and left, by area and kind:"
  puts $channel [format "%-20s %-8s %6s %6s %6s" area kind cells used left]
  puts $channel [join $use_lines \n]
  puts $channel "Used by function: $function_line. Used spares whose output has no load: $used_open."
  puts $channel ""
}
puts $channel [format "Largest distance of a cell from its planned point: %.2f um (%s)." $worst_offset $worst_offset_cluster]
puts $channel ""
puts $channel [format "%-26s %-8s %-20s %5s %8s %8s %8s %8s %7s" cluster kind area cells plan_x plan_y centre_x centre_y offset]
puts $channel [join [lsort -dictionary $cluster_lines] \n]
puts $channel ""
puts $channel "Not judged here: whether the tie wires reach every pin, supply pins, fill and timing, which sign-off measures."
puts $channel "$verdict: $problems problems"
close $channel

foreach line $distance_lines {
  puts $line
}
puts [format "largest cell distance from its planned point %.2f um (%s)" $worst_offset $worst_offset_cluster]
if {[llength $use_lines] > 0} {
  puts [format "%-20s %-8s %6s %6s %6s" area kind cells used left]
  puts [join $use_lines \n]
  puts "used by function: $function_line; used with no load on the output: $used_open"
}
puts "report $report_file"
if {$problems > 0} {
  puts "FAIL: spare cells of $layout, problems: $problems"
  exit 1
}
if {[dict size $used] > 0} {
  puts "PASS: [dict size $plan] clusters, $found_cells spare and tie cells as planned, $total_used of them used by the fix"
} else {
  puts "PASS: [dict size $plan] clusters, $found_cells spare and tie cells as planned"
}
