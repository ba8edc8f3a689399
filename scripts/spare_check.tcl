source [file dirname [info script]]/spare_read.tcl

# every problem is printed before the check ends, so one run shows them all
set problems 0
proc problem {message} {
  puts "FAIL: $message"
  incr ::problems
}

set layout [setting SPARES_DEF]
set plan_file [setting SPARES_PLAN]
set record_file [setting SPARES_RECORD]
set report_file [setting REPORT_OUT]
set barred [setting BARRED_CELLS]
set lefs [setting SPARES_LEFS]

# cell sets: function, master, count
set flavor _ASAP7_75t_L
set flop_master SDFHx1$flavor
set sets {
  uniform {tielo {TIELOx1 1} tiehi {TIEHIx1 1} inv {INVx2 2} buf {BUFx4 1} nand2 {NAND2x1 2} nor2 {NOR2x1 2}
           and2 {AND2x2 1} or2 {OR2x2 1} nand3 {NAND3x1 1} nor3 {NOR3x1 1} aoi22 {AOI22x1 1} oai22 {OAI22x1 1}
           xor2 {XOR2x1 1} flop {SDFHx1 1}}
  mask    {tielo {TIELOx1 1} and2 {AND2x2 8} nand2 {NAND2x1 4} inv {INVx2 4} flop {SDFHx1 2}}
}
set functions [lsort -unique [concat [dict keys [dict get $sets uniform]] [dict keys [dict get $sets mask]]]]
set gate_functions [join [lsearch -all -inline -not -regexp $functions {^tie}] |]

# plan: cluster, kind, area, point, cell set
set plan {}
foreach row [read_csv $plan_file cluster,kind,area,x_um,y_um,cells] {
  lassign $row name kind area x y cells
  if {$kind ni {grid edge channel mask} || ![dict exists $sets $cells] || ($kind eq "mask") != ($cells eq "mask")} {
    stop "$plan_file: cannot read the cluster '[join $row ,]'"
  }
  dict set plan $name [dict create kind $kind area $area cells $cells]
}

# placement record of the spare stage
set record {}
foreach row [read_csv $record_file instance,master,function,cluster,kind,area,x,y,orient] {
  lassign $row name master function cluster kind area x y orient
  dict set record $name [dict create master $master x $x y $y orient $orient]
}
puts "plan $plan_file: [dict size $plan] clusters; record $record_file: [dict size $record] spares"

set block [read_layout $layout $lefs]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# clock port behind a clock pin, through the tree's buffers, inverters and gates
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return "no net"
    }
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "an undriven net"
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $cell]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $cell]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return "[$inst getName] ($cell)"
    }
  }
  return "a chain deeper than 64 cells"
}

# loads behind a net through buffers: scan inputs and scan_out ports, and the rest
proc chain_loads {net} {
  set scan {}
  set other {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend scan [$bterm getName]
      } else {
        lappend other [$bterm getName]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set where [$inst getName]/$pin
      if {([string match SDF* $cell] && $pin eq "SI") || ([string match *_scan_mux [$inst getName]] && $pin eq "A2")} {
        lappend scan $where
      } elseif {[regexp {^(BUF|HB)} $cell] && $pin eq "A"} {
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lappend other $where
      }
    }
  }
  list $scan $other
}

proc net_name {net} {
  expr {$net eq "NULL" ? "no net" : [$net getName]}
}

proc other_pins {net} {
  expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}
}

