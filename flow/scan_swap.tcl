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
