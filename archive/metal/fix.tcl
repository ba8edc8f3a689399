# revision 0x03 in spare cells of the release 1.3 layout: a lane fault of the
# antenna under capture discards the block with the lane cause, and bit 0 of
# the ID revision is set. Every register is found by its rtl name, every spare
# from the spare list, nearest first. No cell is added, removed or moved.

read_db $::env(DB_IN)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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
    utl::error FIX 1 "$name does not name exactly one register"
  }
  return [lindex [dict get $::registers $name] 0]
}

# the kit's scan flops have only an inverted output
proc inverted_output {name} {
  set net [[[register $name] findITerm QN] getNet]
  if {$net eq "NULL"} { utl::error FIX 2 "$name drives no net" }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc mean_place {insts} {
  set sx 0.0
  set sy 0.0
  foreach inst $insts {
    lassign [centre $inst] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]]
}

# spare list
set spares {}
set list_file [open $::env(SPARE_LIST)]
set header ""
while {[gets $list_file line] >= 0} {
  if {[string match "#*" $line]} continue
  set fields [split $line ,]
  if {$header eq ""} {
    set header $fields
    continue
  }
  set row {}
  foreach key $header value $fields { dict set row $key $value }
  if {[dict get $row function] in {tielo tiehi}} continue
  dict set spares [dict get $row instance] $row
}
close $list_file
foreach column {instance master function centre_x_um centre_y_um cluster area tie_net} {
  if {$column ni $header} { utl::error FIX 3 "the spare list has no column $column" }
}
utl::info FIX 10 "[dict size $spares] spare gates in the list"

# the nearest free spare of a function, in the given areas if any
proc take {function place {areas {}}} {
  lassign $place x y
  set best ""
  set best_distance 1e9
  dict for {name row} $::spares {
    if {[dict get $row function] ne $function} continue
    if {[llength $areas] > 0 && [dict get $row area] ni $areas} continue
    set distance [expr {abs([dict get $row centre_x_um] - $x) + abs([dict get $row centre_y_um] - $y)}]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} { utl::error FIX 4 "no free $function spare in [join $areas {, }]" }
  set row [dict get $::spares $best]
  dict unset ::spares $best
  return $row
}

set used {}
set touched {}
set new_nets {}
set tapped {}
set tie_nets {}
set split_nets {}

proc touch {net kind} {
  set name [$net getName]
  dict set ::touched $name 1
  if {$kind ne ""} { dict set ::$kind $name 1 }
}

# a spare takes its inputs off the tie net, each onto the net given for it;
# every input must be given, so no input stays on a constant by accident
proc use {role function inputs place {areas {}}} {
  set row [take $function $place $areas]
  set inst [$::block findInst [dict get $row instance]]
  if {$inst eq "NULL"} { utl::error FIX 5 "[dict get $row instance] is not in the layout" }
  set output ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} { utl::error FIX 6 "[$inst getName] drives [$net getName] already" }
      set output $iterm
      continue
    }
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pin [[$iterm getMTerm] getName]
    if {[$net getName] ne [dict get $row tie_net]} {
      utl::error FIX 7 "[$inst getName]/$pin is on [$net getName], not on its tie net"
    }
    if {![dict exists $inputs $pin]} { utl::error FIX 8 "no net given for [$inst getName]/$pin ($role)" }
    $iterm disconnect
    touch $net tie_nets
    set target [dict get $inputs $pin]
    $iterm connect $target
    if {![dict exists $::new_nets [$target getName]]} { touch $target tapped }
    dict unset inputs $pin
  }
  if {[dict size $inputs] > 0} { utl::error FIX 9 "[$inst getName] has no pins [dict keys $inputs]" }
  if {$output eq ""} { utl::error FIX 11 "[$inst getName] has no output" }
  set net [odb::dbNet_create $::block metal_$role]
  if {$net eq "NULL"} { utl::error FIX 12 "cannot add net metal_$role" }
  $output connect $net
  touch $net new_nets
  lappend ::used [list [dict get $row instance] [dict get $row master] [dict get $row cluster] \
    [dict get $row area] $function $role]
  return $net
}

