set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# clock of each chain: eight on core_clk, then ctl_clk and the four lanes
set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk ctl_clk rx_fclk0 rx_fclk1 rx_fclk2 rx_fclk3}
set chain_count [llength $chain_clocks]
set core_chains [llength [lsearch -all $chain_clocks core_clk]]

# pin that takes the chain: SI of a scan flop, or the scan leg of the mux
# that the swap put ahead of an asynchronously reset flop
proc scan_input {block inst} {
  set cell [[$inst getMaster] getName]
  if {[string match SDF* $cell]} {
    return [$inst findITerm SI]
  }
  set mux [$block findInst "[$inst getName]_scan_mux"]
  if {$mux eq "NULL"} {
    utl::error FLW 931 "[$inst getName] ($cell) has no scan input"
  }
  return [$mux findITerm A2]
}

proc output_net {block inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $pin connect $net
  }
  return $net
}

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {pin} {
  set net [$pin getNet]
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      break
    }
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [list [[lindex $ports 0] getName] $inverted]
    }
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set cell [[$driver getMaster] getName]
    if {[string match ICG* $cell]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match *INV* $cell]} {
      set net [[$driver findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } elseif {[string match BUF* $cell] || [string match HB* $cell]} {
      set net [[$driver findITerm A] getNet]
    } else {
      utl::error FLW 932 "clock of [[$pin getInst] getName] passes through $cell"
    }
  }
  utl::error FLW 933 "no clock port found behind [[$pin getInst] getName]"
}

# a stage of either synchronizer wrapper
proc synchronizer_stage {name} {
  expr {[string match *.meta_q* $name] || [string match *.sync_q* $name] || [string match *.stage_q* $name]}
}

# serpentine through an even number of columns, so that a group starts and
# ends at its south edge, near the scan pins
proc serpentine {cells column_width} {
  if {[llength $cells] == 0} {
    return {}
  }
  set xs [lmap cell $cells { lindex $cell 1 }]
  set left [tcl::mathfunc::min {*}$xs]
  set right [tcl::mathfunc::max {*}$xs]
  set columns [expr {max(2, 2 * round(($right - $left) / (2.0 * $column_width)))}]
  set width [expr {max(1.0, ($right - $left) / double($columns))}]
  set buckets [lrepeat $columns {}]
  foreach cell $cells {
    set column [expr {min($columns - 1, int(([lindex $cell 1] - $left) / $width))}]
    lset buckets $column [concat [lindex $buckets $column] [list $cell]]
  }
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
    foreach cell [lsort -real -index 2 $direction [lindex $buckets $column]] {
      lappend order [lindex $cell 0]
    }
  }
  return $order
}

# scan cells, each with its clock, edge and place
set groups [lrepeat $chain_count {}]
set core_cells {}
set edge_of {}
set scan_cells 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[string match SDF* $cell] || [string match DFFASR* $cell]} {
    lassign [clock_source [$inst findITerm CLK]] clock inverted
    set falling [expr {[string match SDFL* $cell] ^ $inverted}]
    lassign [$inst getLocation] x y
    set entry [list $inst [expr {$x / double($micron)}] [expr {$y / double($micron)}] $falling]
    dict set edge_of $inst [expr {$falling ? "falling" : "rising"}]
    if {$clock eq "core_clk"} {
      lappend core_cells $entry
    } elseif {[lsearch $chain_clocks $clock] >= 0} {
      set chain [lsearch $chain_clocks $clock]
      lset groups $chain [concat [lindex $groups $chain] [list $entry]]
    } else {
      utl::error FLW 934 "[$inst getName] is clocked by $clock, which has no chain"
    }
    incr scan_cells
  } elseif {[regexp {^(DFF|DHL|DLL)} $cell]} {
    utl::error FLW 935 "[$inst getName] ($cell) is a flop or latch that cannot shift"
  }
}

# core_clk flops cut into vertical bands of equal count
set core_cells [lsort -real -index 1 $core_cells]
set total [llength $core_cells]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  lset groups $chain [lrange $core_cells $first $last]
}

# falling-edge flops lead every chain. A falling-edge flop that followed a
# rising-edge one would take its bit half a cycle later, and the chain would
# come up one bit short.
set column_width 4.0
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set falling {}
  set rising {}
  foreach entry [lindex $groups $chain] {
    if {[lindex $entry 3]} {
      lappend falling $entry
    } else {
      lappend rising $entry
    }
  }
  set order [concat [serpentine $falling $column_width] [serpentine $rising $column_width]]
  if {[llength $order] == 0} {
    utl::error FLW 936 "scan chain $chain has no flops"
  }

  # a chain that ends on a synchronizer stage takes its nearest plain flop of the same edge as the last one
  set last [lindex $order end]
  if {[synchronizer_stage [$last getName]]} {
    set last_falling [expr {[llength $rising] == 0}]
    set tail_start [expr {$last_falling ? 0 : [llength $falling]}]
    set moved -1
    for {set index [expr {[llength $order] - 2}]} {$index >= $tail_start} {incr index -1} {
      if {![synchronizer_stage [[lindex $order $index] getName]]} {
        set moved $index
        break
      }
    }
    if {$moved < 0} {
      utl::error FLW 937 "scan chain $chain has only synchronizer stages to end on"
    }
    set order [concat [lreplace $order $moved $moved] [list [lindex $order $moved]]]
  }
  lappend chains $order
}

