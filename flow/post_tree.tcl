set block [ord::get_db_block]

# spare flops kept from change again, now that they hang on the tree
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}

# the flops that a port's net reaches through buffers alone
proc port_flops {net} {
  set flops {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential]} {
        lappend flops $inst
      } elseif {[string match BUF* [$master getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $flops
}

# each lane's capture flops hang on one buffer of their own beside the pins, so
# that the nine data paths of a lane see one clock arrival. The buffer is fed
# from the tree's first net below the port: fed from the net above the leaves,
# it came a level deeper than the lane's mean arrival where the builder made
# three levels, and the inputs then missed hold in the shift mode.
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach lane {0 1 2 3} {
  set flops {}
  foreach bterm [$block getBTerms] {
    if {![regexp "^rx_(data${lane}\\\[\\d\\\]|frame${lane})\$" [$bterm getName]]} continue
    lappend flops {*}[port_flops [$bterm getNet]]
  }
  if {[llength $flops] != 18} {
    utl::error FLW 954 "lane $lane has [llength $flops] capture flops, not 18"
  }

  set leaves {}
  set sum_x 0
  set sum_y 0
  foreach flop $flops {
    dict set leaves [[[$flop findITerm CLK] getNet] getName] 1
    lassign [$flop getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set leaf [$block findNet [lindex [dict keys $leaves] 0]]
  set feed [[[[$leaf getFirstOutput] getInst] findITerm A] getNet]
  while {[$feed getFirstOutput] ne "NULL"} {
    set above [[[[$feed getFirstOutput] getInst] findITerm A] getNet]
    if {[llength [$above getBTerms]]} break
    set feed $above
  }

  set buffer [odb::dbInst_create $block $buffer_master "lane${lane}_capture_buffer"]
  set net [odb::dbNet_create $block "lane${lane}_capture_clock"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {$sum_x / 18}] [expr {$sum_y / 18}]
  $buffer setPlacementStatus PLACED
  foreach flop $flops {
    set pin [$flop findITerm CLK]
    $pin disconnect
    $pin connect $net
  }

  # leaf buffers left without a load go
  foreach name [dict keys $leaves] {
    set old [$block findNet $name]
    if {[llength [$old getITerms]] > 1} continue
    odb::dbInst_destroy [[$old getFirstOutput] getInst]
    odb::dbNet_destroy $old
  }
  utl::info FLW 955 "lane $lane capture flops moved from [dict size $leaves] leaf buffers to lane${lane}_capture_buffer on [$feed getName]"
}

# the builder sizes the upper levels of the tree for the leaves' slew alone:
# one BUFx12 of the solver's gated tree drove 17 leaf buffers across the band
# and set the worst clock slew (54.3 ps at SS against 60), and the gated roots
# drive up to a dozen buffers. A buffer whose loads read over 45 ps at the slow
# corner on the placement estimate is made one size larger, up to BUFx24. A
# bound on fanout was tried first: the copies of the wide buffers landed on
# the gated roots, already the largest clock buffer, and the worst slew rose
# to 73 ps, or to 58.8 ps with the roots held to twelve loads.
proc tree_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] && ![$master isBlock]} {
      lappend loads $iterm
    }
  }
  return $loads
}

set sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set db [ord::get_db]
set_propagated_clock [all_clocks]
set resized 0
for {set pass 0} {$pass < 5} {incr pass} {
  estimate_parasitics -placement
  set larger {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL" || [llength [tree_loads $net]] == 0} continue
    set driver [[$net getFirstOutput] getInst]
    set step [lsearch $sizes [[$driver getMaster] getName]]
    if {$step < 0 || $step == [llength $sizes] - 1} continue
    set slew 0.0
    foreach iterm [tree_loads $net] {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    if {$slew > 45.0} {
      lappend larger [list $driver [lindex $sizes [expr {$step + 1}]]]
    }
  }
  if {[llength $larger] == 0} break
  foreach entry $larger {
    lassign $entry driver master
    $driver swapMaster [$db findMaster $master]
    incr resized
  }
}
utl::info FLW 957 "upper tree: $resized sizes raised"

# ctl_clk's tree is a fraction of core_clk's, so buffers go in at its port until
# its registers arrive with core_clk's mean, to keep the paths between the two
# clocks within the skew of one tree
proc mean_arrival {clock} {
  set pins [all_registers -clock $clock -clock_pins]
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set root [get_nets -of_objects [get_ports ctl_clk]]
set core_mean [mean_arrival core_clk]
set added 0
while {[mean_arrival ctl_clk] < $core_mean - 12.0 && $added < 16} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net $root -buffer_name ctl_clk_delay -net_name ctl_clk_delayed
  estimate_parasitics -placement
  incr added
}
utl::info FLW 953 [format "ctl_clk delayed by %d buffers, mean arrival %.1f ps against core_clk's %.1f ps" \
  $added [mean_arrival ctl_clk] $core_mean]
detailed_placement

# a buffer at each input port that still meets logic. Ports are buffered before
# the first placement, ahead of the scan stitching that joins the chain inputs.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || $name in $clock_ports || [$bterm getNet] eq "NULL"} continue
  set bare 0
  foreach iterm [[$bterm getNet] getITerms] {
    if {![string match {[BI][UN][FV]*} [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
  }
  if {!$bare} continue
  set port [get_ports [string map {[ \\[ ] \\]} $name]]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects $port] \
    -buffer_name port_buffer -net_name port_buffered
  utl::info FLW 956 "buffered input $name"
}
detailed_placement

# constraints again, so that port budgets count from the built tree
set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the scan chains are stitched again along the tree. A chain takes every flop
# of one leaf buffer before it moves on, and below each tree net it takes the
# nearest branch next, so that few links cross leaves and most of those join
# leaves of one parent. Stitched by place alone, a third of the links crossed
# leaves, and those took most of the hold buffers of the layout. The chain
# list of the tree replaces that of the placement for the final netlist.
proc is_scan_flop {inst} {
  regexp {^(SDF|DFFASR)} [[$inst getMaster] getName]
}

proc scan_input {block inst} {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    return [$inst findITerm SI]
  }
  set mux [$block findInst "[$inst getName]_scan_mux"]
  if {$mux eq "NULL"} {
    utl::error FLW 971 "[$inst getName] has no scan input"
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

# the scan flops below a tree net, as a tree of their own: a leaf holds the
# flops of one net, a branch the trees below the net's buffers and gates. Each
# carries its box. The edge of each flop is noted on the way.
proc scan_tree {net inverted} {
  set flops {}
  set branches {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend flops $inst
      dict set ::scan_falling $inst [expr {[string match SDFL* $cell] ^ $inverted}]
      continue
    }
    if {![regexp {^(BUF|INV|HB|ICG)} $cell]} continue
    set flip [expr {$inverted ^ [string match INV* $cell]}]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set branch [scan_tree [$output getNet] $flip]
        if {[llength [lindex $branch 2]]} {
          lappend branches $branch
        }
      }
    }
  }
  if {[llength $flops]} {
    set box {inf inf -inf -inf}
    foreach flop $flops {
      lassign [$flop getLocation] x y
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
    }
    lappend branches [list leaf $flops $box]
  }
  set box {inf inf -inf -inf}
  foreach branch $branches {
    lassign [lindex $branch 2] bx0 by0 bx1 by1
    lassign $box x0 y0 x1 y1
    set box [list [expr {min($x0, $bx0)}] [expr {min($y0, $by0)}] [expr {max($x1, $bx1)}] [expr {max($y1, $by1)}]]
  }
  if {[llength $branches] == 0} {
    return [list branch {} {}]
  }
  return [list branch $branches $box]
}

