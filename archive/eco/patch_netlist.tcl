# revision 0x02: clear terms on the statistics counters, the write mask on
# error_q and the revision bits, inserted between the cones of release 1.1 and
# their registers. Every register is found by its rtl name, every other net
# from a register's pins.

read_db $::env(DB_IN)
set db [ord::get_db]
set block [ord::get_db_block]

# registers by rtl name, without the kind that synthesis appends and the
# escapes of the database
set registers {}
foreach inst [$block getInsts] {
  set name [string map {"\\\[" "\[" "\\\]" "\]"} [$inst getName]]
  set cut [string first "\$" $name]
  if {$cut > 0 && [[$inst getMaster] isSequential]} {
    dict lappend registers [string range $name 0 [expr {$cut - 1}]] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name] || [llength [dict get $::registers $name]] != 1} {
    utl::error ECO 1 "$name does not name exactly one register"
  }
  return [lindex [dict get $::registers $name] 0]
}

# the kit's scan flops have only an inverted output
proc inverted_output {name} {
  return [[[register $name] findITerm QN] getNet]
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} { utl::error ECO 2 "cannot add net $name" }
  return $net
}

# a new cell stands on the cell that it serves until legalization
proc add_cell {name master inputs output near} {
  set cell [odb::dbInst_create $::block [$::db findMaster ${master}_ASAP7_75t_L] $name]
  if {$cell eq "NULL"} { utl::error ECO 3 "cannot add $name" }
  $cell setLocation {*}[$near getLocation]
  $cell setPlacementStatus PLACED
  dict for {pin net} $inputs {
    [$cell findITerm $pin] connect $net
  }
  [$cell findITerm Y] connect $output
  dict incr ::added $master
  lappend ::added_cells $cell
  return $cell
}

# a cell and its output net may not share a name in a netlist
proc gate {name master inputs near} {
  set net [new_net ${name}_y]
  add_cell $name $master $inputs $net $near
  return $net
}

# a gate between a register's cone and its data pin; the cone's net becomes
# the gate's input cone_pin
proc insert_at_data {register_name name master inputs cone_pin} {
  set flop [register $register_name]
  set data [$flop findITerm D]
  set cone [$data getNet]
  $data disconnect
  set net [new_net ${name}_y]
  $data connect $net
  dict set inputs $cone_pin $cone
  add_cell $name $master $inputs $net $flop
  lappend ::patched_registers $register_name
  return $net
}

set added {}
set added_cells {}
set patched_registers {}

# core reset
# srst_n reaches the counters' cones through one inverter behind the
# synchronizer and a tree of buffers; the branch nearest the register file
# serves the clear
proc buffered_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend nets {*}[buffered_nets [[$inst findITerm Y] getNet]]
    }
  }
  return $nets
}

set reset_nets {}
foreach net [buffered_nets [inverted_output u_core_reset.sync_q]] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [string match INV* [[$inst getMaster] getName]]} {
      lappend reset_nets {*}[buffered_nets [[$inst findITerm Y] getNet]]
    }
  }
}
if {[llength $reset_nets] == 0} { utl::error ECO 4 "no core reset net behind the synchronizer" }

set near_reset [register u_regfile.ack]
lassign [$near_reset getLocation] ack_x ack_y
set reset_distance {}
foreach net $reset_nets {
  set driver [[$net getFirstOutput] getInst]
  lassign [$driver getLocation] x y
  lappend reset_distance [list [expr {abs($x - $ack_x) + abs($y - $ack_y)}] $net]
}
set core_reset [lindex [lsort -integer -index 0 $reset_distance] 0 1]
utl::info ECO 10 "core reset taken from [$core_reset getName] ([llength $reset_nets] nets carry it)"

# access edge and request
set ack_flop [register u_regfile.ack]
set req     [gate eco_req INVx1 [dict create A [inverted_output u_axi.req]] $ack_flop]
set write   [gate eco_req_write INVx1 [dict create A [inverted_output u_axi.req_write]] $ack_flop]
set access  [gate eco_access AND2x2 [dict create A $req B [inverted_output u_regfile.ack]] $ack_flop]
set clear_write [gate eco_clear_write AND4x1 [dict create A $req B [inverted_output u_regfile.ack] C $write D $core_reset] $ack_flop]

