set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($micron)}]
set core_right [expr {[$core xMax] / double($micron)}]
set core_bottom [expr {[$core yMin] / double($micron)}]
set core_top [expr {[$core yMax] / double($micron)}]

# the twelve srams, by master, then by buffer and bank from the instance name
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set name [$inst getName]
  if {![regexp {u_(reference|raw|residual)_buffer.*g_ram\\?\[([0-3])\\?\]} $name -> buffer bank]} {
    utl::error FLW 901 "sram $name belongs to no known buffer"
  }
  dict set srams $buffer$bank $name
}
if {[dict size $srams] != 12} {
  utl::error FLW 902 "expected 12 srams of three buffers, found [dict size $srams]: [dict keys $srams]"
}

set master [[ord::get_db] findMaster fakeram_256x64]
set width [expr {[$master getWidth] / double($micron)}]
set height [expr {[$master getHeight] / double($micron)}]
set pair_width [expr {2 * $width + $::env(SRAM_CHANNEL)}]

# three facing pairs a row from west to east, flush with the east and the
# outer core edge: the transmit buffer in the south row next to its pins, raw
# and residual in the north row and the east pair of the south row
set rows {
  north {raw0 raw1 raw2 raw3 residual0 residual1}
  south {reference0 reference1 reference2 reference3 residual2 residual3}
}
dict for {side banks} $rows {
  set y [expr {$side eq "north" ? $core_top - $height : $core_bottom}]
  foreach {west east} $banks pair {0 1 2} {
    set x [expr {$core_right - (3 - $pair) * $pair_width}]
    place_macro -macro_name [dict get $srams $west] -location [list $x $y] -orientation MY -exact
    place_macro -macro_name [dict get $srams $east] -location [list [expr {$x + $width + $::env(SRAM_CHANNEL)}] $y] -orientation R0 -exact
  }
}

foreach name [dict values $srams] {
  [$block findInst $name] setPlacementStatus FIRM
}
