set block [ord::get_db_block]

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

report_clock_latency -include_internal_latency > $::env(REPORTS_DIR)/4_tree_latency.rpt
report_clock_skew >> $::env(REPORTS_DIR)/4_tree_latency.rpt

repair_timing_helper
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