# chain order: every leaf in a nearest-neighbour walk, and below each net the
# nearest branch next, so that a chain leaves a subtree only once it is done
proc walk_tree {node x y} {
  lassign $node kind content box
  set order {}
  if {$kind eq "leaf"} {
    set flops $content
    while {[llength $flops]} {
      set best 0
      set best_distance inf
      set index 0
      foreach flop $flops {
        lassign [$flop getLocation] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set flop [lindex $flops $best]
      set flops [lreplace $flops $best $best]
      lappend order $flop
      lassign [$flop getLocation] x y
    }
    return [list $order $x $y]
  }
  set branches $content
  while {[llength $branches]} {
    set best 0
    set best_distance inf
    set index 0
    foreach branch $branches {
      lassign [lindex $branch 2] x0 y0 x1 y1
      set distance [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [walk_tree [lindex $branches $best] $x $y] part x y
    lappend order {*}$part
    set branches [lreplace $branches $best $best]
  }
  return [list $order $x $y]
}

proc synchronizer_stage {name} {
  expr {[string match *.meta_q* $name] || [string match *.sync_q* $name] || [string match *.stage_q* $name]}
}

# falling-edge flops lead, and a chain never ends on a synchronizer stage
proc chain_order {flops} {
  set falling {}
  set rising {}
  foreach flop $flops {
    if {[dict get $::scan_falling $flop]} {
      lappend falling $flop
    } else {
      lappend rising $flop
    }
  }
  set order [concat $falling $rising]
  if {[synchronizer_stage [[lindex $order end] getName]]} {
    set first [expr {[llength $rising] ? [llength $falling] : 0}]
    for {set index [expr {[llength $order] - 2}]} {$index >= $first} {incr index -1} {
      if {![synchronizer_stage [[lindex $order $index] getName]]} {
        return [concat [lreplace $order $index $index] [list [lindex $order $index]]]
      }
    }
    utl::error FLW 972 "a scan chain has only synchronizer stages to end on"
  }
  return $order
}

set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk ctl_clk rx_fclk0 rx_fclk1 rx_fclk2 rx_fclk3}
set ::scan_falling {}
set tree_flops {}
foreach clock [lsort -unique $chain_clocks] {
  set port [$block findBTerm $clock]
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set tree [scan_tree [$port getNet] 0]
  dict set tree_flops $clock [lindex [walk_tree $tree [$pin_box xMin] [$pin_box yMin]] 0]
}

# core_clk's order is cut into chains of equal length. A chain is turned round
# where that brings its last flop nearer its scan_out pin, since the output
# budget leaves less time for a long wire than the input budget does.
set chains {}
set core_flops [dict get $tree_flops core_clk]
set core_chains [llength [lsearch -all $chain_clocks core_clk]]
set total [llength $core_flops]
foreach clock $chain_clocks chain [lsearch -all $chain_clocks *] {
  if {$clock eq "core_clk"} {
    set flops [lrange $core_flops [expr {$chain * $total / $core_chains}] [expr {($chain + 1) * $total / $core_chains - 1}]]
  } else {
    set flops [dict get $tree_flops $clock]
  }
  set pin [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
  set distance {}
  foreach flop [list [lindex $flops 0] [lindex $flops end]] {
    lassign [$flop getLocation] x y
    lappend distance [expr {abs($x - [$pin xMin]) + abs($y - [$pin yMin])}]
  }
  if {[lindex $distance 0] < [lindex $distance 1]} {
    set flops [lreverse $flops]
  }
  lappend chains [chain_order $flops]
}

set stitched 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} { incr stitched }
}
set ordered [llength [concat {*}$chains]]
if {$ordered != $stitched} {
  utl::error FLW 973 "the trees reach $ordered of the $stitched scan flops"
}

# each chain keeps the net from its scan_in port and the pin towards its scan_out port
set ends {}
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set head ""
  while {$head eq ""} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {($pin eq "SI" && [is_scan_flop $inst]) || ($pin eq "A2" && [string match *_scan_mux [$inst getName]])} {
        set head $net
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    if {$head eq "" && $next eq ""} {
      utl::error FLW 974 "no scan flop behind scan_in\[$chain\]"
    }
    set net $next
  }

  # the walk towards the last flop stops at a buffer that drives anything
  # besides this path: repair can share the last flop's buffers with its
  # functional loads, and moving such a buffer would move those loads too
  set tail [$block findBTerm "scan_out\[$chain\]"]
  set net [$tail getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error FLW 975 "scan_out\[$chain\] has no driver"
    }
    set inst [$driver getInst]
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads > 1 || [is_scan_flop $inst]} break
    if {![string match BUF* [[$inst getMaster] getName]]} {
      utl::error FLW 976 "scan_out\[$chain\] is driven through [$inst getName], not through buffers"
    }
    set tail [$inst findITerm A]
    set net [$tail getNet]
  }
  lappend ends [list $head $tail]
}