set strobes {}
foreach lane {0 1 2 3} {
  lappend strobes [gate eco_strobe_$lane INVx1 [dict create A [inverted_output "u_axi.req_wstrb\[$lane\]"]] $ack_flop]
}
set any_strobe [gate eco_any_strobe OR4x1 [dict create A [lindex $strobes 0] B [lindex $strobes 1] C [lindex $strobes 2] D [lindex $strobes 3]] $ack_flop]

# clears, each in both senses
set updates_select [gate eco_updates_select INVx1 [dict create A [inverted_output "u_regfile.select_q\[12\]"]] $ack_flop]
set discards_select [gate eco_discards_select INVx1 [dict create A [inverted_output "u_regfile.select_q\[13\]"]] $ack_flop]

set updates_reg u_estimator.u_control.updates_q
set updates_keep  [gate eco_updates_keep NAND3x1 [dict create A $clear_write B $updates_select C $any_strobe] [register "$updates_reg\[0\]"]]
set updates_clear [gate eco_updates_clear INVx1 [dict create A $updates_keep] [register "$updates_reg\[0\]"]]

set fields {discard_ctt_q discard_tx_gap_q discard_pivot_q discard_lane_q}
foreach field $fields lane {0 1 2 3} {
  set first [register "u_estimator.u_control.$field\[0\]"]
  set keep($field)  [gate eco_${field}_keep NAND3x1 [dict create A $clear_write B $discards_select C [lindex $strobes $lane]] $first]
  set clear($field) [gate eco_${field}_clear INVx1 [dict create A $keep($field)] $first]
}

# count events
# the estimation state keeps its rtl encoding: DECIDE is 5, and the outcomes
# ctt, tx_gap, pivot and lane are 3, 4, 2 and 5
set control u_estimator.u_control
set near_control [register "$control.outcome_q\[0\]"]
set commit [gate eco_commit INVx1 [dict create A [inverted_output $control.commit_we_q]] [register "$updates_reg\[0\]"]]

foreach bit {0 1 2} {
  set state_n($bit)   [inverted_output "$control.state_q\[$bit\]"]
  set outcome_n($bit) [inverted_output "$control.outcome_q\[$bit\]"]
  set outcome($bit)   [gate eco_outcome_$bit INVx1 [dict create A $outcome_n($bit)] $near_control]
}
set state_2 [gate eco_state_2 INVx1 [dict create A $state_n(2)] $near_control]
set state_0 [gate eco_state_0 INVx1 [dict create A $state_n(0)] $near_control]
set decide  [gate eco_decide AND3x1 [dict create A $state_2 B $state_n(1) C $state_0] $near_control]

set event(discard_ctt_q)    [gate eco_ctt_event AND4x1 [dict create A $decide B $outcome_n(2) C $outcome(1) D $outcome(0)] $near_control]
set event(discard_tx_gap_q) [gate eco_tx_gap_event AND4x1 [dict create A $decide B $outcome(2) C $outcome_n(1) D $outcome_n(0)] $near_control]
set event(discard_pivot_q)  [gate eco_pivot_event AND4x1 [dict create A $decide B $outcome_n(2) C $outcome(1) D $outcome_n(0)] $near_control]
set event(discard_lane_q)   [gate eco_lane_event AND4x1 [dict create A $decide B $outcome(2) C $outcome_n(1) D $outcome(0)] $near_control]

# counters
# a clear gives the event as the low bit and zero above it
insert_at_data "$updates_reg\[0\]" eco_updates_d0 AO22x1 [dict create A1 $updates_clear A2 $commit B1 $updates_keep] B2
for {set bit 1} {$bit < 32} {incr bit} {
  insert_at_data "$updates_reg\[$bit\]" eco_updates_d$bit AND2x2 [dict create B $updates_keep] A
}