# a spare's output takes the data pin of a register, whose cone becomes the
# spare's input
proc data_net {name} {
  set net [[[register $name] findITerm D] getNet]
  if {$net eq "NULL"} { utl::error FIX 13 "$name has no data net" }
  return $net
}

proc into_data {name net} {
  set data [[register $name] findITerm D]
  set cone [$data getNet]
  $data disconnect
  $data connect $net
  dict unset ::tapped [$cone getName]
  touch $cone split_nets
}

# core reset
# the inverter behind the synchronizer drives srst_n through a tree of
# buffers; the gate takes the branch nearest the discard register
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
if {[llength $reset_nets] == 0} { utl::error FIX 14 "no core reset net behind the synchronizer" }

set discard u_estimator.u_sequencer.discard_lane
lassign [centre [register $discard]] discard_x discard_y
set reset_distance {}
foreach net $reset_nets {
  lassign [centre [[$net getFirstOutput] getInst]] x y
  lappend reset_distance [list [expr {abs($x - $discard_x) + abs($y - $discard_y)}] $net]
}
lassign [lindex [lsort -real -index 0 $reset_distance] 0] reset_reach core_reset
utl::info FIX 15 [format "core reset taken from %s, %.1f um from the discard register (%d nets carry it)" \
  [$core_reset getName] $reset_reach [llength $reset_nets]]

# lane terms
# a lane is faulty while its overflow or frame-error toggle differs from the
# last one seen, or while its synchronized lock level is low. Ready is left
# out, since a lane that is not ready already discards through lane_lost.
set west {west}
foreach lane {0 1 2 3} {
  set prefix "g_lane\[$lane\].u_lane"
  set sources [list [register "$prefix.u_status_sync.sync_q\[2\]"] [register "$prefix.overflow_seen_q"] \
                    [register "$prefix.u_status_sync.sync_q\[3\]"] [register "$prefix.frame_error_seen_q"] \
                    [register "$prefix.u_status_sync.sync_q\[1\]"]]
  set near [mean_place $sources]
  set overflow [use lane${lane}_overflow xor2 [dict create A [inverted_output "$prefix.u_status_sync.sync_q\[2\]"] \
    B [inverted_output "$prefix.overflow_seen_q"]] $near $west]
  set frame_error [use lane${lane}_frame_error xor2 [dict create A [inverted_output "$prefix.u_status_sync.sync_q\[3\]"] \
    B [inverted_output "$prefix.frame_error_seen_q"]] $near $west]
  set quiet [use lane${lane}_quiet nor3 [dict create A $overflow B $frame_error \
    C [inverted_output "$prefix.u_status_sync.sync_q\[1\]"]] $near $west]
  set lane_quiet($lane) [use lane${lane}_quiet_east buf [dict create A $quiet] $near $west]
}

# antenna select
set control u_estimator.u_control
set near_antenna [mean_place [list [register "$control.antenna_q\[0\]"] [register "$control.antenna_q\[1\]"] [register $discard]]]
set antenna_n(0) [inverted_output "$control.antenna_q\[0\]"]
set antenna_n(1) [inverted_output "$control.antenna_q\[1\]"]
set antenna(0) [use antenna0 inv [dict create A $antenna_n(0)] $near_antenna]
set antenna(1) [use antenna1 inv [dict create A $antenna_n(1)] $near_antenna]
set other(0) [use not_antenna0 nand2 [dict create A $antenna_n(1) B $antenna_n(0)] $near_antenna]
set other(1) [use not_antenna1 nand2 [dict create A $antenna_n(1) B $antenna(0)] $near_antenna]
set other(2) [use not_antenna2 nand2 [dict create A $antenna(1) B $antenna_n(0)] $near_antenna]
set other(3) [use not_antenna3 nand2 [dict create A $antenna(1) B $antenna(0)] $near_antenna]