# stitch: the scan_in net into the first flop, each flop into the next, the last one towards scan_out
set report [open $::env(RESULTS_DIR)/4_scan_chains.txt w]
foreach order $chains ends $ends clock $chain_clocks chain [lsearch -all $chain_clocks *] {
  lassign $ends link tail
  foreach inst $order {
    set pin [scan_input $block $inst]
    set cell [$pin getInst]
    set kept [$cell isDoNotTouch]
    $cell setDoNotTouch 0
    $pin disconnect
    $pin connect $link
    $cell setDoNotTouch $kept
    set link [output_net $block $inst]
    puts $report "$chain $clock [expr {[dict get $::scan_falling $inst] ? "falling" : "rising"}] [$inst getName]"
  }
  $tail disconnect
  $tail connect $link
  utl::info FLW 977 "scan chain $chain on $clock stitched along the tree: [llength $order] flops"
}
close $report

# cells whose outputs reach nothing go, and then the cells that fed only them:
# the capture buffers above leave a branch of each lane tree without loads,
# and the stitch above leaves buffers of the old links
set removed 0
while {1} {
  set idle {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch]
        || [regexp {^(TAPCELL|FILLER|DECAP|TIE)} [$master getName]]} continue
    set outputs {}
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      lappend outputs $net
      if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
        set loaded 1
      }
    }
    if {!$loaded} {
      lappend idle [list $inst $outputs]
    }
  }
  if {[llength $idle] == 0} break
  foreach entry $idle {
    lassign $entry inst outputs
    odb::dbInst_destroy $inst
    foreach net $outputs {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}
utl::info FLW 978 "removed $removed cells that drove nothing"
estimate_parasitics -placement

report_clock_latency -include_internal_latency > $::env(REPORTS_DIR)/4_tree_latency.rpt
report_clock_skew >> $::env(REPORTS_DIR)/4_tree_latency.rpt

# setup repair sizes cells and swaps thresholds with its buffering step
# skipped. It still inserts buffers of its own (195 in release 1.1, against 31
# removed), far fewer than with buffering, where sizing first left 26 ends
# within 2.9 ps of the repair's aim and the buffering step then added 748
# buffers and ended 28 ps past it. SETUP_ARGS (from the tool include) also
# keeps the cones of logic as they are: without buffering, rebuilding them
# took 767 cells for 315.
repair_timing_helper -setup -skip_buffering {*}$::env(SETUP_ARGS)

# hold repair may take the kit's hold cells, which the flow's bar on the
# smallest drives keeps out of every other step. A transmit or AXI input that
# needs 20 to 40 ps took two or three buffers of 12 to 17 ps each at FF; the
# largest hold cell gives about 35 to 40 ps there.
set hold_cells [get_lib_cells HB*]
unset_dont_use $hold_cells
repair_timing_helper -hold
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/4_tree_timing.rpt
report_clock_skew > $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
report_checks -path_delay max -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