foreach field $fields {
  insert_at_data "$control.$field\[0\]" eco_${field}_d0 AO22x1 [dict create A1 $clear($field) A2 $event($field) B1 $keep($field)] B2
  for {set bit 1} {$bit < 8} {incr bit} {
    insert_at_data "$control.$field\[$bit\]" eco_${field}_d$bit AND2x2 [dict create B $keep($field)] A
  }
}

# write refusal
# the statistics' addresses take a write, so error_q loses their decode; the
# decode is the data of select_q
set error_flop [register u_regfile.error_q]
set statistics_address [gate eco_statistics_address NOR2x1 \
  [dict create A [[[register "u_regfile.select_q\[12\]"] findITerm D] getNet] B [[[register "u_regfile.select_q\[13\]"] findITerm D] getNet]] $error_flop]
insert_at_data u_regfile.error_q eco_error_d AND2x2 [dict create B $statistics_address] A

# revision
# bit 1 is set on a read of the ID register
set id_select [gate eco_id_select INVx1 [dict create A [inverted_output "u_regfile.select_q\[0\]"]] [register "u_regfile.ack_rdata\[1\]"]]
insert_at_data "u_regfile.ack_rdata\[1\]" eco_ack_rdata_d1 AO21x1 [dict create A1 $access A2 $id_select] B

# bit 0 of the ID word is ORed with the other registers' bit 0 inside the
# read mux, so it cannot be taken off at the register. The mux input that
# select_q[0] drives in the cone of ack_rdata[0] is tied high instead, which
# is the inverted term of a 0 bit.
proc cone_loads {net depth} {
  set pins {}
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $depth == 0} { return $pins }
  set inst [$driver getInst]
  if {[[$inst getMaster] isSequential]} { return $pins }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
    lappend pins $iterm
    lappend pins {*}[cone_loads [$iterm getNet] [expr {$depth - 1}]]
  }
  return $pins
}

set id_term [inverted_output "u_regfile.select_q\[0\]"]
set rdata0 [register "u_regfile.ack_rdata\[0\]"]
set id_pins {}
foreach iterm [cone_loads [[$rdata0 findITerm D] getNet] 8] {
  if {[$iterm getNet] eq $id_term} { lappend id_pins $iterm }
}
set id_pins [lsort -unique $id_pins]
if {[llength $id_pins] != 1} { utl::error ECO 5 "select_q\[0\] reaches ack_rdata\[0\] through [llength $id_pins] pins" }
set id_pin [lindex $id_pins 0]
set id_gate [$id_pin getInst]
if {![string match AND* [[$id_gate getMaster] getName]]} {
  utl::error ECO 6 "the ID term enters [[$id_gate getMaster] getName], not an AND of inverted terms"
}
utl::info ECO 11 "ID term of bit 0 enters [$id_gate getName]/[[$id_pin getMTerm] getName]"
set tie [new_net eco_revision_bit0_y]
set tie_cell [odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_L] eco_revision_bit0]
$tie_cell setLocation {*}[$id_gate getLocation]
$tie_cell setPlacementStatus PLACED
[$tie_cell findITerm H] connect $tie
$id_pin disconnect
$id_pin connect $tie
dict incr added TIEHIx1
lappend added_cells $tie_cell

# supplies of the new cells
global_connect

# what the patch adds, and the nets that it reaches
set nets {}
foreach cell $added_cells {
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] 1 }
  }
}
set report [open $::env(REPORT_OUT) w]
puts $report "figure,value"
set total 0
dict for {master count} $added {
  puts $report "cells_${master},$count"
  incr total $count
}
puts $report "cells,$total"
puts $report "registers,[llength $patched_registers]"
puts $report "nets,[dict size $nets]"
close $report
utl::info ECO 13 "added $total cells at [llength $patched_registers] register inputs, reaching [dict size $nets] nets"

write_db $::env(DB_OUT)
write_verilog -remove_cells {TAPCELL_* FILLER* DECAP*} $::env(VERILOG_OUT)
