# every flop with a scan twin becomes that twin in place, under its own name:
# rising-edge DFFHQN to SDFH and falling-edge DFFLQN to SDFL of the same size and
# flavor. The chain input is tied to the flop's own output until the chains are
# stitched by location, so that scan_en alone decides the mode.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 911 "no scan_en net to join the scan flops to"
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|SL|R)$} $cell -> edge size flavor]} {
    if {[string match DFF* $cell]} { dict incr kept $cell }
    continue
  }

  set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavor]
  if {$twin eq "NULL"} {
    utl::error FLW 912 "no scan twin SDF${edge}x${size}_ASAP7_75t_$flavor for [$inst getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_enable
  if {[dict get $nets QN] ne "NULL"} {
    [$scan findITerm SI] connect [dict get $nets QN]
  } else {
    [$scan findITerm SI] connect $scan_enable
  }
  incr swapped
}

utl::info FLW 913 "swapped $swapped flops for scan flops"
dict for {cell count} $kept {
  utl::info FLW 914 "kept $count $cell, which has no scan twin"
}

# the asynchronously reset flops have no scan twin, so each gets a mux on D
# built from AO22 and an inverter of scan_en, since the kit has no MUX2 cell.
# The scan input (A2) is tied to the flop's own output until stitching. Both
# cells are kept from repair, which otherwise merges the mux into the logic
# ahead of it and leaves no scan leg that the chain check can follow.
set reset_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFASRHQNx1_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName]]} {
    lappend reset_flops $inst
  }
}

foreach inst $reset_flops {
  regexp {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] -> flavor
  set name [$inst getName]
  set data_pin [$inst findITerm D]
  set data [$data_pin getNet]
  if {$data eq "NULL"} {
    utl::error FLW 916 "$name has no data input to put a scan mux on"
  }
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_scan_q"]
    [$inst findITerm QN] connect $output
  }

  set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$flavor] "${name}_scan_inv"]
  set mux [odb::dbInst_create $block [$db findMaster AO22x1_ASAP7_75t_$flavor] "${name}_scan_mux"]
  set enable_n [odb::dbNet_create $block "${name}_scan_en_n"]
  set mux_out [odb::dbNet_create $block "${name}_scan_d"]

  [$inverter findITerm A] connect $scan_enable
  [$inverter findITerm Y] connect $enable_n
  [$mux findITerm A1] connect $scan_enable
  [$mux findITerm A2] connect $output
  [$mux findITerm B1] connect $enable_n
  $data_pin disconnect
  [$mux findITerm B2] connect $data
  [$mux findITerm Y] connect $mux_out
  $data_pin connect $mux_out
  $inverter setDoNotTouch 1
  $mux setDoNotTouch 1
}

utl::info FLW 915 "put a scan mux ahead of [llength $reset_flops] asynchronously reset flops"
