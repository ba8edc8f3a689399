set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavor {LVT SLVT} {
  foreach group [list AO_${flavor}_SS_nldm_211120.lib.gz INVBUF_${flavor}_SS_nldm_220122.lib.gz \
                   OA_${flavor}_SS_nldm_211120.lib.gz SEQ_${flavor}_SS_nldm_220123.lib \
                   SIMPLE_${flavor}_SS_nldm_211120.lib.gz] {
    read_liberty $libs/asap7sc7p5t_$group
  }
}
read_liberty $libs/fakeram_256x64.lib
read_db $::env(DB_IN)

# scan_en is left free, as in the flow, so that its tree is timed
set ::env(SCAN_EN_FREE) 1
read_sdc $::env(SDC_IN)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# the tree, level by level from the port through buffers and inverters
set block [ord::get_db_block]
set level_nets [list [[$block findBTerm scan_en] getNet]]
set level 0
set buffers 0
set leaves 0
set tree_pins {}
set on_tree {}
set worst_slew 0.0
set worst_fanout 0
set report [open $::env(REPORT_OUT) w]
puts $report [format "%-6s %6s %8s %12s %14s" level nets buffers "max fanout" "max slew (ps)"]
while {[llength $level_nets] > 0} {
  set next {}
  set level_buffers 0
  set level_fanout 0
  set level_slew 0.0
  foreach net $level_nets {
    set loads 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      incr loads
      set inst [$term getInst]
      set pin_name "[$inst getName]/[[$term getMTerm] getName]"
      lappend tree_pins $pin_name
      dict set on_tree $pin_name 1
      set slew [get_property [get_pins $pin_name] slew_max]
      set level_slew [expr {max($level_slew, $slew)}]
      set cell [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)|INV} $cell]} {
        incr level_buffers
        lappend next [[$inst findITerm Y] getNet]
      } else {
        incr leaves
      }
    }
    set level_fanout [expr {max($level_fanout, $loads)}]
  }
  puts $report [format "%-6d %6d %8d %12d %14.1f" $level [llength $level_nets] $level_buffers $level_fanout $level_slew]
  set worst_slew [expr {max($worst_slew, $level_slew)}]
  set worst_fanout [expr {max($worst_fanout, $level_fanout)}]
  incr buffers $level_buffers
  set level_nets $next
  incr level
}

# every scan cell must hang on the tree
set scan_cells 0
set off_tree 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  set pin ""
  if {[string match SDF* $cell]} {
    set pin SE
  } elseif {[string match *_scan_mux [$inst getName]]} {
    set pin A1
  } else {
    continue
  }
  incr scan_cells
  if {![dict exists $on_tree "[$inst getName]/$pin"]} {
    incr off_tree
  }
}

with_output_to_variable limits {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set over 0
foreach pin_name $tree_pins {
  if {[string first $pin_name $limits] >= 0} {
    incr over
  }
}

puts $report "levels $level, buffers and inverters $buffers, leaf pins $leaves"
puts $report [format "worst fanout %d, worst slew %.1f ps at the slow corner, estimated from placement" $worst_fanout $worst_slew]
puts $report "scan cells $scan_cells, of them off the tree $off_tree, tree pins over a slew, load or fanout limit $over"
close $report

if {$off_tree > 0 || $over > 0} {
  utl::error FLW 951 "scan_en tree: $off_tree scan cells off the tree, $over pins over a limit"
}