# port buffers, placed at their pins and legalized with the rest
set core_box [$block getCoreArea]
proc port_buffer {block db core_box name port} {
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] $name]
  set pin [$port getBBox]
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core_box xMin]), [$core_box xMax] - $margin)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core_box yMin]), [$core_box yMax] - $margin)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# stitch: scan_in into the first flop, each flop into the next, the last one to scan_out
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]

  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    utl::error FLW 938 "no scan_in or scan_out port for chain $chain"
  }

  set in_buffer [port_buffer $block $db $core_box "scan_in_buffer_$chain" $in_port]
  [$in_buffer findITerm A] connect [$in_port getNet]
  set link [odb::dbNet_create $block "scan_in_${chain}_buffered"]
  [$in_buffer findITerm Y] connect $link

  # the swap's scan muxes are kept from repair, and opened here only to be stitched
  foreach inst $order {
    set pin [scan_input $block $inst]
    set cell [$pin getInst]
    set kept [$cell isDoNotTouch]
    $cell setDoNotTouch 0
    $pin disconnect
    $pin connect $link
    $cell setDoNotTouch $kept
    set link [output_net $block $inst]
  }

  # the rtl ties scan_out low; that tie cell goes
  set out_net [$out_port getNet]
  set terms [$out_net getITerms]
  if {[llength [$out_net getBTerms]] != 1 || [llength $terms] > 1} {
    utl::error FLW 939 "scan_out\[$chain\] shares its net with other pins or ports"
  }
  foreach term $terms {
    set tie [$term getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      utl::error FLW 942 "scan_out\[$chain\] is driven by [$tie getName], not by a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  set out_buffer [port_buffer $block $db $core_box "scan_out_buffer_$chain" $out_port]
  [$out_buffer findITerm A] connect $link
  [$out_buffer findITerm Y] connect $out_net

  set clock [lindex $chain_clocks $chain]
  foreach inst $order {
    puts $report "$chain $clock [dict get $edge_of $inst] [$inst getName]"
  }
  utl::info FLW 940 "scan chain $chain on $clock: [llength $order] flops, ends on [[lindex $order end] getName]"
}
close $report

utl::info FLW 941 "stitched $scan_cells scan flops into $chain_count chains"

# scan_en reaches every flop, so it is given a tree of its own once the cells
# have places: leaf buffers over clusters of nearby pins and buffers over
# clusters of those, up to one at the port. Left to the timing repair, it took
# 333 small buffers, and over 500 when the placer buffered it on the way.
proc scan_enable_clusters {loads limit span} {
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $limit && max($width, $height) <= $span} {
    return [list $loads]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [scan_enable_clusters [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
                 [scan_enable_clusters [lrange $sorted $half end] $limit $span]]
}

proc scan_enable_level {block db loads master name limit span} {
  set drivers {}
  set index 0
  foreach cluster [scan_enable_clusters $loads $limit $span] {
    set buffer [odb::dbInst_create $block [$db findMaster $master] "${name}_$index"]
    set net [odb::dbNet_create $block "${name}_${index}_out"]
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach load $cluster {
      lassign $load pin x y
      set cell [$pin getInst]
      set kept [$cell isDoNotTouch]
      $cell setDoNotTouch 0
      $pin disconnect
      $pin connect $net
      $cell setDoNotTouch $kept
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $cluster]}]
    set y [expr {$sum_y / [llength $cluster]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend drivers [list [$buffer findITerm A] $x $y]
    incr index
  }
  return $drivers
}

set scan_enable [$block findNet scan_en]
set loads {}
foreach iterm [$scan_enable getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [[$iterm getInst] getLocation] x y
  lappend loads [list $iterm $x $y]
}
set load_count [llength $loads]
# scan_en is held by case analysis in both signed-off modes, so its tree needs
# only the electrical limits and a setup within the period in the flow, where
# it is left free: a BUFx12f takes up to 128 pins. Up to 64 pins under a BUFx8
# took 260 leaf buffers, as many as a clock would need.
set loads [scan_enable_level $block $db $loads BUFx12f_ASAP7_75t_L scan_enable_leaf 128 [expr {30 * $micron}]]
set leaf_count [llength $loads]
set level 1
while {[llength $loads] > 12} {
  set loads [scan_enable_level $block $db $loads BUFx12f_ASAP7_75t_L scan_enable_branch$level 12 [expr {120 * $micron}]]
  incr level
}
set root [port_buffer $block $db $core_box scan_enable_root [$block findBTerm scan_en]]
$root swapMaster [$db findMaster BUFx16f_ASAP7_75t_L]
[$root findITerm A] connect $scan_enable
set root_net [odb::dbNet_create $block scan_enable_root_out]
[$root findITerm Y] connect $root_net
foreach load $loads {
  [lindex $load 0] connect $root_net
}
utl::info FLW 943 "scan_en drives $load_count pins through $leaf_count leaf buffers and [expr {$level - 1}] levels above them"