# every spare: name, master, bar, place against the record, and its pins
set members {}
set spare_area 0.0
set tie_inputs 0
set flops 0
set found {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  set master [[$inst getMaster] getName]
  if {![regexp "^spare_(.+)_(tielo|tiehi|($gate_functions)\[0-9\]+)\$" $name -> cluster suffix function]} {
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
  set cells [dict get $plan $cluster cells]
  if {![dict exists $sets $cells $function]} {
    problem "spare $name is a $function, which a $cells cluster does not hold"
    continue
  }
  dict set found $name 1
  dict lappend members $cluster $function
  set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / $micron / $micron}]

  set expected [lindex [dict get $sets $cells $function] 0]$flavor
  if {$master ne $expected} {
    problem "spare $name has the master $master, not $expected"
  }
  foreach pattern $barred {
    if {[string match $pattern $master] && !($function eq "flop" && $master eq $flop_master)} {
      problem "spare $name has the master $master, which the flow bars ($pattern)"
    }
  }

  # fixed where the spare stage put it
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    problem "spare $name is [$inst getPlacementStatus], not fixed"
  }
  if {![dict exists $record $name]} {
    problem "spare $name is not in the placement record"
  } else {
    lassign [$inst getLocation] x y
    set placed [dict get $record $name]
    if {$x != [dict get $placed x] || $y != [dict get $placed y] || [$inst getOrient] ne [dict get $placed orient]} {
      problem [format "spare %s moved: at (%d %d) %s, placed at (%d %d) %s" $name $x $y [$inst getOrient] \
        [dict get $placed x] [dict get $placed y] [dict get $placed orient]]
    }
  }

  # pins
  set tie spare_${cluster}_tie_lo
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin $name/[[$iterm getMTerm] getName]
    set net [$iterm getNet]
    switch -- $function/[[$iterm getMTerm] getName] {
      flop/D {
        if {[net_name $net] ne $tie} {
          problem "spare flop data input $pin is on [net_name $net], not $tie"
        } else {
          incr tie_inputs
        }
      }
      flop/CLK {
        set root [clock_root $net]
        if {$root ne "core_clk"} {
          problem "spare flop clock pin $pin is on [net_name $net], which reaches $root, not the core_clk port"
        }
      }
      flop/SE - flop/SI {
        if {$net eq "NULL"} {
          problem "scan pin $pin floats"
        }
      }
      flop/QN {
        lassign [chain_loads $net] scan other
        if {[llength $scan] != 1 || [llength $other] > 0} {
          problem "spare flop output $pin reaches [llength $scan] scan inputs ([join $scan {, }]) and [llength $other] other pins ([join [lrange $other 0 4] {, }]), not the next scan input alone"
        }
      }
      default {
        if {$function eq "tielo"} {
          if {[net_name $net] ne $tie} {
            problem "tie-low output $pin drives [net_name $net], not $tie"
          }
        } elseif {[$iterm isInputSignal]} {
          if {[net_name $net] ne $tie} {
            problem "spare input $pin is on [net_name $net], not $tie"
          } else {
            incr tie_inputs
          }
        } elseif {[other_pins $net] > 0} {
          problem "spare output $pin drives [other_pins $net] pins on [net_name $net]"
        }
      }
    }
  }
  if {$function eq "flop"} {
    incr flops
  }
}
dict for {name placed} $record {
  if {![dict exists $found $name]} {
    problem "spare $name of the placement record is not in the layout"
  }
}

# tie nets: one tie-low driver, spare inputs of their own cluster alone, and wires
set tie_nets 0
dict for {cluster entry} $plan {
  set net [$block findNet spare_${cluster}_tie_lo]
  if {$net eq "NULL"} {
    problem "cluster $cluster has no tie net spare_${cluster}_tie_lo"
    continue
  }
  incr tie_nets
  if {[llength [$net getBTerms]] > 0} {
    problem "tie net [$net getName] reaches a port"
  }
  set drivers 0
  foreach iterm [$net getITerms] {
    set owner [[$iterm getInst] getName]
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {![regexp "^spare_${cluster}_(\[a-z\]+\[0-9\]+)\$" $owner]} {
      problem "tie net [$net getName] reaches $owner/[[$iterm getMTerm] getName], outside cluster $cluster"
    }
  }
  if {$drivers != 1} {
    problem "tie net [$net getName] has $drivers drivers"
  }
  if {[$net getWire] eq "NULL"} {
    problem "tie net [$net getName] has no wire"
  }
}

# clusters against their sets
set complete {}
set expected_cells 0
dict for {cluster entry} $plan {
  set have {}
  if {[dict exists $members $cluster]} {
    foreach function [dict get $members $cluster] {
      dict incr have $function
    }
  }
  set whole 1
  dict for {function need} [dict get $sets [dict get $entry cells]] {
    lassign $need master count
    incr expected_cells $count
    set got [expr {[dict exists $have $function] ? [dict get $have $function] : 0}]
    if {$got != $count} {
      problem "cluster $cluster has $got $function ($master$flavor) where its set has $count"
      set whole 0
    }
  }
  if {$whole} {
    dict incr complete [dict get $entry kind]
  }
}

set lines {}
foreach kind {grid edge channel mask} {
  set planned 0
  dict for {cluster entry} $plan {
    if {[dict get $entry kind] eq $kind} {
      incr planned
    }
  }
  set whole [expr {[dict exists $complete $kind] ? [dict get $complete $kind] : 0}]
  lappend lines [format "%-8s %8d %8d" $kind $planned $whole]
}
set verdict [expr {$problems == 0 ? "PASS" : "FAIL"}]

set channel [open $report_file w]
puts $channel "Spare cells of $layout against $plan_file and $record_file"
puts $channel ""
puts $channel [format "Spare cells: %d of %d planned, %.2f um2, %d of them scan flops, with %d inputs on %d tie-low nets." \
  [dict size $found] $expected_cells $spare_area $flops $tie_inputs $tie_nets]
puts $channel ""
puts $channel [format "%-8s %8s %8s" clusters planned complete]
puts $channel [join $lines \n]
puts $channel ""
puts $channel "Not judged here: whether the tie wires reach every pin, timing and the clock tree, which sign-off and the clock report measure."
puts $channel "$verdict: $problems problems"
close $channel

puts [format "%d spare cells (%d scan flops), %.2f um2, %d tie-low nets" [dict size $found] $flops $spare_area $tie_nets]
puts "report $report_file"
if {$problems > 0} {
  puts "FAIL: spare cells of $layout, problems: $problems"
  exit 1
}
puts "PASS: [dict size $plan] clusters, [dict size $found] spare cells as planned and placed"