# a pair is faulty where one of its lanes is selected and not quiet
set near_discard [centre [register $discard]]
set fault_01 [use fault_lanes01 oai22 [dict create A1 $other(0) A2 $lane_quiet(0) B1 $other(1) B2 $lane_quiet(1)] $near_discard]
set fault_23 [use fault_lanes23 oai22 [dict create A1 $other(2) A2 $lane_quiet(2) B1 $other(3) B2 $lane_quiet(3)] $near_discard]
set fault [use fault or2 [dict create A $fault_01 B $fault_23] $near_discard]

# lane window: CAPTURE (state 1) and not every buffer full
set sequencer u_estimator.u_sequencer
set near_state [mean_place [list [register "$control.state_q\[0\]"] [register $discard]]]
set state_0 [use state0 inv [dict create A [inverted_output "$control.state_q\[0\]"]] $near_state]
set not_capture [use not_capture nand3 [dict create A [inverted_output "$control.state_q\[2\]"] \
  B [inverted_output "$control.state_q\[1\]"] C $state_0] $near_state]
set near_counts [mean_place [list [register "$sequencer.reference_count_q\[11\]"] [register $discard]]]
set all_full [use all_full nor3 [dict create A [inverted_output "$sequencer.reference_count_q\[11\]"] \
  B [inverted_output "$sequencer.raw_count_q\[11\]"] C [inverted_output "$sequencer.residual_count_q\[11\]"]] $near_counts]

# the term, gated by the core reset, joins the discard register's cone
set held_fault [use reset_fault nand2 [dict create A $core_reset B $fault] $near_discard]
set term [use lane_fault nor3 [dict create A $not_capture B $all_full C $held_fault] $near_discard]
set discard_next [use discard_lane_next or2 [dict create A [data_net $discard] B $term] $near_discard]
into_data $discard $discard_next

# revision
# bit 0 is set on a read of the ID register, from the access and ID select
# terms that revision 0x02 added for bit 1
set rdata0 u_regfile.ack_rdata\[0\]
set access [$block findNet eco_access_y]
set id_select [$block findNet eco_id_select_y]
if {$access eq "NULL" || $id_select eq "NULL"} { utl::error FIX 16 "the access or ID select net of revision 0x02 is missing" }
set near_rdata [centre [register $rdata0]]
set id_read_n [use id_read_n nand2 [dict create A $access B $id_select] $near_rdata]
set rdata0_n [use ack_rdata0_n inv [dict create A [data_net $rdata0]] $near_rdata]
set rdata0_next [use ack_rdata0_next nand2 [dict create A $rdata0_n B $id_read_n] $near_rdata]
into_data $rdata0 $rdata0_next

# what the fix uses and touches
set used_file [open $::env(USED_OUT) w]
puts $used_file "instance,master,cluster,area,function,role"
foreach row [lsort -index 0 $used] { puts $used_file [join $row ,] }
close $used_file

set touched_file [open $::env(TOUCHED_OUT) w]
foreach name [lsort [dict keys $touched]] { puts $touched_file $name }
close $touched_file

set figures [open $::env(FIGURES_OUT) w]
puts $figures "figure,value"
puts $figures "spares_used,[llength $used]"
puts $figures "touched_nets,[dict size $touched]"
foreach kind {new_nets tapped tie_nets split_nets} {
  puts $figures "$kind,[dict size [set $kind]]"
}
close $figures
utl::info FIX 17 "[llength $used] spares used, [dict size $touched] nets touched ([dict size $new_nets] new,\
  [dict size $tapped] tapped, [dict size $tie_nets] tie nets, [dict size $split_nets] split)"

# the touched nets lose their wires, so that the router draws them anew
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)
